#!/usr/bin/env python3
"""Copy the built hand-off views into the committed folder and write its README."""
import argparse
import hashlib
import pathlib
import shutil
import sys

README = """Hand-off views
==============

These files are generated. Do not edit them: rebuild the layout, run ``{make}
views`` and then ``{make} views-commit``, which copies them here from
``{built}`` and writes this file. They come from the final layout of commit
{commit}, {revision}.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - written by
     - sha256
{rows}

The sign-off configuration lists the LEF, the Liberty models and the SDC files
as rebuilt views, so a sign-off run compares them with the ones that the
layout under test gives. The netlist, the SPEF and the GDS stay build products
(``make views``, ``make gds``).
"""

CONTENTS = {
    ".lef": ("abstract with pins, obstructions and supply straps", "flow/views.tcl"),
    "_slow.lib": ("timing model at SS", "flow/views.tcl and scripts/model_arcs.py"),
    "_typical.lib": ("timing model at TT", "flow/views.tcl and scripts/model_arcs.py"),
    "_fast.lib": ("timing model at FF", "flow/views.tcl and scripts/model_arcs.py"),
    "_func.sdc": ("functional constraints, every value resolved", "flow/handoff_sdc.tcl"),
    "_shift.sdc": ("scan shift constraints, every value resolved", "flow/handoff_sdc.tcl"),
    "pin_order.csv": ("order of the host and transmit pins along their edges", "scripts/pin_order.py"),
}


def describe(name):
    for ending, row in CONTENTS.items():
        if name.endswith(ending):
            return row
    raise SystemExit(f"commit_views: no description for {name}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--built", required=True, help="folder of the built views")
    parser.add_argument("--out", required=True, help="committed folder")
    parser.add_argument("--commit", required=True, help="commit of the layout")
    parser.add_argument("--keep", nargs="*", default=[], help="files of the committed folder written by other targets")
    parser.add_argument("--make", default="make", help="the make command that builds the revision")
    parser.add_argument("--revision", required=True, help="the revision whose views these are")
    parser.add_argument("files", nargs="+", help="names of the views to copy")
    args = parser.parse_args()

    built = pathlib.Path(args.built)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    missing = [name for name in args.files if not (built / name).is_file()]
    if missing:
        raise SystemExit(f"commit_views: not built: {', '.join(missing)} in {built}")
    for name in args.files:
        shutil.copyfile(built / name, out / name)

    rows = []
    for name in args.files + args.keep:
        path = out / name
        if not path.is_file():
            raise SystemExit(f"commit_views: {path} is missing")
        contents, writer = describe(name)
        digest = hashlib.sha256(path.read_bytes()).hexdigest()[:16]
        writers = " and ".join(f"``{script}``" for script in writer.split(" and "))
        rows.append(f"   * - ``{name}``\n     - {contents}\n     - {writers}\n     - ``{digest}``")
    (out / "README.rst").write_text(README.format(built=args.built, commit=args.commit, rows="\n".join(rows),
                                                  make=args.make, revision=args.revision))
    print(f"commit_views: {len(args.files)} views copied to {out}, README for commit {args.commit}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
