#!/usr/bin/env python3
"""Nancy-DAM design description of the ECO's patched copy"""
import json
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: eco_design.py DESIGN_JSON COPY_FOLDER", file=sys.stderr)
        return 2
    source, copy = sys.argv[1], sys.argv[2].rstrip("/")
    with open(source) as handle:
        design = json.load(handle)

    # Point the sources, the bench and the model into the copy
    design["files"] = [f"{copy}/{path}" for path in design["files"]]
    design["bench"]["files"] = [f"{copy}/{path}" for path in design["bench"]["files"]]
    design["model"] = f"{copy}/{design['model']}"
    json.dump(design, sys.stdout, indent=2)
    print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
