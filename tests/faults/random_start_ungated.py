#!/usr/bin/env python3
# deliberate test bug: the transmit window check no longer waits for the first core reset
import sys

GATE = "reset_seen && "

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
if text.count(GATE) != 1:
    sys.exit(f"{source}: expected one window check held off by its reset flag, found {text.count(GATE)}")
open(target, "w").write(text.replace(GATE, ""))
