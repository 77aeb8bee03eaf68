#!/usr/bin/env python3
# deliberate test bug: host_tready is misspelled in the hand-off SDC, so its output delays match nothing
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
broken, count = re.subn(r"\[get_ports host_tready\]", "[get_ports host_treddy]", text)
if count == 0:
    sys.exit(f"{source} sets no delay on host_tready")
open(target, "w").write(broken)
print(f"renamed host_tready in {count} lines")
