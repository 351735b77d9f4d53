#!/usr/bin/env python3
"""Run-time copies of the SRAM timing views with their power set to zero.

The specification gives each SRAM's power as a fixed figure, which the
sign-off adds to every instance. The kit's views carry placeholder power
tables of their own, which would be counted on top, so the copies keep
every timing table and zero the internal and leakage power.
"""

import re
import sys


def zero_power(text):
    def zero_values(match):
        block = match.group(0)
        return re.sub(r'values\s*\(\s*"([^"]*)"\s*\)',
                      lambda v: 'values ("%s")' % ", ".join("0" for _ in v.group(1).split(",")),
                      block)

    text, tables = re.subn(r'(rise_power|fall_power)\s*\([^)]*\)\s*\{[^}]*\}', zero_values, text)
    text, leakage = re.subn(r'(?<![\w])cell_leakage_power\s*:\s*[0-9.eE+-]+\s*;', 'cell_leakage_power : 0;', text)
    if tables == 0 or leakage == 0:
        raise ValueError(f"expected power tables and a leakage figure, found {tables} and {leakage}")
    return text


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: sram_power_views.py OUT_DIR VIEW.lib..")
    out_dir = sys.argv[1]
    for view in sys.argv[2:]:
        text = open(view).read()
        try:
            copy = zero_power(text)
        except ValueError as error:
            sys.exit(f"sram_power_views: {view}: {error}")
        name = view.rsplit("/", 1)[-1]
        with open(f"{out_dir}/{name}", "w") as out:
            out.write(copy)
        print(f"{name}: power zeroed, timing unchanged")


if __name__ == "__main__":
    main()
