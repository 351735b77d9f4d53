#!/usr/bin/env python3
"""Before-and-after table of the worst path of each port group.

Reads the reports of scripts/report_port_holds.tcl for one layout and for
another, and prints each group's slack in both with the change. Fails if a
report line can't be read or a group is in one and not the other.

    port_path_table.py BEFORE.rpt... --after AFTER.rpt...
"""

import argparse
import re
import sys

LINE = re.compile(r"^(\w+)\s+(\w+)\s+(hold|setup)\s+(SS|FF)\s+(?:(-?[\d.]+) ps\s+(\S+) -> (\S+)|no path)\s*$")


def read(paths):
    found = {}
    for path in paths:
        with open(path) as handle:
            for line in handle:
                if not line.strip():
                    continue
                match = LINE.match(line.rstrip("\n"))
                if not match:
                    sys.exit(f"port path table: unread line in {path}: {line.rstrip()}")
                mode, group, kind, corner, slack, start, end = match.groups()
                found[(mode, group, kind, corner)] = (float(slack) if slack else None, start, end)
    if not found:
        sys.exit("port path table: no paths read")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("before", nargs="+")
    parser.add_argument("--after", nargs="+", required=True)
    args = parser.parse_args()
    before, after = read(args.before), read(args.after)
    if set(before) != set(after):
        sys.exit(f"port path table: groups differ: {sorted(set(before) ^ set(after))}")
    print(f"{'mode':5} {'group':10} {'check':5} {'corner':6} {'before':>9} {'after':>9} {'change':>7}  after's path")
    for key in sorted(before, key=lambda k: (k[0], k[2], k[1])):
        old, new = before[key][0], after[key][0]
        if old is None or new is None:
            print(f"{key[0]:5} {key[1]:10} {key[2]:5} {key[3]:6} {'none':>9} {'none':>9}")
            continue
        print(f"{key[0]:5} {key[1]:10} {key[2]:5} {key[3]:6} {old:9.1f} {new:9.1f} {new - old:+7.1f}  "
              f"{after[key][1]} -> {after[key][2]}")


if __name__ == "__main__":
    main()
