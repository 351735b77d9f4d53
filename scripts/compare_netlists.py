#!/usr/bin/env python3
"""Compare two structural Verilog netlists of one design for equal content.

Two writers may order ports, wires and instances differently. This compares
each module's ports with their directions and widths, its assigns, and every
instance with its cell and the net on each pin, and fails on any difference.

    compare_netlists.py A.v B.v
"""

import re
import sys


def statements(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    return [" ".join(part.split()) for part in text.split(";") if part.strip()]


def read(path):
    modules = {}
    current = None
    for statement in statements(path):
        if statement.startswith("endmodule"):
            current = None
            statement = statement[len("endmodule"):].strip()
            if not statement:
                continue
        match = re.match(r"module (\S+?)\s*\(", statement)
        if match:
            current = {"ports": set(), "assigns": set(), "instances": {}}
            modules[match.group(1)] = current
            continue
        if current is None:
            sys.exit(f"compare netlists: {path}: statement outside a module: {statement[:80]}")
        word = statement.split(" ", 1)[0]
        if word in ("input", "output", "inout"):
            current["ports"].add(statement)
        elif word == "wire":
            continue
        elif word == "assign":
            current["assigns"].add(statement)
        else:
            match = re.match(r"(\S+) (\S+|\\\S+ ) ?\((.*)\)$", statement)
            if not match:
                sys.exit(f"compare netlists: {path}: unread statement: {statement[:120]}")
            cell, name, body = match.groups()
            pins = tuple(sorted(re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)))
            current["instances"][name.strip()] = (cell, pins)
    if not modules:
        sys.exit(f"compare netlists: {path}: no module")
    return modules


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    first, second = read(sys.argv[1]), read(sys.argv[2])
    problems = []
    if set(first) != set(second):
        problems.append(f"modules differ: {sorted(set(first) ^ set(second))}")
    instances = 0
    for name in sorted(set(first) & set(second)):
        a, b = first[name], second[name]
        for key in ("ports", "assigns"):
            if a[key] != b[key]:
                problems.append(f"{name}: {key} differ ({len(a[key] ^ b[key])} lines)")
        gone = set(a["instances"]) - set(b["instances"])
        new = set(b["instances"]) - set(a["instances"])
        if gone or new:
            problems.append(f"{name}: {len(gone)} instances only in the first, {len(new)} only in the second")
        changed = [inst for inst in set(a["instances"]) & set(b["instances"])
                   if a["instances"][inst] != b["instances"][inst]]
        if changed:
            problems.append(f"{name}: {len(changed)} instances differ in cell or connections, such as {sorted(changed)[0]}")
        instances += len(a["instances"])
    if problems:
        print("compare netlists: FAIL: " + "; ".join(problems))
        return 1
    print(f"compare netlists: pass, {len(first)} modules and {instances} instances equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
