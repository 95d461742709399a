#!/usr/bin/env python3
"""Nancy-DAM design description of the ECO's patched copy"""
import json
import sys


def main():
    if len(sys.argv) not in (3, 4):
        print("usage: eco_design.py DESIGN_JSON COPY_FOLDER [CORE_TARGET_NS]", file=sys.stderr)
        return 2
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    # Point the sources, the bench and the model into the copy
    design["files"] = [f"{copy}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
    design["model"] = f"{copy}/{design['model']}"

    # Run a speed grade's bench at its own core period
    # Every run is given the fabric period of the description, since the
    # bench otherwise derives it from the core period.
    if len(sys.argv) == 4:
        periods = {clock["port"]: clock for clock in design["clocks"]}
        periods["clk"]["period_ns"] = float(sys.argv[3])
        periods["clk"]["target_ns"] = float(sys.argv[3])
        fabric = f"+hclk_period_ns={periods['hclk']['period_ns']:g}"
        runs = []
        for run in design["bench"]["plusargs"]:
            kept = [arg for arg in run.split() if not arg.startswith("+hclk_period_ns=")]
            runs.append(" ".join(kept + [fabric]))
        design["bench"]["plusargs"] = runs
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
