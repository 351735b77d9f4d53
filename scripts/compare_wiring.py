#!/usr/bin/env python3
"""Compare the signal wiring of two DEFs of one design, net by net.

Every net of the NETS section is compared as its entry's text (connections
and routing). Fails if a clock net (USE CLOCK) differs or is missing in
either, if the nets differ as a set, or, with --expect, if the nets whose
wiring changed are not exactly those listed. Prints the counts.

    compare_wiring.py --before release.def --after eco.def [--expect nets.txt] [--report FILE]
"""

import argparse
import re
import sys


def nets(path):
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"^NETS (\d+) ;\n", text, re.M)
    end = text.find("\nEND NETS", match.end()) if match else -1
    if not match or end < 0:
        sys.exit(f"compare wiring: no NETS section in {path}")
    found = {}
    for chunk in re.split(r"(?m)^(?=    - )", text[match.end():end + 1]):
        if not chunk.strip():
            continue
        name = re.match(r"    - (\S+)", chunk)
        if not name or not chunk.rstrip().endswith(";"):
            sys.exit(f"compare wiring: unreadable entry in {path}: {chunk[:100]!r}")
        found[name.group(1)] = chunk
    if len(found) != int(match.group(1)):
        sys.exit(f"compare wiring: {path} lists {match.group(1)} nets and holds {len(found)}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--expect", help="file of the nets that may change, one a line")
    parser.add_argument("--report")
    args = parser.parse_args()

    before, after = nets(args.before), nets(args.after)
    failed = []
    if set(before) != set(after):
        failed.append(f"nets differ as a set: {len(set(before) - set(after))} gone, "
                      f"{len(set(after) - set(before))} new")
    clock = sorted(name for name, entry in before.items() if "+ USE CLOCK" in entry.split("+ ROUTED")[0])
    if not clock:
        failed.append("no clock net (USE CLOCK) in the first DEF")
    clock_changed = [name for name in clock if before[name] != after.get(name)]
    changed = sorted(name for name in before if name in after and before[name] != after[name])
    lines = [f"nets: {len(before)}", f"clock nets: {len(clock)}, changed: {len(clock_changed)}",
             f"nets whose wiring changed: {len(changed)}"]
    lines += [f"clock net changed: {name}" for name in clock_changed]
    if clock_changed:
        failed.append(f"{len(clock_changed)} clock nets changed")
    if args.expect:
        with open(args.expect) as handle:
            expected = {line.strip() for line in handle if line.strip()}
        unexpected = sorted(set(changed) - expected)
        unchanged = sorted(expected - set(changed))
        lines.append(f"listed to change: {len(expected)}, changed but not listed: {len(unexpected)}, "
                     f"listed but unchanged: {len(unchanged)}")
        lines += [f"changed but not listed: {name}" for name in unexpected]
        if unexpected or unchanged:
            failed.append("the changed nets are not the listed ones")
    lines.append("compare wiring: " + ("FAIL: " + "; ".join(failed) if failed else "pass"))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith(("clock net changed", "changed but"))))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
