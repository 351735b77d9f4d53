#!/usr/bin/env python3
"""Scan shift simulation of a partition or top netlist: set-up and verdict."""

import argparse
import json
import os
import re
import sys

MARGIN = 64
BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "scan", "scan_shift_tb.sv")


def fail(message):
    print(f"SCAN FAIL: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


# Netlist

def top_ports(text):
    """Name, direction and width of each port of the first module."""
    module = re.search(r"^\s*module\s+(\w+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M)
    if not module:
        fail("no module in the netlist")
    name, header, body = module.groups()
    ports = {}
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for port in names.split(","):
            ports[port.strip()] = (direction, width)
    order = [port.strip() for port in header.split(",") if port.strip()]
    if set(order) != set(ports):
        fail(f"port list and declarations of {name} disagree")
    return name, [(port, *ports[port]) for port in order]


def cell_of(text, instance):
    """Cell of an instance, or None when the netlist has no such instance."""
    match = re.search(r"^\s*(\w+)\s+\\?" + re.escape(instance) + r"\s*\(", text, re.M)
    return match.group(1) if match else None


def inverts(cell, instance):
    if cell.startswith("INV"):
        return True
    if cell.startswith("BUF"):
        return False
    fail(f"{instance} is a {cell}, neither a buffer nor an inverter")


# Scan reports

def read_report(path, netlist, field_chains=None):
    """Chains of a level: clock, length and inversions.

    A chain of the level's own flops is listed flop by flop and ends with an
    inverter or directly. At the top, a chain that the RTL wires through the
    partitions names them in order and takes their chains' lengths.
    """
    chains = {}
    current = None
    for line in read_text(path).splitlines():
        header = re.match(r"chain (\d+) clock (\S+) length (\d+)$", line)
        through = re.match(r"chain (\d+) clock (\S+) partitions (.+)$", line)
        flop = re.match(r"\s+(\d+) (inverted|same|true) (\S+)$", line)
        end = re.match(r"end (\d+) (with inverter|direct)$", line)
        if header:
            current = int(header.group(1))
            chains[current] = {"clock": header.group(2), "length": int(header.group(3)), "listed": 0}
        elif through and field_chains is not None:
            current = None
            index, clock = int(through.group(1)), through.group(2)
            fields = through.group(3).split()
            matching = [chain for chain in field_chains.values() if chain["clock"] == clock]
            if len(matching) != 1:
                fail(f"chain {index} of {path}: no single partition chain on {clock}")
            chains[index] = {
                "clock": clock,
                "length": len(fields) * matching[0]["length"],
                "inversions": len(fields) * matching[0]["inversions"],
                "partitions": fields,
            }
        elif flop and current is not None:
            chains[current]["listed"] += 1
        elif end and int(end.group(1)) in chains:
            index = int(end.group(1))
            # Timing repair may replace the end inverter by one of its own
            # name, keeping the function, so a missing end inverter is
            # left to the shift to judge. One that the report doesn't
            # name must not appear.
            with_inverter = end.group(2) == "with inverter"
            inverter = cell_of(netlist, f"scan_out_inv_{index}")
            if inverter is not None and not with_inverter:
                fail(f"{path} and the netlist disagree on the end of chain {index}")
            if inverter is not None and not inverts(inverter, f"scan_out_inv_{index}"):
                fail(f"scan_out_inv_{index} does not invert")
            chains[index]["end_inverters"] = 1 if with_inverter else 0
        elif line.strip():
            fail(f"unparsed line in {path}: {line}")
    for index, chain in chains.items():
        if "partitions" in chain:
            continue
        if chain["listed"] != chain["length"] or "end_inverters" not in chain:
            fail(f"chain {index} of {path} is incomplete")
        chain["inversions"] = chain["length"] + chain["end_inverters"]
    return chains


# Bench set-up

def dut_macro(module, ports, chains):
    connections = []
    for port, direction, width in ports:
        if port in ("clk", "ring_clk"):
            value = "shift_clock"
        elif port in ("scan_en", "test_mode"):
            value = "1'b1"
        elif port in ("scan_in", "scan_out"):
            if width != chains:
                fail(f"{port} has {width} bits for {chains} chains")
            value = port
        elif direction == "input":
            value = f"{width}'d0"
        else:
            value = ""
        connections.append(f"        .{port}({value})")
    for required in ("clk", "ring_clk", "scan_en", "test_mode", "scan_in", "scan_out"):
        if required not in [port for port, _, _ in ports]:
            fail(f"{module} has no port {required}")
    lines = [f"    {module} dut ("] + [line + "," for line in connections[:-1]] + [connections[-1], "    );"]
    return " \\\n".join(lines)


def prepare(args):
    netlist = read_text(args.netlist)
    module, ports = top_ports(netlist)
    if args.field_netlist:
        field_netlist = read_text(args.field_netlist)
        field_chains = read_report(args.field_report, field_netlist)
        chains = read_report(args.report, netlist, field_chains)
        netlists = [args.netlist, args.field_netlist]
    else:
        chains = read_report(args.report, netlist)
        netlists = [args.netlist]
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"chains of {args.report} are not numbered from 0")

    cells = [line.strip() for line in read_text(args.cells).splitlines() if line.strip()]
    for path in cells + args.models:
        read_text(path)
    edges = max(chain["length"] for chain in chains.values()) + MARGIN

    # A log or verdict left from an earlier run must never be judged again
    os.makedirs(args.out, exist_ok=True)
    for name in ("sim.log", "expected.json", "scan_shift.rpt"):
        if os.path.exists(os.path.join(args.out, name)):
            os.remove(os.path.join(args.out, name))
    with open(os.path.join(args.out, "scan_netlist.svh"), "w") as handle:
        handle.write(f"`define SCAN_CHAINS {len(chains)}\n")
        handle.write(f"`define SCAN_EDGES {edges}\n")
        handle.write(f"`define SCAN_DUT \\\n{dut_macro(module, ports, len(chains))}\n")
    with open(os.path.join(args.out, "files.f"), "w") as handle:
        handle.write(f"+incdir+{os.path.abspath(args.out)}\n")
        for path in cells + args.models + netlists + [BENCH]:
            handle.write(os.path.abspath(path) + "\n")
    expected = {
        "netlists": netlists,
        "edges": edges,
        "chains": [dict(chains[index], index=index) for index in sorted(chains)],
    }
    with open(os.path.join(args.out, "expected.json"), "w") as handle:
        json.dump(expected, handle, indent=1)
    print(f"scan shift: {module}, {len(chains)} chains, {edges} edges")


# Verdict

def read_log(path, chains, edges):
    rows = {}
    done = None
    for line in read_text(path).splitlines():
        row = re.match(r"SHIFT (\d+) ([01xzXZ]+) ([01xzXZ]+)$", line)
        end = re.match(r"SHIFT DONE (\d+)$", line)
        if row:
            bits_in, bits_out = row.group(2).lower(), row.group(3).lower()
            if len(bits_in) != chains or len(bits_out) != chains:
                fail(f"row of the wrong width in {path}: {line}")
            # Printed with chain 0 rightmost
            rows[int(row.group(1))] = (bits_in[::-1], bits_out[::-1])
        elif end:
            done = int(end.group(1))
    if done != edges or sorted(rows) != list(range(1, edges + 1)):
        fail(f"{path} does not hold the {edges} shift edges")
    return rows


def judge(chain, rows, edges):
    index = chain["index"]
    ins = {edge: rows[edge][0][index] for edge in rows}
    outs = {edge: rows[edge][1][index] for edge in rows}
    if any(bit not in "01" for bit in ins.values()):
        fail(f"scan_in[{index}] was not driven")

    # The flops start unknown, so the first known bit out marks the length
    known = [edge for edge in sorted(outs) if outs[edge] in "01"]
    if not known:
        return None, None, edges, "no known bit came out"
    length = known[0]
    inverted = outs[length] != ins[1]
    wrong = [edge for edge in range(length, edges + 1)
             if outs[edge] not in "01" or (outs[edge] != ins[edge - length + 1]) != inverted]
    passed = set(ins[edge] for edge in range(1, edges - length + 2))

    problems = []
    if wrong:
        problems.append(f"{len(wrong)} bits wrong from edge {wrong[0]}")
    if length != chain["length"]:
        problems.append(f"length {length}, report {chain['length']}")
    if inverted != bool(chain["inversions"] % 2):
        problems.append("inverted" if inverted else "not inverted")
    if passed != {"0", "1"}:
        problems.append("the last flop did not hold both values")
    return length, inverted, len(wrong), "; ".join(problems)


def check(args):
    expected = json.loads(read_text(os.path.join(args.out, "expected.json")))
    edges = expected["edges"]
    chains = expected["chains"]
    rows = read_log(os.path.join(args.out, "sim.log"), len(chains), edges)

    lines = [f"{'chain':>5}  {'clock':9}{'report':>7}{'measured':>10}  {'polarity':10}{'measured':10}{'wrong':>6}  result"]
    failures = 0
    for chain in chains:
        length, inverted, wrong, problem = judge(chain, rows, edges)
        expected_polarity = "inverted" if chain["inversions"] % 2 else "true"
        measured_polarity = "-" if inverted is None else ("inverted" if inverted else "true")
        lines.append(f"{chain['index']:>5}  {chain['clock']:9}{chain['length']:>7}{length or '-':>10}  "
                     f"{expected_polarity:10}{measured_polarity:10}{wrong:>6}  {problem or 'pass'}")
        failures += bool(problem)
    report = "\n".join(lines)
    with open(os.path.join(args.out, "scan_shift.rpt"), "w") as handle:
        handle.write(report + "\n")
    print(report)
    if failures:
        fail(f"{failures} of {len(chains)} chains")
    print(f"SCAN PASS: {len(chains)} chains, {edges} shift edges, {', '.join(expected['netlists'])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    setup = commands.add_parser("prepare", help="write the bench, file list and expected chains")
    setup.add_argument("--out", required=True)
    setup.add_argument("--netlist", required=True)
    setup.add_argument("--report", required=True, help="scan report of the netlist's own level")
    setup.add_argument("--field-netlist", help="partition netlist, for a top netlist")
    setup.add_argument("--field-report", help="scan report of that partition netlist")
    setup.add_argument("--cells", required=True, help="file list of the cell models")
    setup.add_argument("--models", nargs="*", default=[], help="SRAM models")

    verdict = commands.add_parser("check", help="judge the simulation log against the expected chains")
    verdict.add_argument("--out", required=True)

    args = parser.parse_args()
    if args.command == "prepare":
        if bool(args.field_netlist) != bool(args.field_report):
            fail("--field-netlist and --field-report go together")
        prepare(args)
    else:
        check(args)


if __name__ == "__main__":
    main()
