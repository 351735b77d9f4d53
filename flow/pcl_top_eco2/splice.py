#!/usr/bin/env python3
"""Splice the rerouted nets of ECO 2 into the grid step's DEF.

Every net listed as met takes its NETS entry from the reroute session's DEF;
every other entry of the grid step's DEF stays as it is, byte for byte. A
met net must keep its connections (the entry's text up to its routing), and
a via that the new wiring uses and the grid step's DEF lacks is added to its
VIAS section. Prints the count of nets whose wiring changed, which is what
the ECO's goal of rerouted nets counts.

    splice.py --base grid.def --routed reroute.def --nets met_nets.txt --out spliced.def
"""

import argparse
import re
import sys


def section(text, name):
    """Start and end offsets of a DEF section's body, and the body."""
    match = re.search(rf"^{name} (\d+) ;\n", text, re.M)
    if not match:
        sys.exit(f"splice: no {name} section")
    end = text.find(f"\nEND {name}", match.end())
    if end < 0:
        sys.exit(f"splice: {name} section does not end")
    return match.end(), end + 1, text[match.end():end + 1], int(match.group(1))


def entries(body):
    """Entries of a section body by name, each with its full text."""
    found = {}
    order = []
    for chunk in re.split(r"(?m)^(?=    - )", body):
        if not chunk.strip():
            continue
        match = re.match(r"    - (\S+)", chunk)
        if not match or not chunk.rstrip().endswith(";"):
            sys.exit(f"splice: unreadable entry: {chunk[:120]!r}")
        found[match.group(1)] = chunk
        order.append(match.group(1))
    return found, order


def connections(entry):
    """An entry's text before its routing."""
    return entry.split("+ ROUTED")[0].split("\n")[0].strip().rstrip(";").strip()


def vias_used(entry):
    return set(re.findall(r"\)\s+(\S+)(?=\s*(?:;|\n|$))", entry)) - {"*"}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    with open(args.base) as handle:
        base = handle.read()
    with open(args.routed) as handle:
        routed = handle.read()
    with open(args.nets) as handle:
        met = [line.strip() for line in handle if line.strip()]
    if not met:
        sys.exit("splice: no met nets")

    start, end, body, count = section(base, "NETS")
    base_nets, order = entries(body)
    if len(base_nets) != count:
        sys.exit(f"splice: NETS of {args.base} holds {len(base_nets)} entries, not {count}")
    _, _, routed_body, _ = section(routed, "NETS")
    routed_nets, _ = entries(routed_body)

    changed = []
    new_vias = set()
    for name in met:
        if name not in base_nets or name not in routed_nets:
            sys.exit(f"splice: met net {name} is missing from {'the base' if name not in base_nets else 'the routed'} DEF")
        old, new = base_nets[name], routed_nets[name]
        if connections(old) != connections(new):
            sys.exit(f"splice: net {name} has other connections after the reroute:\n{connections(old)}\n{connections(new)}")
        if "+ ROUTED" not in new:
            sys.exit(f"splice: net {name} has no wiring after the reroute")
        if new != old:
            changed.append(name)
        base_nets[name] = new
        new_vias |= vias_used(new)

    # Vias that the new wiring names and the base lacks
    vstart, vend, vbody, vcount = section(base, "VIAS")
    base_vias, via_order = entries(vbody)
    _, _, rvbody, _ = section(routed, "VIAS")
    routed_vias, _ = entries(rvbody)
    added = []
    for via in sorted(new_vias):
        if via in base_vias:
            if via in routed_vias and routed_vias[via] != base_vias[via]:
                sys.exit(f"splice: via {via} differs between the two DEFs")
            continue
        if via in routed_vias:
            base_vias[via] = routed_vias[via]
            via_order.append(via)
            added.append(via)

    nets_text = "".join(base_nets[name] for name in order)
    text = base[:start] + nets_text + base[end:]
    if added:
        vstart, vend, _, _ = section(text, "VIAS")
        vias_text = "".join(base_vias[name] for name in via_order)
        text = re.sub(r"^VIAS \d+ ;", f"VIAS {len(via_order)} ;", text[:vstart], count=1, flags=re.M) \
            + vias_text + text[vend:]
    with open(args.out, "w") as handle:
        handle.write(text)
    with open(args.report, "w") as handle:
        handle.write(f"nets met: {len(met)}\nnets rerouted: {len(changed)}\nvias added: {len(added)}\n")
        for name in changed:
            handle.write(f"rerouted {name}\n")
    print(f"splice: {len(changed)} of {len(met)} met nets rerouted, {len(added)} vias added")


if __name__ == "__main__":
    main()
