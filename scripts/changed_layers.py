#!/usr/bin/env python3
"""Layers whose drawn shapes differ between two DEFs of one placed design.

Compares the supply wiring (SPECIALNETS) shape by shape and the signal
wiring (NETS) net by net, takes every via apart into its metal and cut
layers (the technology LEF's vias and each DEF's own), and lists each layer
with the count of shapes that differ. Fails if the components differ, since
then more than metal changed.

    changed_layers.py --lef TECH.lef --before A.def --after B.def
"""

import argparse
import re
import sys


def lef_vias(path):
    """Layers of each via of the technology LEF."""
    vias = {}
    name = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                name = words[1]
                vias[name] = []
            elif name and words[:1] == ["LAYER"]:
                vias[name].append(words[1])
            elif name and words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return vias


def section(text, title):
    match = re.search(rf"^{title} (\d+) ;\n", text, re.M)
    if not match:
        return ""
    end = text.find(f"\nEND {title}", match.end())
    return text[match.end():end + 1]


def entries(body):
    found = {}
    for chunk in re.split(r"(?m)^(?=    - )", body):
        match = re.match(r"    - (\S+)", chunk)
        if match:
            found[match.group(1)] = chunk
    return found


def def_vias(text):
    vias = {}
    for name, chunk in entries(section(text, "VIAS")).items():
        layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", chunk)
        if layers:
            vias[name] = list(layers.groups())
        else:
            vias[name] = sorted(set(re.findall(r"\+ RECT (\S+)", chunk)))
    return vias


def shapes(entry, vias):
    """Shapes of a wiring entry as (layer, text) pairs, vias taken apart."""
    found = set()
    routing = entry.split("+ ROUTED", 1)
    if len(routing) < 2:
        return found
    for statement in re.split(r"\bNEW\b", routing[1]):
        words = statement.replace(";", " ").split()
        if not words:
            continue
        layer = words[0]
        text = " ".join(words)
        via = re.search(r"\)\s+([A-Za-z]\w*)\s*$", " ".join(words))
        if via and via.group(1) not in ("RECT", "MASK") and via.group(1) in vias:
            for part in vias[via.group(1)]:
                found.add((part, text))
        else:
            found.add((layer, text))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--lef", required=True)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    args = parser.parse_args()
    tech = lef_vias(args.lef)
    texts = []
    for path in (args.before, args.after):
        with open(path) as handle:
            texts.append(handle.read())
    before, after = texts
    if section(before, "COMPONENTS") != section(after, "COMPONENTS"):
        print("changed layers: FAIL: the components differ")
        return 1
    counts = {}
    for title in ("SPECIALNETS", "NETS"):
        old_vias = {**tech, **def_vias(before)}
        new_vias = {**tech, **def_vias(after)}
        old, new = entries(section(before, title)), entries(section(after, title))
        for name in sorted(set(old) | set(new)):
            if old.get(name) == new.get(name):
                continue
            a = shapes(old.get(name, ""), old_vias)
            b = shapes(new.get(name, ""), new_vias)
            for layer, _ in a ^ b:
                counts[layer] = counts.get(layer, 0) + 1
    if not counts:
        print("changed layers: none")
        return 0
    print("layer  shapes that differ")
    for layer in sorted(counts, key=lambda name: (name[0] != "M" and name[0] != "V", name[1:].zfill(3), name)):
        print(f"{layer:6} {counts[layer]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
