#!/usr/bin/env python3
# deliberate test bug: the flops of the clk chains are dealt out again in random order
import random
import sys

RING_CHAIN = 7
SEED = 7

source, target = sys.argv[1], sys.argv[2]
chains = []
flops = []
for line in open(source).read().splitlines():
    words = line.split()
    if words and words[0] == "chain":
        chains.append(words)
    elif words:
        flops.append(words)

# Positions, inversions and chain lengths stay, so that only the order of the flops changes.
core = [words for words in flops if int(words[0]) != RING_CHAIN]
names = [words[2] for words in core]
if len(set(names)) < 2:
    sys.exit("too few clk flops to shuffle")
random.Random(SEED).shuffle(names)
for words, name in zip(core, names):
    words[2] = name

with open(target, "w") as out:
    out.write("\n".join(" ".join(words) for words in chains + flops) + "\n")
print(f"shuffled {len(names)} flops over the clk chains")
