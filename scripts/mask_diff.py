#!/usr/bin/env python3
"""Nancy-DAM layers that differ between two GDS files"""
import os
import re
import sys

import klayout.db as kdb


def layer_names():
    """Layer and datatype to name, from the kit's KLayout layer properties."""
    path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyp")
    names = {}
    for layer, datatype, name in re.findall(r"<name>(\d+)\s*/\s*(\d+)\s+(.*?)</name>", open(path).read()):
        names[(int(layer), int(datatype))] = name.strip()
    return names


def contents(path):
    """Per layer, the top cell's own shapes, and the placed child cells."""
    layout = kdb.Layout()
    layout.read(path)
    top = layout.top_cell()
    shapes = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        found = set()
        for shape in top.shapes(index).each():
            found.add(str(shape.polygon if not shape.is_text() else shape.text))
        if found:
            shapes[(info.layer, info.datatype)] = found
    # Vias stand as cells of their own, and count on their layers
    placed = set()
    via_layers = {}
    for instance in top.each_inst():
        cell = layout.cell(instance.cell_index)
        if cell.name.lower().startswith("via"):
            if cell.cell_index() not in via_layers:
                via_layers[cell.cell_index()] = [index for index in layout.layer_indexes()
                                                 if not cell.shapes(index).is_empty()]
            for index in via_layers[cell.cell_index()]:
                info = layout.get_info(index)
                shapes.setdefault((info.layer, info.datatype), set()).add(f"{cell.name} {instance.trans}")
        else:
            placed.add((cell.name, str(instance.trans)))
    return shapes, placed


def main():
    if len(sys.argv) != 3:
        print("usage: mask_diff.py BASE.gds CHANGED.gds")
        return 2
    names = layer_names()
    print(f"masks: reading {sys.argv[1]} and {sys.argv[2]}")
    before, placed_before = contents(sys.argv[1])
    after, placed_after = contents(sys.argv[2])
    moved = len(placed_before ^ placed_after)
    print(f"masks: {len(placed_after)} placed cells, {moved} placed differently or only in one file")
    changed = []
    for key in sorted(set(before) | set(after)):
        gone = len(before.get(key, set()) - after.get(key, set()))
        new = len(after.get(key, set()) - before.get(key, set()))
        name = names.get(key, "unnamed")
        if gone or new:
            changed.append(name)
            print(f"masks: {key[0]}/{key[1]} {name}: {gone} shapes gone, {new} new")
        else:
            print(f"masks: {key[0]}/{key[1]} {name}: unchanged")
    print(f"masks: layers that differ: {', '.join(changed) if changed else 'none'}")
    return 1 if moved else 0


if __name__ == "__main__":
    sys.exit(main())
