"""Checks a hand-off GDS: each structure defined once, kit cells equal to the kit, no empty cells."""

import argparse
import collections
import re
import sys
from pathlib import Path

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--kit", nargs="+", required=True, help="the kit's cell GDS files")
parser.add_argument("--allow-empty", default="^$", help="cells that may be empty or left undefined")
args = parser.parse_args()

label = Path(args.gds).name

HEADER, ENDLIB, STRNAME, ENDSTR, SNAME = 0x00, 0x04, 0x06, 0x07, 0x12
ELEMENTS = {0x08, 0x09, 0x0A, 0x0B, 0x0C, 0x15, 0x2D}


def fail(message):
    sys.exit(f"check_gds: {label} FAILED: {message}")


def names(items, most=6):
    items = sorted(items)
    shown = ", ".join(items[:most])
    return f"{shown} and {len(items) - most} more" if len(items) > most else shown


def records(data):
    """Structure names in stream order, element count of each, and every name referenced"""
    defined = []
    elements = collections.Counter()
    referenced = set()
    structure = None
    position = 0
    size = len(data)
    while position + 4 <= size:
        length = data[position] << 8 | data[position + 1]
        record = data[position + 2]
        if length < 4 or length % 2 or position + length > size:
            fail(f"broken record at byte {position}")
        if record in ELEMENTS:
            if structure is not None:
                elements[structure] += 1
        elif record == STRNAME:
            structure = data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace")
            defined.append(structure)
            elements[structure] += 0
        elif record == SNAME:
            referenced.add(data[position + 4:position + length].rstrip(b"\0").decode("ascii", "replace"))
        elif record == ENDSTR:
            structure = None
        elif record == ENDLIB:
            return defined, elements, referenced
        position += length
    fail("stream ends without ENDLIB")


def stream(path):
    try:
        data = Path(path).read_bytes()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")
    if len(data) < 4 or data[2] != HEADER:
        fail(f"{path} is not a GDSII stream (no HEADER record)")
    return data


def read(path, problems):
    """Reads a GDS in KLayout, keeping the faults found so far in the message of a failed read"""
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail("; ".join(problems + [f"KLayout cannot read {path} ({error})"]))
    return layout


def alone(cell):
    """A layout holding only the cell's tree and the layers it draws on"""
    layout = db.Layout()
    layout.dbu = cell.layout().dbu
    layout.create_cell(cell.name).copy_tree(cell)
    for index in list(layout.layer_indexes()):
        if all(child.shapes(index).is_empty() for child in layout.each_cell()):
            layout.delete_layer(index)
    return layout


# Raw stream
# Repeated names are counted in the STRNAME records themselves, because
# KLayout stops at the first repeat within one file and merges a repeat
# across files without a warning.
defined, elements, referenced = records(stream(args.gds))

problems = []
repeated = [name for name, count in collections.Counter(defined).items() if count > 1]
if repeated:
    problems.append(f"{len(repeated)} structures defined more than once ({names(repeated)})")

allowed = re.compile(args.allow_empty)
empty = [name for name, count in elements.items() if count == 0 and not allowed.search(name)]
if empty:
    problems.append(f"{len(empty)} empty structures ({names(empty)})")
undefined = referenced - set(defined)
missing = [name for name in undefined if not allowed.search(name)]
if missing:
    problems.append(f"{len(missing)} structures referenced but not defined ({names(missing)})")

# Kit cells against the kit
# LayoutDiff reports a difference for any layer that only one layout has,
# even an empty one, so each pair of cells is compared in layouts of its own.
layout = read(args.gds, problems)
kit = {}
for path in args.kit:
    stream(path)
    library = read(path, problems)
    for cell in library.each_cell():
        kit.setdefault(cell.name, (library, cell))

compared = 0
differ = []
for cell in layout.each_cell():
    if cell.name not in kit or cell.is_ghost_cell():
        continue
    library, source = kit[cell.name]
    compared += 1
    if not db.LayoutDiff().compare(alone(cell), alone(source), db.LayoutDiff.Silent):
        differ.append(cell.name)
if differ:
    problems.append(f"{len(differ)} of {compared} kit cells differ from the kit ({names(differ)})")
elif compared == 0:
    problems.append("no cell of the kit found, so the kit given may be the wrong one")

if problems:
    fail("; ".join(problems))
print(f"check_gds: {label} passed: {len(defined)} structures each defined once, {compared} kit cells equal "
      f"to the kit, {len(undefined)} left undefined ({names(undefined) or 'none'})")
