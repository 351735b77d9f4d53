#!/usr/bin/env python3
"""Static drop of every partition copy: the partition's own drop, from its pins, added to the top's drop at them."""

import argparse
import csv
import math
import re
import struct
import sys
import zlib
from pathlib import Path

import numpy

NETS = ("VDD", "VSS")

parser = argparse.ArgumentParser()
parser.add_argument("--field-ir", required=True, type=Path, help="ir folder of the partition's sign-off run")
parser.add_argument("--top-ir", required=True, type=Path, help="ir folder of the top's sign-off run")
parser.add_argument("--top-def", required=True, type=Path, help="the top's final DEF, for the partitions' places")
parser.add_argument("--field-lef", required=True, type=Path, help="the partition's abstract, for its size")
parser.add_argument("--limit", type=float, default=2.4, help="percent of the supply at peak power")
parser.add_argument("--bin", type=float, default=5.0, help="map cell in um")
parser.add_argument("--out", required=True, type=Path)
args = parser.parse_args()

failures = []


def fail(text):
    failures.append(text)
    print(f"ir_per_instance: {text}")


def supply_volts(log):
    match = re.search(r"Supply voltage\s*:\s*(\S+)\s*V", log.read_text()) if log.exists() else None
    if not match:
        fail(f"no supply voltage in {log}")
        return None
    return float(match.group(1))


def drops(voltage_csv, net, volts):
    """Drop of each pin on the net, in percent of the supply: (instance, x, y, percent)"""
    if not voltage_csv.exists():
        fail(f"missing {voltage_csv}")
        return []
    found = []
    with open(voltage_csv, newline="") as file:
        for row in csv.DictReader(file):
            try:
                voltage = float(row["Voltage"])
                x, y = float(row["X location"]), float(row["Y location"])
            except (KeyError, TypeError, ValueError):
                fail(f"unread row in {voltage_csv}: {row}")
                return []
            drop = volts - voltage if net == "VDD" else voltage
            found.append((row["Instance"], x, y, 100.0 * drop / volts))
    if not found:
        fail(f"no pins in {voltage_csv}")
    return found


# Places of the copies: lower-left corner and orientation from the DEF
placements = {}
pattern = re.compile(r"^\s*-\s+(\S+)\s+pcl_field\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)
def_text = args.top_def.read_text() if args.top_def.exists() else ""
units = re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text)
for name, x, y, orient in pattern.findall(def_text):
    if orient not in ("N", "FS"):
        fail(f"{name} is placed {orient}, and only N and FS are mapped")
    placements[name.replace("\\", "")] = (int(x) / int(units.group(1)), int(y) / int(units.group(1)), orient)
if len(placements) != 8:
    fail(f"{len(placements)} partition copies in {args.top_def}, not 8")

size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", args.field_lef.read_text()) if args.field_lef.exists() else None
if not size:
    fail(f"no size in {args.field_lef}")
width = float(size.group(1)) if size else 0.0
height = float(size.group(2)) if size else 0.0

# The partition's own drop, from its pins, and the top's drop at each copy's supply pin
field = {}
top = {}
field_volts = supply_volts(args.field_ir / "VDD.log")
top_volts = supply_volts(args.top_ir / "VDD.log")
for net in NETS:
    if field_volts:
        field[net] = drops(args.field_ir / f"{net}.voltage.csv", net, field_volts)
    if top_volts:
        for instance, _, _, percent in drops(args.top_ir / f"{net}.voltage.csv", net, top_volts):
            name = instance.replace("\\", "")
            if name in placements:
                top[(name, net)] = max(percent, top.get((name, net), -math.inf))

# A map for each copy: the worst sum in each cell of the grid, in the top's
# coordinates
args.out.mkdir(parents=True, exist_ok=True)
summary = []
grids = {}
for name, (x0, y0, orient) in sorted(placements.items()):
    grid = {}
    line = {"instance": name}
    for net in NETS:
        if (name, net) not in top:
            fail(f"no {net} voltage of {name} in the top's report")
            continue
        if not field.get(net):
            continue
        worst_field = max(percent for _, _, _, percent in field[net])
        line[f"top_{net}_pct"] = top[(name, net)]
        line[f"field_{net}_pct"] = worst_field
        line[f"sum_{net}_pct"] = top[(name, net)] + worst_field
        for _, x, y, percent in field[net]:
            local_y = height - y if orient == "FS" else y
            key = (math.floor((x0 + x) / args.bin), math.floor((y0 + local_y) / args.bin))
            cell = grid.setdefault(key, {})
            cell[net] = max(cell.get(net, -math.inf), top[(name, net)] + percent)
    grids[name] = grid
    map_file = args.out / (re.sub(r"[^\w]+", "_", name).strip("_") + ".csv")
    with open(map_file, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["x_um", "y_um"] + [f"{net}_drop_pct" for net in NETS])
        for (column, row), cell in sorted(grid.items()):
            writer.writerow([f"{(column + 0.5) * args.bin:.1f}", f"{(row + 0.5) * args.bin:.1f}"]
                            + [f"{cell[net]:.3f}" if net in cell else "" for net in NETS])
    summary.append(line)

# Static drop in a resistive grid is linear in the current, and so in the
# power at a fixed supply, so the drop at 1.25 times peak power is taken as
# the peak drop times 1.25 rather than solved again.
FACTOR = 1.25
scaled_limit = FACTOR * args.limit

# Summary
columns = ["instance"] + [f"{part}_{net}_pct" for net in NETS for part in ("top", "field", "sum")]
verdicts = {}
with open(args.out / "summary.csv", "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(columns + ["verdict"])
    print(f"{'instance':<22}" + "".join(f"{column[:-4]:>12}" for column in columns[1:]) + "   (% of the supply)")
    for line in summary:
        sums = [line.get(f"sum_{net}_pct") for net in NETS]
        if any(value is None for value in sums):
            verdict = "FAIL"
        elif max(sums) > args.limit:
            verdict = "FAIL"
            fail(f"{line['instance']}: {max(sums):.3f}% over {args.limit}% at peak power "
                 f"({FACTOR * max(sums):.3f}% at 1.25 times peak)")
        else:
            verdict = "pass"
        verdicts[line["instance"]] = verdict
        writer.writerow([line["instance"]] + [f"{line[c]:.3f}" if c in line else "" for c in columns[1:]] + [verdict])
        print(f"{line['instance']:<22}" + "".join(f"{line[c]:12.3f}" if c in line else f"{'-':>12}"
                                                 for c in columns[1:]) + f"   {verdict}")

# Pictures: VDD and VSS side by side on one colour scale, from 0 to the
# limit at 1.25 times peak, with cells over the picture's own limit in
# magenta. The font covers only the labels drawn here.
CELL_PIXELS = 6
GLYPHS = {
    "0": "###/#.#/#.#/#.#/###", "1": ".#./##./.#./.#./###", "2": "###/..#/###/#../###",
    "3": "###/..#/###/..#/###", "4": "#.#/#.#/###/..#/..#", "5": "###/#../###/..#/###",
    "6": "###/#../###/#.#/###", "7": "###/..#/..#/..#/..#", "8": "###/#.#/###/#.#/###",
    "9": "###/#.#/###/..#/###", ".": ".../.../.../.../.#.", "%": "#.#/..#/.#./#../#.#",
    " ": ".../.../.../.../...", "A": ".#./#.#/###/#.#/#.#", "D": "##./#.#/#.#/#.#/##.",
    "E": "###/#../##./#../###", "K": "#.#/#.#/##./#.#/#.#", "M": "#.#/###/###/#.#/#.#",
    "P": "###/#.#/###/#../#..", "S": ".##/#../.#./..#/##.", "V": "#.#/#.#/#.#/#.#/.#.",
    "X": "#.#/#.#/.#./#.#/#.#",
}
RAMP = numpy.array([[40, 60, 200], [40, 190, 220], [60, 190, 70], [240, 220, 50], [220, 40, 30]], float)
OVER = (230, 0, 230)
EMPTY = (235, 235, 235)


def colour(value, full_scale):
    position = min(max(value / full_scale, 0.0), 1.0) * (len(RAMP) - 1)
    low = min(int(position), len(RAMP) - 2)
    return tuple(int(c) for c in RAMP[low] + (RAMP[low + 1] - RAMP[low]) * (position - low))


def draw_text(image, text, left, upper, scale=2):
    for glyph in text:
        for row, bits in enumerate(GLYPHS[glyph].split("/")):
            for column, bit in enumerate(bits):
                if bit == "#":
                    image[upper + row * scale:upper + (row + 1) * scale,
                          left + column * scale:left + (column + 1) * scale] = 0
        left += 4 * scale


def write_png(path, image):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    rows, columns, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(rows))
    path.write_bytes(b"\x89PNG\r\n\x1a\n"
                     + chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0))
                     + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def draw_map(path, grid, first, last, factor, limit, full_scale, title):
    columns = last[0] - first[0] + 1
    rows = last[1] - first[1] + 1
    margin, gap, text = 10, 16, 10
    panel = columns * CELL_PIXELS
    image_width = 2 * panel + gap + 2 * margin
    bar_top = margin + text + 6 + rows * CELL_PIXELS + 12
    image = numpy.full((bar_top + 12 + 8 + text + margin, image_width, 3), 255, numpy.uint8)

    # Panels, north up
    for index, net in enumerate(NETS):
        left = margin + index * (panel + gap)
        draw_text(image, net, left, margin)
        for column in range(columns):
            for row in range(rows):
                value = grid.get((first[0] + column, first[1] + row), {}).get(net)
                if value is None:
                    shade = EMPTY
                else:
                    shade = OVER if factor * value > limit else colour(factor * value, full_scale)
                y = margin + text + 6 + (rows - 1 - row) * CELL_PIXELS
                x = left + column * CELL_PIXELS
                image[y:y + CELL_PIXELS, x:x + CELL_PIXELS] = shade
    draw_text(image, title, image_width - margin - 8 * len(title), margin)

    # Scale in whole percent, with the limit marked
    bar_width = image_width - 2 * margin - 8 * 4
    for x in range(bar_width):
        image[bar_top:bar_top + 12, margin + x] = colour(full_scale * x / (bar_width - 1), full_scale)
    image[bar_top:bar_top + 12, margin + bar_width:margin + bar_width + 8 * 4 - 4] = OVER
    limit_x = margin + round(min(limit / full_scale, 1.0) * (bar_width - 1))
    image[bar_top - 3:bar_top + 15, limit_x - 1:limit_x + 1] = 0
    for percent in range(int(full_scale) + 1):
        x = margin + round(percent / full_scale * (bar_width - 1))
        label = f"{percent}%" if percent == int(full_scale) else str(percent)
        left = min(max(x - 4 * len(label) + 1, margin), image_width - margin - 8 * len(label))
        draw_text(image, label, left, bar_top + 12 + 8)
    write_png(path, image)


# Tables, pictures and a summary that names the worst copy
instance_worst = []
for name, grid in sorted(grids.items()):
    stem = re.sub(r"[^\w]+", "_", name).strip("_")
    with open(args.out / f"{stem}.drop.csv", "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["x_um", "y_um"] + [f"{net}_peak_pct" for net in NETS]
                        + [f"{net}_peak125_pct" for net in NETS])
        for (column, row), cell in sorted(grid.items()):
            writer.writerow([f"{(column + 0.5) * args.bin:.1f}", f"{(row + 0.5) * args.bin:.1f}"]
                            + [f"{cell[net]:.3f}" if net in cell else "" for net in NETS]
                            + [f"{FACTOR * cell[net]:.3f}" if net in cell else "" for net in NETS])
    cells = [(value, net, key) for key, cell in grid.items() for net, value in cell.items()]
    if not cells:
        fail(f"no drop map of {name}")
        continue
    peak, net, (column, row) = max(cells)
    x0, y0, _ = placements[name]
    first = (math.floor(x0 / args.bin), math.floor(y0 / args.bin))
    last = (math.floor((x0 + width) / args.bin), math.floor((y0 + height) / args.bin))
    draw_map(args.out / f"{stem}.peak.png", grid, first, last, 1.0, args.limit, scaled_limit, f"PEAK MAX {peak:.2f}%")
    draw_map(args.out / f"{stem}.peak125.png", grid, first, last, FACTOR, scaled_limit, scaled_limit,
             f"1.25X PEAK MAX {FACTOR * peak:.2f}%")
    instance_worst.append([name, net, (column + 0.5) * args.bin, (row + 0.5) * args.bin, peak, FACTOR * peak])

worst_row = max(instance_worst, key=lambda row: row[4], default=None)
with open(args.out / "drop_summary.csv", "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["instance", "net", "x_um", "y_um", "peak_pct", "peak125_pct", "limit_peak_pct", "verdict",
                     "worst"])
    for row in instance_worst:
        writer.writerow([row[0], row[1], f"{row[2]:.1f}", f"{row[3]:.1f}", f"{row[4]:.3f}", f"{row[5]:.3f}",
                         f"{args.limit:g}", verdicts.get(row[0], "FAIL"),
                         "worst" if row is worst_row else ""])
if worst_row:
    print(f"worst instance: {worst_row[0]}, {worst_row[1]} {worst_row[4]:.3f}% at peak power and "
          f"{worst_row[5]:.3f}% at 1.25 times peak, at ({worst_row[2]:.1f}, {worst_row[3]:.1f}) um")

worst = max((line.get(f"sum_{net}_pct", math.inf) for line in summary for net in NETS), default=math.inf)
if failures:
    print(f"ir per instance: FAIL, worst sum {worst:.3f}% against {args.limit}% ({len(failures)} faults)")
    sys.exit(1)
print(f"ir per instance: pass, worst sum {worst:.3f}% against {args.limit}% at peak power "
      f"({FACTOR * worst:.3f}% against {scaled_limit:g}% at 1.25 times peak)")
