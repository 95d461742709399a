#!/usr/bin/env python3
"""Nancy-DAM routing of a metal-only change with every other wire held"""
import argparse
import json
import os
import re
import sys


class RouteError(Exception):
    pass


# Output pins of the cells, as (master, pin)
outputs = set()


# Technology and cells

def read_lefs(paths):
    """Routing layer widths, vias with their shapes, and cell pins."""
    widths, vias, macros = {}, {}, {}
    outputs.clear()
    for path in paths:
        lines = open(path).read().split("\n")
        index = 0
        while index < len(lines):
            fields = lines[index].split()
            if fields[:1] == ["LAYER"] and len(fields) == 2:
                name = fields[1]
                index += 1
                routing = False
                while not lines[index].split()[:2] == ["END", name]:
                    words = lines[index].split()
                    if words[:2] == ["TYPE", "ROUTING"]:
                        routing = True
                    if words[:1] == ["WIDTH"] and routing and name not in widths:
                        widths[name] = round(float(words[1]) * 1000)
                    index += 1
            elif fields[:1] == ["VIA"] and len(fields) >= 2 and not fields[-1] == ";":
                name = fields[1]
                shapes = []
                layer = None
                index += 1
                while not lines[index].split()[:2] == ["END", name]:
                    words = lines[index].replace(";", " ").split()
                    if words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"]:
                        box = [round(float(value) * 1000) for value in words[1:5]]
                        shapes.append((layer, box))
                    index += 1
                vias[name] = shapes
            elif fields[:1] == ["MACRO"] and len(fields) == 2:
                name = fields[1]
                size = (0, 0)
                pins = {}
                pin = None
                layer = None
                index += 1
                while not lines[index].split()[:2] == ["END", name]:
                    words = lines[index].replace(";", " ").split()
                    if words[:1] == ["SIZE"]:
                        size = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
                    elif words[:1] == ["PIN"]:
                        pin = words[1]
                        pins[pin] = []
                    elif words[:2] == ["DIRECTION", "OUTPUT"] and pin:
                        outputs.add((name, pin))
                    elif words[:1] == ["OBS"]:
                        pin = None
                    elif words[:1] == ["LAYER"]:
                        layer = words[1]
                    elif words[:1] == ["RECT"] and pin:
                        pins[pin].append((layer, [round(float(value) * 1000) for value in words[1:5]]))
                    index += 1
                macros[name] = (size, pins)
            index += 1
    return widths, vias, macros


def read_def_vias(text, vias):
    """Vias of the DEF: fixed shapes, or generated from a rule."""
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", text, re.M | re.S)
    if not section:
        return
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        name = entry.split()[0]
        shapes = [(layer, [int(a), int(b), int(c), int(d)]) for layer, a, b, c, d in
                  re.findall(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)]
        rule = re.search(r"\+ CUTSIZE (\d+) (\d+) .*?\+ LAYERS (\S+) (\S+) (\S+) .*?\+ CUTSPACING (\d+) (\d+) "
                         r".*?\+ ENCLOSURE (\d+) (\d+) (\d+) (\d+)", entry, re.S)
        if rule:
            cut_x, cut_y, bottom, cut, top, space_x, space_y, bx, by, tx, ty = rule.groups()
            rows, columns = 1, 1
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", entry)
            if rowcol:
                rows, columns = int(rowcol.group(1)), int(rowcol.group(2))
            width = columns * int(cut_x) + (columns - 1) * int(space_x)
            height = rows * int(cut_y) + (rows - 1) * int(space_y)
            half_x, half_y = width // 2, height // 2
            shapes = [(bottom, [-half_x - int(bx), -half_y - int(by), half_x + int(bx), half_y + int(by)]),
                      (cut, [-half_x, -half_y, half_x, half_y]),
                      (top, [-half_x - int(tx), -half_y - int(ty), half_x + int(tx), half_y + int(ty)])]
        if not shapes:
            raise RouteError(f"via {name} has no shapes")
        vias[name] = shapes


def via_layers(vias, name, metals):
    layers = [layer for layer, box in vias[name] if layer in metals]
    ordered = sorted(set(layers), key=lambda layer: int(layer[1:]))
    if len(ordered) != 2:
        raise RouteError(f"via {name} does not join two metals")
    return ordered


def transform(box, orient, size, x, y):
    """A cell's shape placed with its orientation."""
    width, height = size
    x1, y1, x2, y2 = box
    if orient == "N":
        result = (x1, y1, x2, y2)
    elif orient == "S":
        result = (width - x2, height - y2, width - x1, height - y1)
    elif orient == "FN":
        result = (width - x2, y1, width - x1, y2)
    elif orient == "FS":
        result = (x1, height - y2, x2, height - y1)
    else:
        raise RouteError(f"orientation {orient} is not handled")
    return [result[0] + x, result[1] + y, result[2] + x, result[3] + y]


# The DEF's cells, ports and nets

class Design:
    def __init__(self, text):
        self.text = text
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for name, master, x, y, orient in re.findall(
                r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", section):
            self.components[name] = (master, int(x), int(y), orient)
        self.ports = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
        for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
            name = entry.split()[0]
            layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
            if layer and place:
                x, y = int(place.group(1)), int(place.group(2))
                if place.group(3) != "N":
                    raise RouteError(f"port {name} has orientation {place.group(3)}")
                box = [int(value) for value in layer.groups()[1:]]
                self.ports[name] = (layer.group(1), [box[0] + x, box[1] + y, box[2] + x, box[3] + y])
        match = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
        self.nets_start, self.nets_end = match.start(1), match.end(1)
        self.nets = {}
        self.order = []
        for entry in re.split(r"(?m)^(?=    - )", match.group(1)):
            if not entry.strip():
                continue
            name = entry.split()[1]
            self.nets[name] = entry
            self.order.append(name)

    def connections(self, name):
        head = self.nets[name].split("+", 1)[0]
        return re.findall(r"\( (\S+) (\S+) \)", head)

    def routing(self, name):
        """The head of the entry and its routing statements."""
        entry = self.nets[name].rstrip()
        if entry.endswith(";"):
            entry = entry[:-1].rstrip()
        if "+ ROUTED" not in entry:
            return entry, []
        head, body = entry.split("+ ROUTED", 1)
        statements = [statement.strip() for statement in re.split(r"\n\s*NEW ", body)]
        return head.rstrip(), statements


def parse_statement(statement):
    """Layer, taper flag, points and the via or patch after the last point."""
    words = statement.split()
    layer = words[0]
    taper = "TAPER" in words
    points = [(a, b) for a, b in re.findall(r"\( (-?\d+|\*) (-?\d+|\*) \)", statement.split("RECT")[0])]
    via = None
    patch = None
    if "RECT" in words:
        patch = [int(value) for value in re.findall(r"-?\d+", statement.split("RECT", 1)[1])]
    else:
        tail = statement.rsplit(")", 1)[1].split()
        if tail:
            via = tail[0]
    resolved = []
    for x, y in points:
        x = int(x) if x != "*" else resolved[-1][0]
        y = int(y) if y != "*" else resolved[-1][1]
        resolved.append((x, y))
    if len(resolved) > 2 or (len(resolved) == 2 and (via or patch)):
        raise RouteError(f"unexpected routing statement: {statement}")
    return layer, taper, resolved, via, patch


class Net:
    """One net's routing as a graph of points on layers."""

    def __init__(self, design, name, widths, vias, macros):
        self.name = name
        self.head, self.statements = design.routing(name)
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", self.head)
        self.elements = []
        for statement in self.statements:
            layer, taper, points, via, patch = parse_statement(statement)
            self.elements.append((statement, layer, taper, points, via, patch))
        self.widths = widths
        self.vias = vias
        self.held_from = 5
        self.metals = set(widths)
        self.terminals = []
        for instance, pin in design.connections(name):
            if instance == "PIN":
                if pin in design.ports:
                    self.terminals.append(design.ports[pin])
                continue
            master, x, y, orient = design.components[instance]
            size, pins = macros[master]
            if pin not in pins:
                raise RouteError(f"{master} has no pin {pin}")
            for layer, box in pins[pin]:
                self.terminals.append((layer, transform(box, orient, size, x, y)))

    def shapes(self):
        """Every shape of the routing, as (layer, box)."""
        result = []
        for statement, layer, taper, points, via, patch in self.elements:
            width = self.widths[layer]
            if len(points) == 2:
                (x1, y1), (x2, y2) = points
                half = width // 2
                result.append((layer, [min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half,
                                       max(y1, y2) + half]))
            elif via:
                x, y = points[0]
                for via_layer, box in self.vias[via]:
                    result.append((via_layer, [box[0] + x, box[1] + y, box[2] + x, box[3] + y]))
            elif patch:
                x, y = points[0]
                result.append((layer, [x + patch[0], y + patch[1], x + patch[2], y + patch[3]]))
        return result

    def prune(self):
        """Drop the wires that lead to no remaining pin. The routing becomes
        a graph of points: segments join points on a layer, vias join a point
        on two layers, and a point inside a pin is a terminal. Points of one
        edge are removed while they end a branch and are no terminal."""
        points = set()
        segments = []
        for index, (statement, layer, taper, ends, via, patch) in enumerate(self.elements):
            if len(ends) == 2:
                segments.append((index, layer, ends[0], ends[1]))
                points.add((layer, ends[0]))
                points.add((layer, ends[1]))
            elif via:
                bottom, top = via_layers(self.vias, via, self.metals)
                points.add((bottom, ends[0]))
                points.add((top, ends[0]))
            else:
                points.add((layer, ends[0]))
        # Split segments at points on them
        edges = []
        for index, layer, start, end in segments:
            inner = sorted({point for point_layer, point in points if point_layer == layer
                            and point not in (start, end) and on_segment(point, start, end)},
                           key=lambda point: abs(point[0] - start[0]) + abs(point[1] - start[1]))
            chain = [start] + inner + [end]
            for first, second in zip(chain, chain[1:]):
                edges.append((index, (layer, first), (layer, second)))
        for index, (statement, layer, taper, ends, via, patch) in enumerate(self.elements):
            if via:
                bottom, top = via_layers(self.vias, via, self.metals)
                edges.append((index, (bottom, ends[0]), (top, ends[0])))
        terminal = {point for point in points if any(
            layer == point[0] and box[0] <= point[1][0] <= box[2] and box[1] <= point[1][1] <= box[3]
            for layer, box in self.terminals)}
        # Hold the wires from M5 up, whose masks the change keeps, and the
        # wire that a held via lands on
        held = set()
        for edge, (index, first, second) in enumerate(edges):
            if int(first[0][1:]) >= self.held_from or int(second[0][1:]) >= self.held_from:
                held.add(edge)
        landings = {point for edge in held for point in edges[edge][1:] if int(point[0][1:]) < self.held_from}
        for edge, (index, first, second) in enumerate(edges):
            if first[0] == second[0] and (first in landings or second in landings):
                held.add(edge)
        alive = set(range(len(edges)))
        changed = True
        while changed:
            changed = False
            degree = {}
            for edge in alive:
                for point in edges[edge][1:]:
                    degree[point] = degree.get(point, 0) + 1
            for edge in sorted(alive):
                for point in edges[edge][1:]:
                    if degree[point] == 1 and point not in terminal and edge not in held:
                        alive.discard(edge)
                        changed = True
                        break
                if changed:
                    break
        # Keep the statements whose edges all live, and shorten the rest
        living_points = {point for edge in alive for point in edges[edge][1:]}
        kept = []
        removed = 0
        for index, (statement, layer, taper, ends, via, patch) in enumerate(self.elements):
            own = [edge for edge in range(len(edges)) if edges[edge][0] == index]
            if patch is not None:
                if (layer, ends[0]) in living_points:
                    kept.append(statement)
                else:
                    removed += 1
                continue
            if all(edge in alive for edge in own):
                kept.append(statement)
                continue
            removed += 1
            if via:
                continue
            for edge in own:
                if edge in alive:
                    (_, first), (_, second) = edges[edge][1:]
                    kept.append(f"{layer}{' TAPER' if taper else ''} ( {first[0]} {first[1]} ) "
                                f"( {second[0]} {second[1]} )")
        self.statements = kept
        self.elements = [(statement,) + parse_statement(statement) for statement in kept]
        return removed


def on_segment(point, start, end):
    x, y = point
    if start[0] == end[0] == x:
        return min(start[1], end[1]) < y < max(start[1], end[1])
    if start[1] == end[1] == y:
        return min(start[0], end[0]) < x < max(start[0], end[0])
    return False


def entry_text(head, statements):
    if not statements:
        return f"{head} ;\n"
    return f"{head}\n      + ROUTED " + "\n      NEW ".join(statements) + " ;\n"


# The two steps

def changed_nets(before, after):
    """Nets whose pins changed between the base and the changed DEF."""
    lost, gained, new = {}, {}, []
    for name in after.order:
        pins = set(after.connections(name))
        if name not in before.nets:
            new.append(name)
            continue
        old_pins = set(before.connections(name))
        if old_pins - pins:
            lost[name] = sorted(old_pins - pins)
        if pins - old_pins:
            gained[name] = sorted(pins - old_pins)
    return lost, gained, new


def centre(design, macros, instance, pin):
    master, x, y, orient = design.components[instance]
    size, pins = macros[master]
    layer, box = pins[pin][0]
    box = transform(box, orient, size, x, y)
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def scratch(arguments):
    widths, vias, macros = read_lefs(arguments.lef)
    before = Design(open(arguments.base).read())
    after_text = open(arguments.connected).read()
    after = Design(after_text)
    read_def_vias(after_text, vias)
    lost, gained, new = changed_nets(before, after)
    skips = {}
    if arguments.skip and os.path.exists(arguments.skip):
        for line in open(arguments.skip):
            if line.strip():
                skips[line.split()[0]] = skips.get(line.split()[0], 0) + 1
    print(f"route: {len(lost)} nets lose pins, {len(gained)} gain pins, {len(new)} are new")

    # Prune the wires to pins that left a net
    pruned = {}
    for name in sorted(lost):
        net = Net(after, name, widths, vias, macros)
        removed = net.prune()
        pruned[name] = net.statements
        print(f"route: {name} leaves {', '.join('/'.join(pin) for pin in lost[name])}: "
              f"{removed} of {len(net.statements) + removed} routing statements go")

    # Route each new net whole, and each gaining net from its new pins to
    # the nearest of its old pins
    routed = {}
    for name in new:
        routed[name] = after.connections(name)
    for name in sorted(gained):
        if name in new:
            continue
        old_pins = [pin for pin in after.connections(name) if pin not in gained[name] and pin[0] != "PIN"]
        for pin in gained[name]:
            if pin[0] == "PIN":
                raise RouteError(f"{name} gains a port")
        x, y = centre(after, macros, *gained[name][0])
        # Join at the driver first, whose wide output pin the router reaches
        # best, then at the nearest loads
        ordered = sorted(old_pins, key=lambda pin: ((after.components[pin[0]][0], pin[1]) not in outputs,
                                                    abs(centre(after, macros, *pin)[0] - x)
                                                    + abs(centre(after, macros, *pin)[1] - y), pin))
        anchor = ordered[min(skips.get(name, 0), len(ordered) - 1)]
        routed[name] = gained[name] + [anchor]
        print(f"route: {name} gains {', '.join('/'.join(pin) for pin in gained[name])}, "
              f"joined at {'/'.join(anchor)}")

    # Hold every other wire as a blockage
    blockages = {}
    held = 0
    for name in after.order:
        if name in new:
            continue
        net = Net(after, name, widths, vias, macros)
        if name in pruned:
            net.statements = pruned[name]
            net.elements = [(statement,) + parse_statement(statement) for statement in pruned[name]]
        for layer, box in net.shapes():
            blockages.setdefault(layer, []).append(box)
            held += 1
    print(f"route: {held} shapes held as blockages")

    # Write the scratch DEF: the nets to route, and every other net unrouted
    entries = []
    for name in after.order:
        if name in routed:
            pins = " ".join(f"( {instance} {pin} )" for instance, pin in routed[name])
            entries.append(f"    - {name} {pins} + USE SIGNAL ;\n")
        else:
            head, statements = after.routing(name)
            entries.append(f"{head} ;\n")
    text = after_text[:after.nets_start] + "".join(entries) + after_text[after.nets_end:]
    lines = []
    for layer in sorted(blockages):
        boxes = blockages[layer]
        for start in range(0, len(boxes), 500):
            rects = " ".join(f"RECT ( {b[0]} {b[1]} ) ( {b[2]} {b[3]} )" for b in boxes[start:start + 500])
            lines.append(f"    - LAYER {layer} {rects} ;\n")
    text = text.replace("\nEND DESIGN", f"\nBLOCKAGES {len(lines)} ;\n{''.join(lines)}END BLOCKAGES\n\nEND DESIGN")
    with open(arguments.scratch, "w") as handle:
        handle.write(text)
    with open(arguments.plan, "w") as handle:
        json.dump({"pruned": pruned, "routed": sorted(routed), "new": new, "gained": sorted(gained)}, handle)
    print(f"route: wrote {arguments.scratch} with {len(routed)} nets to route")


def splice(arguments):
    plan = json.load(open(arguments.plan))
    after_text = open(arguments.connected).read()
    after = Design(after_text)
    routed = Design(open(arguments.routed).read())
    entries = []
    for name in after.order:
        head, statements = after.routing(name)
        if name in plan["pruned"]:
            statements = plan["pruned"][name]
        if name in plan["routed"]:
            branch_head, branch = routed.routing(name)
            if not branch:
                raise RouteError(f"the router left {name} unrouted")
            statements = (statements if name not in plan["new"] else []) + branch
        entries.append(entry_text(head, statements))
    text = after_text[:after.nets_start] + "".join(entries) + after_text[after.nets_end:]
    with open(arguments.output, "w") as handle:
        handle.write(text)
    print(f"route: wrote {arguments.output}: {len(plan['pruned'])} nets pruned, {len(plan['routed'])} routed")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    steps = parser.add_subparsers(dest="step", required=True)
    first = steps.add_parser("scratch", help="prune, and write the DEF to route with every other wire held")
    first.add_argument("--lef", nargs="+", required=True)
    first.add_argument("--base", required=True, help="the routed base")
    first.add_argument("--connected", required=True, help="the base with the spares wired, before routing")
    first.add_argument("--scratch", required=True)
    first.add_argument("--plan", required=True)
    first.add_argument("--skip", help="nets whose nearest old pin failed as the joint, a line for each failure")
    second = steps.add_parser("splice", help="put the new routes into the changed DEF")
    second.add_argument("--connected", required=True)
    second.add_argument("--routed", required=True, help="the scratch DEF after routing")
    second.add_argument("--plan", required=True)
    second.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        scratch(arguments) if arguments.step == "scratch" else splice(arguments)
    except (RouteError, OSError, KeyError) as error:
        print(f"route: FAIL: {error!r}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
