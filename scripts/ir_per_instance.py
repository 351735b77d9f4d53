#!/usr/bin/env python3
"""Static drop of every partition copy: the partition's own drop, from its pins, added to the top's drop at them."""

import argparse
import csv
import math
import re
import sys
from pathlib import Path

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
            except (KeyError, ValueError):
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
    placements[name.replace("\\", "")] = (int(x) / int(units.group(1)), int(y) / int(units.group(1)), orient)
if len(placements) != 8:
    fail(f"{len(placements)} partition copies in {args.top_def}, not 8")

size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", args.field_lef.read_text()) if args.field_lef.exists() else None
if not size:
    fail(f"no size in {args.field_lef}")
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
    map_file = args.out / (re.sub(r"[^\w]+", "_", name).strip("_") + ".csv")
    with open(map_file, "w", newline="") as file:
        writer = csv.writer(file)
        writer.writerow(["x_um", "y_um"] + [f"{net}_drop_pct" for net in NETS])
        for (column, row), cell in sorted(grid.items()):
            writer.writerow([f"{(column + 0.5) * args.bin:.1f}", f"{(row + 0.5) * args.bin:.1f}"]
                            + [f"{cell[net]:.3f}" if net in cell else "" for net in NETS])
    summary.append(line)

# Summary
columns = ["instance"] + [f"{part}_{net}_pct" for net in NETS for part in ("top", "field", "sum")]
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
                 f"({1.25 * max(sums):.3f}% at 1.25 times peak)")
        else:
            verdict = "pass"
        writer.writerow([line["instance"]] + [f"{line[c]:.3f}" if c in line else "" for c in columns[1:]] + [verdict])
        print(f"{line['instance']:<22}" + "".join(f"{line[c]:12.3f}" if c in line else f"{'-':>12}"
                                                 for c in columns[1:]) + f"   {verdict}")

worst = max((line.get(f"sum_{net}_pct", math.inf) for line in summary for net in NETS), default=math.inf)
if failures:
    print(f"ir per instance: FAIL, worst sum {worst:.3f}% against {args.limit}% ({len(failures)} faults)")
    sys.exit(1)
print(f"ir per instance: pass, worst sum {worst:.3f}% against {args.limit}% at peak power "
      f"({1.25 * worst:.3f}% against 3% at 1.25 times peak)")
