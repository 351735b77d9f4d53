#!/usr/bin/env python3
"""Supply description for the hand-off: bumps, the top's straps and the partition's grid."""

import argparse
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser()
parser.add_argument("--bumps", required=True, help="bump description (bumps.txt)")
parser.add_argument("--top-def", required=True)
parser.add_argument("--field-def", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"grid_description: {text}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


# Bump description: keys and the comment lines above the pad
def read_bumps(path):
    keys = {}
    pad_reason = []
    comments = []
    for line in read_text(path).splitlines():
        line = line.strip()
        if not line:
            continue
        if line.startswith("#"):
            comments.append(line.lstrip("# "))
            continue
        key, *values = line.split()
        keys[key] = values
        if key == "pad":
            pad_reason = comments[:]
        comments = []
    for key in ("pitch", "first", "columns", "landing", "pad"):
        if key not in keys:
            fail(f"{path} has no {key}")
    return keys, " ".join(pad_reason)


# Die and stripes of a DEF, in um
def read_def(path):
    text = read_text(path)
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not units or not die or not section:
        fail(f"{path} lacks its units, die area or special nets")
    scale = float(units.group(1))
    width, height = (int(die.group(3)) - int(die.group(1))) / scale, (int(die.group(4)) - int(die.group(2))) / scale
    stripes = defaultdict(list)
    for net_text in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = net_text.split()[0]
        for layer, wire_width, x0, y0, x1, y1 in re.findall(
                r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", net_text):
            if int(wire_width) == 0:
                continue
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            vertical = x0 == x1
            position = int(x0) / scale if vertical else int(y0) / scale
            stripes[(layer, net)].append((vertical, int(wire_width) / scale, position))
    if not stripes:
        fail(f"{path} has no supply stripes")
    return width, height, stripes


def stripe_rows(stripes):
    rows = []
    for (layer, net), shapes in sorted(stripes.items(), key=lambda item: (int(item[0][0][1:]), item[0][1])):
        directions = {"vertical" if vertical else "horizontal" for vertical, _, _ in shapes}
        widths = sorted({width for _, width, _ in shapes})
        positions = sorted({position for _, _, position in shapes})
        # Straps come in groups under the bumps, so every distinct gap is given
        gaps = sorted({round(b - a, 1) for a, b in zip(positions, positions[1:]) if b - a > 0.01})
        if not gaps:
            spacing = "-"
        elif len(gaps) <= 4:
            spacing = ", ".join(f"{gap:g}" for gap in gaps)
        else:
            spacing = f"{gaps[0]:g} to {gaps[-1]:g}"
        rows.append(f"{layer:6} {net:4} {'/'.join(sorted(directions)):12} {len(positions):6} "
                    f"{'/'.join(f'{w:.3f}' for w in widths):11}  {spacing}")
    return rows


keys, pad_reason = read_bumps(args.bumps)
top_width, top_height, top_stripes = read_def(args.top_def)
field_width, field_height, field_stripes = read_def(args.field_def)

pitch = float(keys["pitch"][0])
x_first, y_first = (float(value) for value in keys["first"])
nets = keys["columns"]
bumps = []
column = 0
while x_first + column * pitch < top_width:
    row = 0
    while y_first + row * pitch < top_height:
        bumps.append((nets[column % len(nets)], x_first + column * pitch, y_first + row * pitch))
        row += 1
    column += 1

header = f"{'layer':6} {'net':4} {'direction':12} {'count':>6} {'width (um)':11}  gaps between straps (um)"
lines = [
    "Borage-PCL supply description",
    "",
    f"pcl_top die: {top_width:.3f} x {top_height:.3f} um, origin at the lower-left corner",
    "",
    "Bumps",
    f"  array pitch {pitch:g} um, first bump at ({x_first:g}, {y_first:g}) um, columns {' '.join(nets)} in turn",
    f"  each lands on the {keys['landing'][0]} straps of its net under a {keys['pad'][0]} um pad",
    f"  pad: {pad_reason}" if pad_reason else "  pad: no reason given",
    f"  {len(bumps)} bumps: " + ", ".join(f"{sum(1 for bump in bumps if bump[0] == net)} {net}" for net in nets),
    "",
    "  net   x (um)    y (um)",
]
lines += [f"  {net:4} {x:8.1f} {y:9.1f}" for net, x, y in bumps]
lines += ["", "pcl_top straps (power grid of the top; M8 and M9 carry power only)", "  " + header]
lines += ["  " + row for row in stripe_rows(top_stripes)]
lines += ["", f"pcl_field grid ({field_width:.3f} x {field_height:.3f} um; its supply pins are the M6 straps)",
          "  " + header]
lines += ["  " + row for row in stripe_rows(field_stripes)]

with open(args.out, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print(f"grid_description: {len(bumps)} bumps, {len(top_stripes)} top and {len(field_stripes)} partition strap groups in {args.out}")
