#!/usr/bin/env python3
"""Copy Liberty files, dropping the condition of the clock gates' conditional clock arcs."""
import argparse
import gzip
import pathlib
import re
import sys

CONDITION = 'when : "(ENA) + (!ENA * SE)";'


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("--cells", default="ICG", help="prefix of the clock gate cells")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.files:
        path = pathlib.Path(name)
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            lines = handle.read().split("\n")
        cell = None
        dropped = 0
        kept = []
        for at, line in enumerate(lines):
            match = re.match(r"\s*cell\s*\((\S+)\)", line)
            if match:
                cell = match.group(1)
            if (cell and cell.startswith(args.cells) and line.strip() == CONDITION
                    and "combinational_fall" in lines[at - 1]):
                dropped += 1
                continue
            kept.append(line)
        target = out / path.name.removesuffix(".gz")
        target.write_text("\n".join(kept))
        print(f"gate_views: {target}: {dropped} conditions dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
