#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

LIMIT_PCT = 32.0
CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL|SRAM)$")
# Tap, fill and decap cells carry no logic and are left out of the count.
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def masters_of_netlist(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    return re.findall(r"^\s*([A-Za-z_]\w*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M)


def masters_of_def(text):
    match = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not match:
        return None
    return re.findall(r"^\s*-\s+\S+\s+(\S+)", match.group(1), re.M)


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells.")
    parser.add_argument("design", help="gate netlist (.v) or DEF")
    args = parser.parse_args()

    path = pathlib.Path(args.design)
    if not path.exists():
        print(f"FAIL slvt: missing {path}")
        sys.exit(1)
    text = path.read_text()
    masters = masters_of_def(text) if path.suffix == ".def" else masters_of_netlist(text)
    if not masters:
        print(f"FAIL slvt: no cells read from {path}")
        sys.exit(1)

    counts = {}
    physical = 0
    for master in masters:
        match = CELL.match(master)
        if not match:
            continue
        if PHYSICAL.match(master):
            physical += 1
            continue
        counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL slvt: no standard cells in {path}")
        sys.exit(1)
    share = 100.0 * counts.get("SL", 0) / total
    flavours = ", ".join(f"{flavour} {counts[flavour]}" for flavour in sorted(counts))
    passed = share <= LIMIT_PCT
    print(f"{path}: {total} standard cells ({flavours}), {physical} tap, fill and decap cells left out")
    print(f"{'PASS' if passed else 'FAIL'} slvt: {share:.2f}% SLVT, at most {LIMIT_PCT:.0f}%")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
