"""GDS of the final layout: the DEF's wiring streamed with the kit's layer map, and each cell's layout merged in."""

import argparse
import os
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--gds", nargs="+", required=True, help="layouts of the cells")
parser.add_argument("--empty", nargs="*", default=[], help="masters with no layout, left as empty cells")
parser.add_argument("--out", required=True)
args = parser.parse_args()

technology = db.Technology()
technology.load(args.tech)
options = technology.load_layout_options
# LEF paths are given whole, since the technology's own are relative to the DEF's folder.
options.lefdef_config.lef_files = [os.path.abspath(path) for path in args.lef]
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.macro_resolution_mode = 2

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# Cell layouts replace the placeholders the DEF reader left
cells = db.Layout()
for path in args.gds:
    cells.read(path)
filled = set()
missing = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index():
        continue
    if not cell.is_empty() or cell.name.startswith("VIA"):
        continue
    source = cells.cell(cell.name)
    if source is None:
        if not any(cell.name.startswith(prefix) for prefix in args.empty):
            missing.append(cell.name)
        continue
    cell.copy_tree(source)
    filled.add(cell.name)

if missing:
    print("gds_merge: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(args.out)
print(f"gds_merge: {args.out}, top {top.name}, {len(filled)} cell layouts merged")
