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

    # Set the core period that a speed grade's timing must meet
    # The bench runs the fabric clock at 2.5 core periods, so it keeps the
    # released core period, at which hclk is the specification's 2.5 ns.
    if len(sys.argv) == 4:
        for clock in design["clocks"]:
            if clock["port"] == "clk":
                clock["target_ns"] = float(sys.argv[3])
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
