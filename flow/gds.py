import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF and the cell layouts into one GDS.")
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--tech", required=True, help="the platform's KLayout technology, with its layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first")
parser.add_argument("--gds", nargs="+", required=True, help="cell layouts")
parser.add_argument("--black-box", default="fakeram7_.*", help="cells that may stay empty")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# DEF WITH THE PLATFORM'S LAYER MAP
# The LEF paths are given in full, so that the vias are found wherever the DEF lies.
technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(args.def_file, options)
top = layout.cell(args.top)
if top is None:
    sys.exit(f"gds: the DEF has no cell {args.top}")

# CELL LAYOUTS
# The DEF reader builds each cell from its LEF. Those are emptied, vias aside, and the cell layouts fill
# them by name.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for file in args.gds:
    layout.read(file)

# TOP CELL ALONE
merged = db.Layout()
merged.dbu = layout.dbu
merged_top = merged.create_cell(args.top)
merged_top.copy_tree(top)

black_box = re.compile(args.black_box)
faults = 0
boxes = set()
for cell in merged.each_cell():
    if cell.cell_index() == merged_top.cell_index():
        continue
    if cell.is_empty():
        if black_box.fullmatch(cell.name):
            boxes.add(cell.name)
        else:
            print(f"gds: cell {cell.name} has no layout")
            faults += 1
    if cell.parent_cells() == 0:
        print(f"gds: cell {cell.name} is placed nowhere")
        faults += 1
for name in sorted(boxes):
    print(f"gds: {name} stays a black box, as the platform has no layout for it")
if faults:
    sys.exit(f"gds: {faults} faults, nothing written")

merged.write(args.out)
print(f"gds: wrote {args.out}, {sum(1 for _ in merged.each_cell())} cells")
