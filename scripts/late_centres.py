#!/usr/bin/env python3
"""Nancy-DAM centres of the late logic's registers"""
import re
import sys


def main():
    if len(sys.argv) < 3:
        print("usage: late_centres.py PLACED_DEF UNIT...", file=sys.stderr)
        return 2
    text = open(sys.argv[1]).read()
    units = sys.argv[2:]
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Average the placed scan flops of each unit
    sums = {unit: [0.0, 0.0, 0] for unit in units}
    pattern = re.compile(r"^\s*- (\S+) (SDFH\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", re.M)
    for name, master, x, y in pattern.findall(text):
        unit = name.split(".")[0]
        if unit in sums:
            sums[unit][0] += int(x) / scale
            sums[unit][1] += int(y) / scale
            sums[unit][2] += 1
    for unit in units:
        x, y, count = sums[unit]
        if count == 0:
            print(f"late_centres: no placed registers of {unit}", file=sys.stderr)
            return 1
        print(f"{unit} {x / count:.3f} {y / count:.3f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
