#!/usr/bin/env python3
# deliberate test bug: the hold arc of tx_tready reads 5 ps less in a copy of a timing model
import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().splitlines()
start = next((index for index, line in enumerate(lines) if re.match(r'\s*pin\("tx_tready"\)', line)), None)
if start is None:
    sys.exit(f"{source} has no pin tx_tready")

inside = False
changed = 0
for index in range(start + 1, len(lines)):
    line = lines[index]
    if re.match(r"\s*pin\(", line) or inside and "timing()" in line:
        break
    if "timing_type : hold_rising" in line:
        inside = True
    elif inside and line.lstrip().startswith(("values(", '"')):
        lines[index] = re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match.group()) - 5:.2f}", line)
        changed += 1
if not changed:
    sys.exit(f"{source} has no hold arc on tx_tready")
open(target, "w").write("\n".join(lines) + "\n")
print(f"loosened the hold arc of tx_tready by 5 ps on {changed} table lines")
