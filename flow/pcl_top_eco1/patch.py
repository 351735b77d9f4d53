#!/usr/bin/env python3
"""Functional patch of the top: the cones of new and changed sinks.

Both synthesized netlists are read, the released one and the one of the
patched RTL. A sink is an input pin of a register, clock gate or partition,
or an output port. Its cone is the logic back to registers, partition
outputs and input ports. Synthesis sizes and restructures logic that did not
change, so cones are compared by function: both netlists are simulated on
the same random values of the registers and inputs, with the cells'
functions from Liberty. A sink whose function differs, or that the released
netlist lacks, is patched: its cone is copied from the new netlist into the
routed database, by the Tcl file that this script writes.
"""

import argparse
import gzip
import random
import re
import sys
from collections import defaultdict

REGISTER = re.compile(r"^(DFF|SDF)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$.\[\]]+)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)


def fail(message):
    print(f"eco patch: {message}", file=sys.stderr)
    sys.exit(1)


def clean(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, blocks):
        with open(path) as handle:
            text = handle.read()
        module = text.find(");")
        if module < 0 or "endmodule" not in text:
            fail(f"{path}: no module")
        self.ports = {}
        for direction, msb, lsb, name in PORT.findall(text):
            if msb:
                for bit in range(int(lsb), int(msb) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[name] = direction
        if re.search(r"^\s*assign\s", text, re.M):
            fail(f"{path}: assign statements are not expected in a synthesized netlist")
        self.cells = {}
        self.pins = {}
        body = text[module + 2:]
        for cell, name, connections in INSTANCE.findall(body):
            if cell in ("module", "input", "output", "wire"):
                continue
            name = clean(name)
            pins = {}
            for pin, net in CONNECTION.findall(connections):
                net = net.strip()
                if net.startswith("{"):
                    bits = [clean(bit) for bit in net[1:-1].split(",")]
                    for offset, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{offset}]"] = bit
                elif net:
                    pins[pin] = clean(net)
            if name in self.cells:
                fail(f"{path}: instance {name} twice")
            self.cells[name] = cell
            self.pins[name] = pins
        if not self.cells:
            fail(f"{path}: no instance read")
        self.blocks = blocks
        self.driver = {}
        self.loads = defaultdict(list)
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                if self.is_output(name, pin):
                    if net in self.driver:
                        fail(f"{path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def is_output(self, name, pin):
        cell = self.cells[name]
        base = pin.split("[")[0]
        if cell in self.blocks:
            return base in self.blocks[cell]
        return base in ("Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L")

    def is_source_cell(self, name):
        cell = self.cells[name]
        return bool(REGISTER.match(cell)) or cell in self.blocks or cell.startswith("ICG")

    def sinks(self):
        """Every sink: (kind, instance or port, pin) and its net."""
        found = {}
        for name, pins in self.pins.items():
            if not self.is_source_cell(name):
                continue
            for pin, net in pins.items():
                if not self.is_output(name, pin):
                    found[("pin", name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port, "")] = port
        return found

    def source_of(self, net):
        """A net's source outside the logic cones, or None for a logic net."""
        if net in self.ports and self.ports[net] == "input":
            return ("port", net, "")
        if net not in self.driver:
            if net in self.ports:
                return ("port", net, "")
            fail(f"net {net} has no driver")
        name, pin = self.driver[net]
        if self.is_source_cell(name):
            return ("pin", name, pin)
        return None

    def signature(self, net, memo):
        if net in memo:
            return memo[net]
        source = self.source_of(net)
        if source is not None:
            memo[net] = "<" + "/".join(part for part in source if part) + ">"
            return memo[net]
        name, out = self.driver[net]
        inputs = sorted((pin, self.signature(n, memo)) for pin, n in self.pins[name].items()
                        if not self.is_output(name, pin))
        memo[net] = f"{self.cells[name]}.{out}(" + ",".join(f"{p}={s}" for p, s in inputs) + ")"
        return memo[net]

    def cone(self, net, cells):
        """Logic cells behind a net, added to the ordered dict cells."""
        pending = [net]
        while pending:
            net = pending.pop()
            if self.source_of(net) is not None:
                continue
            name, _ = self.driver[net]
            if name in cells:
                continue
            cells[name] = True
            for pin, n in self.pins[name].items():
                if not self.is_output(name, pin):
                    pending.append(n)


# Cell functions

def read_functions(paths):
    """Output functions of every cell in the Liberty files: {cell: {pin: expression}}."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = match.group(1)
            end = text.find("\n  cell", match.end())
            body = text[match.end():end if end > 0 else len(text)]
            for pin, function in re.findall(
                    r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?function\s*:\s*\"([^\"]+)\"", body):
                functions.setdefault(cell, {})[pin] = function
    if not functions:
        fail("no cell function read from Liberty")
    return functions


def compile_function(expression):
    """A Liberty function as a Python expression over bit-parallel integers."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!'*&+|^]|\S", expression)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            result = f"(M & ~{primary()})"
        elif token == "(":
            result = either()
            if take() != ")":
                fail(f"unbalanced function {expression}")
        elif re.match(r"[A-Za-z_]", token):
            result = f"v[{token!r}]"
        else:
            fail(f"cannot read function {expression}")
        while peek() == "'":
            take()
            result = f"(M & ~{result})"
        return result

    def both():
        result = primary()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("(", "!") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            result = f"({result} & {primary()})"
        return result

    def exclusive():
        result = both()
        while peek() == "^":
            take()
            result = f"({result} ^ {both()})"
        return result

    def either():
        result = exclusive()
        while peek() in ("+", "|"):
            take()
            result = f"({result} | {exclusive()})"
        return result

    text = either()
    if position != len(tokens):
        fail(f"cannot read function {expression}")
    return eval(f"lambda v, M: {text}")


class Simulator:
    """Bit-parallel values of a netlist's logic nets for given source values."""

    def __init__(self, netlist, functions, width):
        self.netlist = netlist
        self.functions = functions
        self.mask = (1 << width) - 1
        self.compiled = {}
        self.values = {}

    def function(self, cell, pin):
        key = (cell, pin)
        if key not in self.compiled:
            if cell not in self.functions or pin not in self.functions[cell]:
                fail(f"no Liberty function for {cell}/{pin}")
            self.compiled[key] = compile_function(self.functions[cell][pin])
        return self.compiled[key]

    def value(self, net, sources):
        pending = [net]
        while pending:
            current = pending[-1]
            if current in self.values:
                pending.pop()
                continue
            source = self.netlist.source_of(current)
            if source is not None:
                self.values[current] = sources(source)
                pending.pop()
                continue
            name, out = self.netlist.driver[current]
            inputs = {pin: n for pin, n in self.netlist.pins[name].items()
                      if not self.netlist.is_output(name, pin)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                pending.extend(missing)
                continue
            cell = self.netlist.cells[name]
            if cell.startswith("TIEHI"):
                result = self.mask
            elif cell.startswith("TIELO"):
                result = 0
            else:
                result = self.function(cell, out)({pin: self.values[n] for pin, n in inputs.items()}, self.mask)
            self.values[current] = result
            pending.pop()
        return self.values[net]


def net_name(text):
    """A net name that DEF, SPEF and the timer read the same way."""
    return re.sub(r"[^A-Za-z0-9_]", "_", text)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True, help="synthesized netlist of release 1.0")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--block", action="append", default=[],
                        help="hardened block as CELL:OUTPUT,OUTPUT,... (bus names)")
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--liberty", action="append", default=[], help="Liberty of the cells")
    parser.add_argument("--patterns", type=int, default=1024)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    blocks = {}
    for entry in args.block:
        cell, outputs = entry.split(":")
        blocks[cell] = set(outputs.split(","))

    released = Netlist(args.released, blocks)
    patched = Netlist(args.patched, blocks)

    # Ports
    new_ports = sorted(p for p in patched.ports if p not in released.ports)
    lost_ports = sorted(p for p in released.ports if p not in patched.ports)
    if lost_ports:
        fail(f"ports removed: {' '.join(lost_ports)}")
    for port in released.ports:
        if released.ports[port] != patched.ports[port]:
            fail(f"port {port} changed direction")

    # Registers and blocks
    old_sources = {n for n in released.cells if released.is_source_cell(n)}
    new_sources = {n for n in patched.cells if patched.is_source_cell(n)}
    removed = sorted(old_sources - new_sources)
    if removed:
        fail(f"registers removed: {' '.join(removed[:8])}")
    added = sorted(new_sources - old_sources)
    for name in new_sources & old_sources:
        if released.cells[name] != patched.cells[name]:
            fail(f"register {name} is a {released.cells[name]}, now a {patched.cells[name]}")

    # Sinks whose function changed. Every source gets the same random value
    # in both netlists, drawn from its name.
    functions = read_functions(args.liberty)
    old_sinks = released.sinks()
    new_sinks = patched.sinks()
    old_sim = Simulator(released, functions, args.patterns)
    new_sim = Simulator(patched, functions, args.patterns)

    def source_value(source):
        return random.Random("/".join(source)).getrandbits(args.patterns)

    changed = []
    for sink, net in sorted(new_sinks.items()):
        if sink[1] in added:
            continue
        if sink not in old_sinks:
            fail(f"sink {sink} of an existing register is new")
        if new_sim.value(net, source_value) != old_sim.value(old_sinks[sink], source_value):
            changed.append(sink)
    for sink in old_sinks:
        if sink not in new_sinks:
            fail(f"sink {sink} is gone")

    # Cells to copy: the cones of every pin of the added registers and of
    # the changed sinks
    cells = {}
    targets = [(sink, new_sinks[sink]) for sink in changed]
    for name in added:
        for pin, net in patched.pins[name].items():
            if not patched.is_output(name, pin):
                targets.append((("pin", name, pin), net))
    for _, net in targets:
        patched.cone(net, cells)

    def net_ref(net):
        source = patched.source_of(net)
        if source is None:
            return f"net {args.prefix}{net_name(net)}"
        kind, name, pin = source
        if kind == "port":
            return f"port {name}"
        if name in added:
            return f"net {args.prefix}{net_name(name)}_{pin}"
        return f"pin {name} {pin}"

    with open(args.tcl, "w") as out:
        out.write(f"# Generated by flow/pcl_top_eco1/patch.py from {args.released} and {args.patched}\n")
        out.write("set eco_ports {\n")
        for port in new_ports:
            out.write(f"  {tcl_word(port)} {patched.ports[port]}\n")
        out.write("}\n")
        out.write("set eco_registers {\n")
        for name in added:
            out.write(f"  {tcl_word(name)} {patched.cells[name]}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name in cells:
            out.write(f"  {tcl_word(args.prefix + name)} {patched.cells[name]}\n")
        out.write("}\n")
        # Every pin of a new cell: instance, pin, reference of its net
        out.write("set eco_connections {\n")
        for name in added:
            for pin, net in sorted(patched.pins[name].items()):
                if patched.is_output(name, pin):
                    out.write(f"  {tcl_word(name)} {pin} {{net {args.prefix}{net_name(name)}_{pin}}}\n")
                else:
                    out.write(f"  {tcl_word(name)} {pin} {{{net_ref(net)}}}\n")
        for name in cells:
            for pin, net in sorted(patched.pins[name].items()):
                if patched.is_output(name, pin):
                    out.write(f"  {tcl_word(args.prefix + name)} {pin} {{net {args.prefix}{net_name(net)}}}\n")
                else:
                    out.write(f"  {tcl_word(args.prefix + name)} {pin} {{{net_ref(net)}}}\n")
        out.write("}\n")
        # Existing sinks that take a new net
        out.write("set eco_changed_sinks {\n")
        for kind, name, pin in changed:
            out.write(f"  {kind} {tcl_word(name)} {tcl_word(pin)} {{{net_ref(new_sinks[(kind, name, pin)])}}}\n")
        out.write("}\n")

    with open(args.report, "w") as out:
        out.write(f"released {args.released}: {len(released.cells)} cells\n")
        out.write(f"patched  {args.patched}: {len(patched.cells)} cells\n")
        out.write(f"new ports {len(new_ports)}: {' '.join(new_ports)}\n")
        out.write(f"new registers {len(added)}\n")
        for name in added:
            out.write(f"  {name} {patched.cells[name]}\n")
        out.write(f"changed sinks {len(changed)}\n")
        for sink in changed:
            out.write(f"  {' '.join(p for p in sink if p)}\n")
        count = defaultdict(int)
        for name in cells:
            count[patched.cells[name]] += 1
        out.write(f"logic cells copied {len(cells)}\n")
        for cell in sorted(count):
            out.write(f"  {cell} {count[cell]}\n")
    print(f"eco patch: {len(new_ports)} ports, {len(added)} registers, {len(changed)} changed sinks, "
          f"{len(cells)} logic cells")


if __name__ == "__main__":
    main()
