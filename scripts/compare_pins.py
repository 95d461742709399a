#!/usr/bin/env python3
"""Nancy-DAM pin comparison"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import expected_place, read_pin_order  # noqa: E402

EDGE_TOLERANCE = 0.1


def unescape(name):
    return name.replace("\\", "")


def read_pins(path):
    """Die box in um, and each signal pin's layer, shape and place in DEF units."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(v) / units for v in
           re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        sys.exit(f"compare_pins: no PINS section in {path}")
    pins = {}
    for block in section.group(1).split("\n    - ")[1:]:
        name = unescape(block.split()[0])
        if "+ SPECIAL" in block:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", block)
        if not layer or not place:
            sys.exit(f"compare_pins: pin {name} in {path} has no layer or place")
        pins[name] = {
            "layer": layer.group(1),
            "shape": tuple(int(v) for v in layer.groups()[1:]),
            "x": int(place.group(1)) / units,
            "y": int(place.group(2)) / units,
            "orient": place.group(3),
        }
    return die, pins


def edge_of(pin, die):
    lx, ly, ux, uy = die
    if pin["x"] <= lx + EDGE_TOLERANCE:
        return "west"
    if pin["x"] >= ux - EDGE_TOLERANCE:
        return "east"
    if pin["y"] <= ly + EDGE_TOLERANCE:
        return "south"
    if pin["y"] >= uy - EDGE_TOLERANCE:
        return "north"
    return "inside"


def main():
    parser = argparse.ArgumentParser(description="Compare revision B's pins with revision A's")
    parser.add_argument("reference", help="revision A's DEF")
    parser.add_argument("candidate", help="revision B's DEF")
    parser.add_argument("--pin-order", default="flow/pin_order.txt", help="the team's pin order")
    parser.add_argument("--same-outline", action="store_true",
                        help="the candidate takes the reference's slot, so north pins stay too")
    parser.add_argument("--order-only", metavar="PIN_ORDER",
                        help="the candidate is a part of its own outline, placed from this pin order: "
                        "compare each edge's order and layers, not the places")
    arguments = parser.parse_args()

    print(f"pin comparison: {arguments.candidate} against {arguments.reference}")
    die_a, pins_a = read_pins(arguments.reference)
    die_b, pins_b = read_pins(arguments.candidate)
    failures = 0

    def expect(condition, what, details=()):
        nonlocal failures
        print(("pass  " if condition else "FAIL  ") + what)
        for line in list(details)[:8]:
            print("      " + line)
        if not condition:
            failures += 1

    # Same ports
    missing = sorted(set(pins_a) - set(pins_b))
    extra = sorted(set(pins_b) - set(pins_a))
    expect(not missing and not extra, f"both revisions have the same {len(pins_a)} signal pins",
           [f"missing in B: {name}" for name in missing] + [f"only in B: {name}" for name in extra])
    common = sorted(set(pins_a) & set(pins_b))

    # Each pin stays on its edge
    edges = {name: edge_of(pins_a[name], die_a) for name in common}
    moved_edge = [f"{name}: {edges[name]} in A, {edge_of(pins_b[name], die_b)} in B"
                  for name in common if edge_of(pins_b[name], die_b) != edges[name]]
    expect(not moved_edge, "every pin stays on its edge", moved_edge)
    counts = {edge: sum(1 for e in edges.values() if e == edge) for edge in ("west", "east", "south", "north")}
    print("      pins by edge: " + ", ".join(f"{edge} {count}" for edge, count in counts.items()))

    # A part of its own outline keeps each edge's order and every layer
    if arguments.order_only:
        for edge in ("west", "east", "south", "north"):
            names = [name for name in common if edges[name] == edge]
            along = "y" if edge in ("west", "east") else "x"
            order_a = sorted(names, key=lambda n: (pins_a[n][along], n))
            order_b = sorted(names, key=lambda n: (pins_b[n][along], n))
            expect(order_a == order_b, f"{len(names)} {edge} pins keep their order",
                   [f"position {i}: {a} in A, {b} in B" for i, (a, b) in enumerate(zip(order_a, order_b)) if a != b])
        relayered = [f"{name}: {pins_a[name]['layer']} in A, {pins_b[name]['layer']} in B"
                     for name in common if pins_a[name]["layer"] != pins_b[name]["layer"]]
        expect(not relayered, "every pin keeps its layer", relayered)
        orders = (("A", die_a, pins_a, arguments.pin_order), ("B", die_b, pins_b, arguments.order_only))
        check_pin_orders(expect, orders)
        print(f"pin comparison: {failures} failed")
        sys.exit(1 if failures else 0)

    # West, east and south pins keep place, layer and shape, and north pins
    # too where both have the same outline
    kept = ("west", "east", "south", "north") if arguments.same_outline else ("west", "east", "south")
    if arguments.same_outline:
        expect(die_a == die_b, f"both have the die {die_a[2] - die_a[0]:.3f} x {die_a[3] - die_a[1]:.3f} um",
               [f"{die_a} in A, {die_b} in B"] if die_a != die_b else [])
    for edge in kept:
        changed = []
        for name in common:
            if edges[name] != edge:
                continue
            a, b = pins_a[name], pins_b[name]
            if (a["x"], a["y"]) != (b["x"], b["y"]):
                changed.append(f"{name}: ({a['x']:.3f}, {a['y']:.3f}) in A, ({b['x']:.3f}, {b['y']:.3f}) in B")
            elif a["layer"] != b["layer"] or a["shape"] != b["shape"] or a["orient"] != b["orient"]:
                changed.append(f"{name}: {a['layer']} {a['shape']} in A, {b['layer']} {b['shape']} in B")
        expect(not changed, f"{counts[edge]} {edge} pins keep their place, layer and shape", changed)

    # North pins keep their order and x positions on the lower edge
    north = [name for name in common if edges[name] == "north"]
    order_a = [name for name in sorted(north, key=lambda n: (pins_a[n]["x"], n))]
    order_b = [name for name in sorted(north, key=lambda n: (pins_b[n]["x"], n))]
    expect(order_a == order_b, f"{len(north)} north pins keep their order",
           [f"position {i}: {a} in A, {b} in B" for i, (a, b) in enumerate(zip(order_a, order_b)) if a != b])
    shifted = [f"{name}: x {pins_a[name]['x']:.3f} in A, {pins_b[name]['x']:.3f} in B"
               for name in north if pins_a[name]["x"] != pins_b[name]["x"]]
    expect(not shifted, "north pins keep their x positions", shifted)
    off_edge = [f"{name}: y {pins_b[name]['y']:.3f}, die top {die_b[3]:.3f}"
                for name in north if abs(pins_b[name]["y"] - die_b[3]) > EDGE_TOLERANCE]
    expect(not off_edge, f"north pins lie on revision B's north edge at {die_b[3]:.3f} um", off_edge)
    relayered = [f"{name}: {pins_a[name]['layer']} in A, {pins_b[name]['layer']} in B"
                 for name in north if pins_a[name]["layer"] != pins_b[name]["layer"]]
    expect(not relayered, "north pins keep their layers", relayered)

    # Both revisions against the pin order
    check_pin_orders(expect, (("A", die_a, pins_a, arguments.pin_order), ("B", die_b, pins_b, arguments.pin_order)))
    print(f"pin comparison: {failures} failed")
    sys.exit(1 if failures else 0)


def check_pin_orders(expect, layouts):
    """Each layout's pins against its pin order."""
    for label, die, pins, order_file in layouts:
        order = read_pin_order(order_file)
        differ = []
        for name in sorted(set(order) | set(pins)):
            if name not in pins or name not in order:
                differ.append(f"{name}: {'missing in the DEF' if name in order else 'not in the pin order'}")
                continue
            want_x, want_y = expected_place(order[name], die)
            pin = pins[name]
            if pin["layer"] != order[name][1] or abs(pin["x"] - want_x) > 0.05 or abs(pin["y"] - want_y) > 0.05:
                differ.append(f"{name}: {pin['layer']} ({pin['x']:.3f}, {pin['y']:.3f}), the pin order says "
                              f"{order[name][1]} ({want_x:.3f}, {want_y:.3f})")
        expect(not differ, f"{label}'s {len(pins)} pins stand where {order_file} puts them", differ)


if __name__ == "__main__":
    main()
