#!/usr/bin/env python3
"""Pick one reference register a clock for the hand-off port budgets."""
import argparse
import sys


def read_arrivals(path):
    means, pins = {}, {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 3 and words[0] == "mean":
                means[words[1]] = float(words[2])
            elif len(words) == 4 and words[0] == "pin":
                pins.setdefault(words[1], {})[words[2]] = float(words[3])
            else:
                sys.exit(f"reference_pick: {path}:{number}: unreadable line")
    return means, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("arrivals", nargs="+", help="one file a corner, from scripts/reference_pins.tcl")
    args = parser.parse_args()

    corners = [read_arrivals(path) for path in args.arrivals]
    clocks = set(corners[0][0])
    if not clocks or any(set(means) != clocks for means, _ in corners):
        sys.exit("reference_pick: the corners measure different clocks")

    # Sign-off picks the register nearest the mean in each corner's session. One SDC serves every corner,
    # so it names the register whose largest distance from the mean over the corners is smallest. Either
    # corner's own pick can lie over a picosecond from the mean in the other corner.
    lines = []
    for clock in sorted(clocks):
        common = set.intersection(*(set(pins.get(clock, {})) for _, pins in corners))
        if not common:
            sys.exit(f"reference_pick: no register of {clock} is measured in every corner")
        ranked = sorted((max(abs(pins[clock][pin] - means[clock]) for means, pins in corners), pin) for pin in common)
        distance, pin = ranked[0]
        lines.append(f"{clock} {pin} {distance * 1e12:.3f}")
        print(f"reference {clock}: {pin}, at most {distance * 1e12:.3f} ps from the mean in {len(corners)} corners")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
