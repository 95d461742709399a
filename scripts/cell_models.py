#!/usr/bin/env python3
"""Cell models for every Vt"""
import argparse
import glob
import os
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("output")
    arguments = parser.parse_args()

    # Read the kit's RVT models and the empty physical cells
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    sources = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_*.v")))
    sources.append(os.path.join(folder, "empty.v"))
    if len(sources) < 6:
        sys.exit(f"cell models: expected five RVT model files in {folder}, found {len(sources) - 1}")
    text = "".join(open(path).read() + "\n" for path in sources)

    # Repeat each module under the LVT and SLVT names
    # The three Vt flavours share one function. The primitives are guarded by
    # ifdef in the kit's files, so only the first copy defines them.
    modules = len(re.findall(r"^module \w+_ASAP7_75t_R\b", text, re.M))
    with open(arguments.output, "w") as out:
        for suffix in ("R", "L", "SL"):
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{suffix}", text))
    print(f"cell models: {modules} cells in 3 Vt flavours from {len(sources)} files into {arguments.output}")


if __name__ == "__main__":
    main()
