#!/usr/bin/env python3
"""Write the design description of a speed grade: that of the patched copy of the sources (make eco-src), with
the grade's core clock period and its func constraints."""

import argparse
import json
import pathlib
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design description of the patched copy")
    parser.add_argument("--clock", required=True, help="PORT=PERIOD_NS of the clock that the grade changes")
    parser.add_argument("--sdc", required=True, help="the grade's func constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    design = json.loads(pathlib.Path(args.design).read_text())
    port, _, period = args.clock.partition("=")
    period_ns = float(period)
    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == port]
    if len(clocks) != 1:
        sys.exit(f"grade-design FAIL: {args.design} has {len(clocks)} clocks on port {port}, not one")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    if not pathlib.Path(args.sdc).is_file():
        sys.exit(f"grade-design FAIL: no file {args.sdc}")
    flow = design.setdefault("flow", {})
    if flow.get("sdc") != ["constraints/func.sdc"]:
        sys.exit(f"grade-design FAIL: {args.design} names func constraints {flow.get('sdc')}, not the base file")
    flow["sdc"] = [args.sdc]
    out = pathlib.Path(args.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(json.dumps(design, indent=2) + "\n")
    print(f"grade-design: {out} with {port} at {period_ns:g} ns and {args.sdc}")


if __name__ == "__main__":
    main()
