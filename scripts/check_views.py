"""Read-back of the hand-off views, and the slack table at the partition pins

    check_views.py check HANDOFF_DIR CHECK_DIR CLK_PS
    check_views.py compare PORTS_DIR OUTPUT
    check_views.py pins LEF EARLIER_LEF
"""

import json
import re
import sys
from pathlib import Path

LEVELS = ("pcl_field", "pcl_top")
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift")

# A GDS may reach past its abstract's outline by the cells' own overhang
# (23 nm of the kit's rows), never by more than this
GDS_OVERHANG_UM = 0.1

# Clock periods in ps that every release's constraints give outside the
# functional clk, whose period is the release's own
RING_PS = {"func": 4000.0, "shift": 10000.0}
SHIFT_CLK_PS = 10000.0

# Each session that times a level reads both of its SDC files without GRADE
# and again with GRADE at each grade (scripts/check_views.tcl)
CLOCK_LINE = re.compile(r"^clocks (pcl_field|pcl_top)_(func|shift)\.sdc(?: with GRADE=(\d+))?: "
                        r"clk ([\d.]+) ps, ring_clk ([\d.]+) ps$")
CLOCK_READS = (None, "1060", "1200")


def level_views(level):
    views = ["README.txt", f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}_pg.v", f"{level}.spef"]
    views += [f"{level}_{corner.lower()}.lib" for corner in CORNERS]
    views += [f"{level}_{mode}.sdc" for mode in MODES]
    if level == "pcl_top":
        views += ["liberty_vs_flat.txt"]
    return views


def lef_size(path):
    match = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", path.read_text(), re.M)
    if not match:
        raise ValueError(f"no SIZE in {path}")
    return float(match.group(1)), float(match.group(2))


def check_gds(level, folder):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(folder / f"{level}.gds"))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [level]:
        return False, f"top cells {tops}, not [{level}]"
    box = layout.top_cells()[0].dbbox()
    width, height = lef_size(folder / f"{level}.lef")
    reach = max(-box.left, -box.bottom, box.right - width, box.top - height)
    outline = (box.left <= 0 and box.bottom <= 0 and box.right >= width and box.top >= height)
    text = (f"top cell {level} alone, {layout.cells()} cells, box ({box.left:.3f} {box.bottom:.3f})"
            f" to ({box.right:.3f} {box.top:.3f}) um against the abstract's {width:.3f} x {height:.3f}")
    return outline and reach <= GDS_OVERHANG_UM, text


def check_clocks(level, lines, clk_ps):
    """The clock periods that a session read from the level's two SDC files:
    every read must give the release's clk period in func and the shift
    periods in shift, whatever GRADE is."""
    found = {}
    for line in lines:
        match = CLOCK_LINE.match(line)
        if match and match.group(1) == level:
            key = (match.group(2), match.group(3))
            found.setdefault(key, []).append((float(match.group(4)), float(match.group(5))))
    wrong = []
    for mode in ("func", "shift"):
        want = (clk_ps if mode == "func" else SHIFT_CLK_PS, RING_PS[mode])
        for grade in CLOCK_READS:
            where = f"{level}_{mode}.sdc {'without GRADE' if grade is None else 'with GRADE=' + grade}"
            reads = found.get((mode, grade), [])
            if len(reads) != 1:
                wrong.append(f"{where}: {len(reads)} reads, not 1")
            elif reads[0] != want:
                wrong.append(f"{where}: clk {reads[0][0]:g}, ring_clk {reads[0][1]:g} ps, "
                             f"not {want[0]:g} and {want[1]:g}")
    if wrong:
        return False, "; ".join(wrong)
    return True, (f"clk {clk_ps:g} ps in func, {SHIFT_CLK_PS:g} in shift, ring_clk as the modes give, "
                  f"without GRADE and with GRADE at 1060 and 1200")


def check(handoff, results, clk_ps):
    failures = []

    def report(passed, what, text):
        print(f"{'pass' if passed else 'FAIL'}  {what}: {text}")
        if not passed:
            failures.append(what)

    for level in LEVELS:
        folder = handoff / level
        missing = [name for name in level_views(level)
                   if not (folder / name).is_file() or (folder / name).stat().st_size == 0]
        report(not missing, f"{level} files", f"missing or empty: {', '.join(missing)}" if missing
               else f"all {len(level_views(level))} present")
        if missing:
            continue
        header = (folder / f"{level}.spef").read_text(errors="replace")[:2000]
        design = re.search(r'^\*DESIGN\s+"([^"]+)"', header, re.M)
        report(bool(design) and design.group(1) == level, f"{level}.spef",
               f"design {design.group(1) if design else 'not named'}")
        try:
            passed, text = check_gds(level, folder)
        except Exception as error:
            passed, text = False, f"unread: {error}"
        report(passed, f"{level}.gds", text)

    supply = handoff / "pcl_top" / "supply"
    names = [path.name for path in (supply / "ir").glob("g_field_*")] if supply.is_dir() else []
    copies = {match.group(1) for match in (re.match(r"g_field_(\d+)_", name) for name in names) if match}
    report(len(copies) == 8, "pcl_top supply", f"drop maps of {len(copies)} of 8 partition copies")

    # A session passes when its script ran to the end and the layout tool's
    # own checks found nothing dropped or guessed. Missed setup or hold is the
    # design's, not the views', and is listed as open.
    open_timing = []
    sessions = [f"top_{corner}" for corner in CORNERS] + ["field"] + [f"supply_{level}" for level in LEVELS]
    for session in sessions:
        record_path = results / f"{session}.json"
        result_path = results / f"{session}.txt"
        lines = [line for line in result_path.read_text().split("\n") if line] if result_path.is_file() else []
        record = json.loads(record_path.read_text()) if record_path.is_file() else {"end": "no run record"}
        failed = [item for item in record.get("checks", []) if item.get("state") == "fail"]
        timing_only = record["end"] == "fail" and failed and all(item["name"] in ("setup", "hold") for item in failed)
        passed = bool(lines) and (record["end"] == "pass" or timing_only)
        end = record["end"] + (" on timing alone" if timing_only else "")
        report(passed, f"read-back {session}", f"run {end}, see {results / session}.log")
        for line in lines:
            print(f"      {line}")
        if not session.startswith("supply"):
            level = "pcl_field" if session == "field" else "pcl_top"
            clocks_passed, clocks_text = check_clocks(level, lines, clk_ps)
            report(clocks_passed, f"clocks {session}", clocks_text)
        if timing_only:
            for item in failed:
                open_timing.append(f"{session} {item['name']}: {item.get('detail', '')}")
                print(f"open  {session} {item['name']}: {item.get('detail', '')}")

    verdict = f"FAIL ({', '.join(failures)})" if failures else "pass"
    if open_timing:
        verdict += f", with {len(open_timing)} timing misses open"
    print(f"handoff check: {verdict}")
    return 1 if failures else 0


def compare(ports, output):
    pattern = re.compile(r"^ports (model|flat) (\w+) (setup|hold) in (\S+) out (\S+)$", re.M)
    path_pattern = re.compile(r"^path (model|flat) (\w+) (setup|hold) (in|out) (\S+) (\S+)$", re.M)
    slacks = {}
    paths = {}
    for corner in ("SS", "FF"):
        for timing in ("model", "flat"):
            path = ports / f"{timing}_{corner}.txt"
            text = path.read_text() if path.is_file() else ""
            found = pattern.findall(text)
            ends = path_pattern.findall(text)
            if len(found) != 2 or len(ends) != 4:
                print(f"compare: {path} is missing or unread")
                return 1
            for _, _, check_name, into, out in found:
                slacks[(corner, check_name, "into", timing)] = float(into)
                slacks[(corner, check_name, "out of", timing)] = float(out)
            for _, _, check_name, direction, start, end in ends:
                paths[(corner, check_name, "into" if direction == "in" else "out of", timing)] = (start, end)

    rows = [("Corner", "Check", "Paths", "Liberty (ps)", "Flat (ps)", "Flat - Liberty (ps)")]
    worst = []
    for corner in ("SS", "FF"):
        for check_name in ("setup", "hold"):
            for direction in ("into", "out of"):
                key = (corner, check_name, direction)
                model = slacks[key + ("model",)]
                flat = slacks[key + ("flat",)]
                rows.append((corner, check_name, f"{direction} the partitions", f"{model:.1f}", f"{flat:.1f}",
                             f"{flat - model:+.1f}"))
                model_ends = paths[key + ("model",)]
                flat_ends = paths[key + ("flat",)]
                # The same path has the same start into a partition and the
                # same end out of one.
                same = model_ends[0] == flat_ends[0] if direction == "into" else model_ends[1] == flat_ends[1]
                worst.append(f"{corner} {check_name} {direction}: {flat_ends[0]} to {flat_ends[1]}")
                if not same:
                    worst.append(f"    on the model: {model_ends[0]} to {model_ends[1]}")
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]

    def line(row):
        return "| " + " | ".join(cell.ljust(width) for cell, width in zip(row, widths)) + " |"

    text = [
        "Slack at the pcl_field pins of pcl_top, mode func",
        "",
        "Worst slack of the paths that cross the partition pins other than the",
        "clocks, over all eight copies. The Liberty column times pcl_top.v on",
        "pcl_field's model of the corner, where a path into a partition ends at",
        "its pin. The flat column times both netlists with every copy in full,",
        "as make flat-timing does, so the same paths run on to the registers",
        "inside. Both read the parasitics of this hand-off in OpenSTA.",
        "",
        line(rows[0]),
        "|" + "|".join("-" * (width + 2) for width in widths) + "|",
    ] + [line(row) for row in rows[1:]] + [
        "",
        "The worst paths, flat. The model's is the same path where no other is",
        "named.",
        "",
    ] + worst
    Path(output).write_text("\n".join(text) + "\n")
    return 0


def lef_pins(path):
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", path.read_text(), re.M | re.S):
        name, body = match.groups()
        # Supply pins are the grid's straps, which a release may redraw
        if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
            continue
        shapes = []
        layer = None
        for line in body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
        pins[name] = sorted(shapes)
    if not pins:
        raise ValueError(f"no PIN in {path}")
    return pins


def same_pins(lef, earlier):
    pins = lef_pins(lef)
    before = lef_pins(earlier)
    names = sorted(set(pins) | set(before))
    differ = [name for name in names if pins.get(name) != before.get(name)]
    for name in differ[:20]:
        print(f"FAIL  pin {name}: {pins.get(name, 'missing')} where {earlier} has {before.get(name, 'none')}")
    print(f"{'pass' if not differ else 'FAIL'}  pins: {len(names) - len(differ)} of {len(names)} signal pins of {lef} "
          f"equal to {earlier} by layer and shape")
    return 1 if differ else 0


def main(arguments):
    if len(arguments) == 4 and arguments[0] == "check":
        return check(Path(arguments[1]), Path(arguments[2]), float(arguments[3]))
    if len(arguments) == 3 and arguments[0] == "compare":
        return compare(Path(arguments[1]), Path(arguments[2]))
    if len(arguments) == 3 and arguments[0] == "pins":
        return same_pins(Path(arguments[1]), Path(arguments[2]))
    print(__doc__)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
