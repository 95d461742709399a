#!/usr/bin/env python3
"""Nancy-DAM power split from a sign-off run"""
import csv
import json
import os
import re
import sys

GROUPS = [
    ("macros", "macro_power_mw"),
    ("clock tree", "clock_power_mw"),
    ("registers", "sequential_power_mw"),
    ("other logic", "combinational_power_mw"),
]


def main():
    if len(sys.argv) != 2:
        print("usage: power_split.py SIGNOFF_OUT_FOLDER", file=sys.stderr)
        return 2
    folder = sys.argv[1]
    report = json.load(open(os.path.join(folder, "report.json")))
    figures = report["checks"]["power"]["figures"]
    names = ["power_mw", "leakage_power_mw"] + [key for _, key in GROUPS]
    missing = [name for name in names if name not in figures]
    if missing:
        print(f"power_split: {', '.join(missing)} missing from the sign-off's power check", file=sys.stderr)
        return 1
    total = figures["power_mw"]["value"]

    # Sum the spare cells' rows of the per-instance table
    spare = {"internal": 0.0, "switching": 0.0, "leakage": 0.0}
    count = 0
    with open(os.path.join(folder, "power", "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if re.fullmatch(r"spare_\d+_\d+", row["instance"]):
                for part in spare:
                    spare[part] += float(row[f"{part}_w"]) * 1000.0
                count += 1
    if count == 0:
        print("power_split: no spare cells in the per-instance table", file=sys.stderr)
        return 1

    print(f"{'group':<26}{'mW':>10}{'share':>9}")
    for label, key in GROUPS:
        value = figures[key]["value"]
        print(f"{label:<26}{value:>10.3f}{100.0 * value / total:>8.1f}%")
    print(f"{'total':<26}{total:>10.3f}{100.0:>8.1f}%")
    leakage = figures["leakage_power_mw"]["value"]
    print(f"{'leakage, in the above':<26}{leakage:>10.3f}{100.0 * leakage / total:>8.1f}%")
    spare_total = sum(spare.values())
    print(f"{f'{count} spare cells, in the above':<26}{spare_total:>10.4f}{100.0 * spare_total / total:>8.2f}%"
          f"  (leakage {spare['leakage']:.4f}, internal {spare['internal']:.4f}, switching {spare['switching']:.4f})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
