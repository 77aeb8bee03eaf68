#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

CELL_FILES = [
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "empty.v",
]
CELL_NAME = re.compile(r"\b(\w+_ASAP7_75t_)(R|L|SL|SRAM)\b")


def kit_models(folder):
    primitives = {}
    modules = {}
    for file_name in CELL_FILES:
        path = folder / file_name
        if not path.exists():
            raise FileNotFoundError(f"missing cell models {path}")
        text = re.sub(r"/\*.*?\*/", "", path.read_text(), flags=re.S)
        # The kit's files each repeat the same primitives, which a simulator
        # refuses to see twice, so only the first of each is kept.
        for match in re.finditer(r"^\s*primitive\s+(\w+).*?^\s*endprimitive\b", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0).strip())
        for match in re.finditer(r"^\s*module\s+(\w+).*?^\s*endmodule\b", text, re.S | re.M):
            modules.setdefault(match.group(1), match.group(0).strip())
    return primitives, modules


def write_models(folder, cells, out):
    primitives, modules = kit_models(folder)
    # Models exist for the R cells alone. The other flavours differ only in
    # timing, so they are renamed copies.
    parts = ["`timescale 1ns/1ps", "`celldefine", *primitives.values()]
    for base, flavour in sorted(cells):
        source = base + "R"
        if source not in modules:
            raise KeyError(f"no model for {base}{flavour}")
        parts.append(re.sub(r"^(\s*module\s+)" + source + r"\b", r"\g<1>" + base + flavour, modules[source], count=1))
    parts.append("`endcelldefine")
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n\n".join(parts) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Simulation models of the kit cells that the sources name.")
    parser.add_argument("--cells", required=True, type=pathlib.Path, help="folder of the kit's Verilog models")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("sources", nargs="+", type=pathlib.Path)
    args = parser.parse_args()

    cells = set()
    try:
        for source in args.sources:
            cells.update(CELL_NAME.findall(source.read_text()))
        write_models(args.cells, cells, args.out)
    except (OSError, KeyError) as error:
        print(f"sim_models: {error}", file=sys.stderr)
        sys.exit(1)
    print(f"sim_models: {len(cells)} cell models in {args.out}")


if __name__ == "__main__":
    main()
