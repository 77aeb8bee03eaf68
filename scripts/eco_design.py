#!/usr/bin/env python3
"""Write the design description of a patched copy of the sources, with its paths pointed into the copy."""

import argparse
import filecmp
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the patched copy, relative to the project root")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    source = pathlib.Path(args.source)
    design = json.loads((source / "design.json").read_text())

    # Files of folders that were not copied (the flow's settings and constraints) keep their paths.
    def moved(path):
        return str(source / path) if (source / path).is_file() or (source / path).is_dir() else path

    for key in ("files", "inc", "verilog"):
        if design.get(key):
            design[key] = [moved(path) for path in design[key]]
    for key in ("spec", "model"):
        if design.get(key):
            design[key] = moved(design[key])
    flow = design.get("flow") or {}
    if flow.get("config"):
        flow["config"] = moved(flow["config"])
    if flow.get("sdc"):
        flow["sdc"] = [moved(path) for path in flow["sdc"]]

    # DATA OF THE TESTBENCH
    # The bench opens its data by paths from the project root at run time. An unchanged file keeps its path. A
    # changed or new one is read from the copy, so its name is changed in the copied bench as well.
    bench = design.get("bench") or {}
    for key in ("files", "inc"):
        if bench.get(key):
            bench[key] = [moved(path) for path in bench[key]]
    data = []
    for path in bench.get("data") or []:
        copy = source / path
        original = pathlib.Path(path)
        if not copy.is_file() or (original.is_file() and filecmp.cmp(copy, original, shallow=False)):
            data.append(path)
            continue
        named = 0
        for bench_file in bench.get("files") or []:
            text = pathlib.Path(bench_file).read_text()
            if f'"{path}"' in text:
                pathlib.Path(bench_file).write_text(text.replace(f'"{path}"', f'"{copy}"'))
                named += 1
        if not named:
            sys.exit(f"eco-src FAIL: {path} changed, and no bench file opens it by that name")
        print(f"eco-src: the bench reads {copy}, which the patches changed")
        data.append(str(copy))
    if "data" in bench:
        bench["data"] = data

    pathlib.Path(args.out).write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco-src: {args.out}")


if __name__ == "__main__":
    main()
