#!/usr/bin/env python3
# deliberate test bug: host_tdata[0] moves one pin pitch north in a copy of the hand-off LEF
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
pin = re.search(r"  PIN host_tdata\[0\]\n.*?  END host_tdata\[0\]\n", text, re.S)
if not pin:
    sys.exit(f"{source} has no pin host_tdata[0]")


def moved(match):
    x1, y1, x2, y2 = (float(word) for word in match.group(1).split())
    return f"RECT  {x1:g} {y1 + 0.384:g} {x2:g} {y2 + 0.384:g} ;"


block = re.sub(r"RECT\s+([-\d. ]+?)\s*;", moved, pin.group(0))
open(target, "w").write(text[:pin.start()] + block + text[pin.end():])
print("moved host_tdata[0] by 0.384 um")
