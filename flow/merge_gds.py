"""Streams a routed DEF to GDS, with each cell's layout taken from the kit's GDS files."""

import argparse
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--tech", required=True, help="KLayout technology (.lyt), for its LEF/DEF layer map")
parser.add_argument("--lef", nargs="+", required=True, help="technology LEF first, then the cells and macros")
parser.add_argument("--gds", nargs="+", required=True)
parser.add_argument("--allow-empty", default="^$", help="cells that may have no layout")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# The technology's LEF paths count from the DEF's folder, and vias go
# missing with only a warning when they don't resolve, so every LEF is
# named here with its full path.
tech = db.Technology()
tech.load(args.tech)
options = tech.load_layout_options
options.lefdef_config.lef_files = args.lef
options.lefdef_config.read_lef_with_def = False

layout = db.Layout()
layout.read(args.def_file, options)
top = layout.top_cell()

# The DEF reader draws each cell from its LEF. Those drawings are dropped,
# and reading the kit's GDS files fills the cells of the same names.
masters = set()
for path in args.lef:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
for path in args.gds:
    layout.read(path)

used = set(top.called_cells()) | {top.cell_index()}
empty = sorted(layout.cell(index).name for index in used
               if layout.cell(index).name in masters and layout.cell(index).is_empty())
missing = [name for name in empty if not re.search(args.allow_empty, name)]
if missing:
    sys.exit(f"merge_gds: no layout for {', '.join(missing)}")

# Cells of the GDS files that the design does not use are left out.
for cell in list(layout.each_cell()):
    if cell.cell_index() not in used:
        layout.delete_cell(cell.cell_index())
top = layout.cell(top.name)
if len(layout.top_cells()) != 1:
    sys.exit(f"merge_gds: {len(layout.top_cells())} top cells")

layout.write(args.out)
print(f"merge_gds: {top.name}, {len(used) - 1} cells, {len(empty)} without layout ({', '.join(empty)})")
