#!/usr/bin/env python3
# deliberate test bug: run bank 0 is turned by 90 degrees in a copy of the placed DEF
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pattern = re.compile(r"^(\s*-\s+\S*u_run_bank_0\S*\s+fakeram7_128x64\s+.*?\(\s*-?\d+\s+-?\d+\s*\)\s+)(\w+)(\s*;)", re.M)
text, count = pattern.subn(r"\1E\3", text, count=1)
if count != 1:
    sys.exit(f"no run bank 0 in {source}")
open(target, "w").write(text)
print("run bank 0 turned to R90")
