#!/usr/bin/env python3
# deliberate test bug: the chain report loses one flop from the middle of chain 3
import sys

CHAIN = 3

source, target = sys.argv[1], sys.argv[2]
chains = []
flops = []
for line in open(source).read().splitlines():
    words = line.split()
    if words and words[0] == "chain":
        chains.append(words)
    elif words:
        flops.append(words)

members = [words for words in flops if int(words[0]) == CHAIN]
if len(members) < 3:
    sys.exit(f"chain {CHAIN} has {len(members)} flops, too few to drop one")
dropped = members[len(members) // 2]
kept = []
for words in flops:
    if words is dropped:
        continue
    if int(words[0]) == CHAIN and int(words[1]) > int(dropped[1]):
        words = [words[0], str(int(words[1]) - 1), words[2], str(int(words[3]) - 1)]
    kept.append(words)
for words in chains:
    if int(words[1]) == CHAIN:
        fields = dict(zip(words[2::2], words[3::2]))
        words[words.index("length") + 1] = str(int(fields["length"]) - 1)
        words[words.index("inversions") + 1] = str(int(fields["inversions"]) - 1)

with open(target, "w") as out:
    out.write("\n".join(" ".join(words) for words in chains + kept) + "\n")
print(f"dropped {dropped[2]} at position {dropped[1]} of chain {CHAIN}")
