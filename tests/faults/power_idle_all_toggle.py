#!/usr/bin/env python3
import re
import sys

CORE_PERIOD_PS = 909
ENTRY = re.compile(r"^(\s*\(\S+\s+)(\(T0 \d+\).*)\)\s*$")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: power_idle_all_toggle.py IDLE.saif OUT.saif")
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        sys.exit(f"power_idle_all_toggle: {error}")
    duration = re.search(r"\(DURATION\s+(\d+)\s*\)", text)
    timescale = re.search(r"\(TIMESCALE\s+1\s*ps\s*\)", text)
    if not duration or not timescale:
        sys.exit(f"power_idle_all_toggle: {sys.argv[1]} has no duration in ps")
    window = int(duration.group(1))

    # Every net of the idle window toggles once a core cycle and is high half the time.
    fields = f"(T0 {window // 2}) (T1 {window - window // 2}) (TX 0) (TC {window // CORE_PERIOD_PS})"
    lines = []
    changed = 0
    for line in text.splitlines():
        match = ENTRY.match(line)
        if match:
            line = f"{match.group(1)}{fields})"
            changed += 1
        lines.append(line)
    if changed == 0:
        sys.exit(f"power_idle_all_toggle: no net entries in {sys.argv[1]}")
    with open(sys.argv[2], "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"power_idle_all_toggle: {changed} nets toggling every cycle in {sys.argv[2]}")


if __name__ == "__main__":
    main()
