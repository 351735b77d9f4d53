"""Streams a routed DEF to GDS, with each cell's layout taken from the kit's GDS files."""

import argparse
import collections
import itertools
import re
import sys
from pathlib import Path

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

# Placeholders for the LEF macros, filled from the first GDS that defines them
masters = set()
for path in args.lef:
    with open(path) as lef:
        masters.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.M))
pending = set()
for cell in layout.each_cell():
    if cell.name in masters:
        cell.clear()
        pending.add(cell.name)

layers = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    layers.setdefault((info.layer, info.datatype), index)


def target_layer(info):
    key = (info.layer, info.datatype)
    if key not in layers:
        layers[key] = layout.insert_layer(db.LayerInfo(*key))
    return layers[key]


def content(cell, child_name):
    """Shapes and instances of one cell in a form that compares across layouts"""
    owner = cell.layout()
    shapes = collections.Counter()
    for index in owner.layer_indexes():
        info = owner.get_info(index)
        for shape in cell.shapes(index).each():
            if shape.is_text():
                geometry = shape.text
            elif shape.is_path():
                geometry = shape.path
            else:
                geometry = shape.polygon
            shapes[(info.layer, info.datatype, str(geometry), frozenset(shape.properties().items()))] += 1
    instances = collections.Counter()
    for instance in cell.each_inst():
        array = (instance.na, instance.nb, str(instance.a), str(instance.b)) if instance.is_regular_array() else ()
        instances[(child_name(instance.cell_index), str(instance.cplx_trans), array,
                   frozenset(instance.properties().items()))] += 1
    return shapes, instances


def copy_content(source, target, mapping):
    owner = source.layout()
    for index in owner.layer_indexes():
        if not source.shapes(index).is_empty():
            target.shapes(target_layer(owner.get_info(index))).insert(source.shapes(index))
    for instance in source.each_inst():
        array = instance.cell_inst.dup()
        array.cell_index = mapping[instance.cell_index]
        if instance.prop_id:
            target.insert(array, layout.properties_id(instance.properties()))
        else:
            target.insert(array)


# Reading a GDS straight into the layout would add its shapes to any cell of
# the same name, which doubled every kit cell that both levels use. Each
# file is read on its own instead, and a cell of a name already taken is
# shared only when its content is the same. Otherwise it gets the file's
# top cell as prefix, and its instances follow the new name.
renamed = {}
for path in args.gds:
    source = db.Layout()
    source.read(path)
    if source.dbu != layout.dbu:
        sys.exit(f"merge_gds: {path} has a database unit of {source.dbu}, the DEF {layout.dbu}")
    tops = source.top_cells()
    prefix = tops[0].name if len(tops) == 1 else Path(path).stem

    mapping = {}
    for index in source.each_cell_bottom_up():
        cell = source.cell(index)
        name = cell.name

        if name in pending:
            target = layout.cell(name)
            if not cell.is_ghost_cell():
                copy_content(cell, target, mapping)
                target.ghost_cell = False
                pending.discard(name)
            mapping[index] = target.cell_index()
            continue

        wanted = None
        candidates = itertools.chain([name, f"{prefix}_{name}"], (f"{prefix}_{name}_{n}" for n in itertools.count(2)))
        for candidate in candidates:
            existing = layout.cell(candidate)
            if existing is None:
                break
            if wanted is None:
                wanted = content(cell, lambda child: layout.cell_name(mapping[child]))
            if content(existing, layout.cell_name) == wanted:
                break
        if existing is None:
            existing = layout.create_cell(candidate)
            copy_content(cell, existing, mapping)
            existing.ghost_cell = cell.is_ghost_cell()
            if candidate != name:
                renamed[candidate] = f"{name} of {Path(path).name}"
        mapping[index] = existing.cell_index()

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

renamed = {new: old for new, old in renamed.items() if layout.cell(new) is not None}
for new, old in sorted(renamed.items()):
    print(f"merge_gds: {old} renamed {new}")

layout.write(args.out)
print(f"merge_gds: {top.name}, {len(used) - 1} cells, {len(empty)} without layout ({', '.join(empty)}),"
      f" {len(renamed)} renamed")
