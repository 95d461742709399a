#!/usr/bin/env python3
"""Nancy-DAM view check"""
import argparse
import math
import re
import sys

DETAIL_LINES = 8
SUPPLY_USES = {"POWER", "GROUND"}
SRAM_NOTE = re.compile(r"SRAM.*typical-only.*estimate", re.S)


class ParseError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise ParseError(f"{path}: {error.strerror}")


# DEF orientations as maps of a point relative to the pin's place
ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (-y, -x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
}


def read_def(path):
    """Units, die box, pins and the layers that carry wires."""
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise ParseError(f"{path}: no UNITS line")
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not die:
        raise ParseError(f"{path}: no DIEAREA line")
    points = [tuple(map(int, pair)) for pair in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    xs, ys = sorted({x for x, _ in points}), sorted({y for _, y in points})
    if len(xs) != 2 or len(ys) != 2:
        raise ParseError(f"{path}: die area is not a rectangle: {die.group(0)}")
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ParseError(f"{path}: no PINS section")
    first_line = text.count("\n", 0, section.start(2)) + 1
    pins = read_def_pins(path, section.group(2), first_line)
    if len(pins) != int(section.group(1)):
        raise ParseError(f"{path}: PINS {section.group(1)} announced, {len(pins)} read")
    return {
        "units": int(units.group(1)),
        "die": (xs[0], ys[0], xs[1], ys[1]),
        "pins": pins,
        "wired_layers": wired_layers(text),
    }


def read_def_pins(path, section, first_line):
    pins = {}
    statement, start = [], first_line
    for number, line in enumerate(section.split("\n"), first_line):
        if not statement:
            start = number
        statement += line.split()
        if statement and statement[-1] == ";":
            name, pin = parse_def_pin(path, start, statement[:-1])
            pins[name] = pin
            statement = []
    if statement:
        raise ParseError(f"{path}:{start}: pin without a closing ';'")
    return pins


def parse_def_pin(path, line, tokens):
    where = f"{path}:{line}"
    if len(tokens) < 2 or tokens[0] != "-":
        raise ParseError(f"{where}: cannot parse pin: {' '.join(tokens[:6])}")
    name = unescape(tokens[1])
    pin = {"direction": "INOUT", "use": "SIGNAL", "shapes": set()}
    ports, port = [], None
    index = 2

    def take(count):
        nonlocal index
        if index + count > len(tokens):
            raise ParseError(f"{where}: pin {name} ends early")
        values = tokens[index:index + count]
        index += count
        return values

    def point():
        opening, x, y, closing = take(4)
        if opening != "(" or closing != ")":
            raise ParseError(f"{where}: pin {name}: bad point")
        return int(x), int(y)

    while index < len(tokens):
        plus, keyword = take(2)
        if plus != "+":
            raise ParseError(f"{where}: pin {name}: expected '+', found {plus}")
        if keyword == "PORT" or port is None:
            port = {"shapes": [], "place": None}
            ports.append(port)
            if keyword == "PORT":
                continue
        if keyword in ("NET", "DIRECTION", "USE"):
            value = take(1)[0]
            if keyword != "NET":
                pin[keyword.lower()] = value
        elif keyword == "SPECIAL":
            pass
        elif keyword == "LAYER":
            layer = take(1)[0]
            while index < len(tokens) and tokens[index] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                take(2)
            port["shapes"].append((layer, point(), point()))
        elif keyword in ("PLACED", "FIXED", "COVER"):
            x, y = point()
            orient = take(1)[0]
            if orient not in ORIENTATIONS:
                raise ParseError(f"{where}: pin {name}: unknown orientation {orient}")
            port["place"] = (x, y, orient)
        else:
            raise ParseError(f"{where}: pin {name}: cannot read '+ {keyword}'")
    for port in ports:
        if port["shapes"] and port["place"] is None:
            raise ParseError(f"{where}: pin {name} has shapes but no place")
        for layer, low, high in port["shapes"]:
            x, y, orient = port["place"]
            corners = [ORIENTATIONS[orient](*corner) for corner in (low, high)]
            pin["shapes"].add((layer,
                               x + min(c[0] for c in corners), y + min(c[1] for c in corners),
                               x + max(c[0] for c in corners), y + max(c[1] for c in corners)))
    return name, pin


def wired_layers(text):
    """Layers of the routed and special wires."""
    layers = set()
    for section in ("SPECIALNETS", "NETS"):
        match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S)
        if match:
            layers |= set(re.findall(r"(?:\+ (?:ROUTED|FIXED|COVER|SHIELD \S+)|\bNEW) (\S+)", match.group(1)))
    return layers


def read_lef(path, design):
    """Units, outline, pins and obstructions of the design's macro, in LEF microns."""
    tokens = []
    for number, line in enumerate(read_text(path).split("\n"), 1):
        for word in line.split("#", 1)[0].split():
            tokens.append((word, number))
    position = 0

    def peek():
        return tokens[position][0] if position < len(tokens) else None

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path}: ends early")
        position += 1
        return tokens[position - 1]

    def statement():
        words = []
        while True:
            word, _ = take()
            if word == ";":
                return words
            words.append(word)

    def fail(line, message):
        raise ParseError(f"{path}:{line}: {message}")

    def number(word, line):
        try:
            return float(word)
        except ValueError:
            fail(line, f"expected a number, found {word}")

    def geometry(end_words):
        shapes, layer = [], None
        while peek() not in end_words:
            word, line = take()
            if word == "LAYER":
                layer = statement()[0]
            elif word == "RECT":
                values = statement()
                if values and values[0] == "MASK":
                    values = values[2:]
                if layer is None or len(values) != 4:
                    fail(line, "cannot read RECT")
                shapes.append((layer, *[number(v, line) for v in values]))
            elif word in ("WIDTH", "CLASS"):
                statement()
            else:
                fail(line, f"cannot read '{word}' in a geometry")
        return shapes

    units = None
    macro = None
    while position < len(tokens):
        word, line = take()
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
            statement()
        elif word == "UNITS":
            while peek() != "END":
                unit_words = statement()
                if unit_words[:2] == ["DATABASE", "MICRONS"]:
                    units = int(unit_words[2])
            take()
            take()
        elif word == "MACRO":
            name = take()[0]
            current = {"name": name, "origin": (0.0, 0.0), "size": None, "pins": {}, "obstructions": []}
            while peek() != "END":
                word, line = take()
                if word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE"):
                    statement()
                elif word == "ORIGIN":
                    values = statement()
                    current["origin"] = (number(values[0], line), number(values[1], line))
                elif word == "SIZE":
                    values = statement()
                    if len(values) != 3 or values[1] != "BY":
                        fail(line, "cannot read SIZE")
                    current["size"] = (number(values[0], line), number(values[2], line))
                elif word == "PIN":
                    pin_name = take()[0]
                    pin = {"direction": "INOUT", "use": "SIGNAL", "shapes": []}
                    while peek() != "END":
                        word, line = take()
                        if word in ("DIRECTION", "USE"):
                            pin[word.lower()] = statement()[0]
                        elif word == "SHAPE" or word.startswith("ANTENNA"):
                            statement()
                        elif word == "PORT":
                            pin["shapes"] += geometry(("END",))
                            take()
                        else:
                            fail(line, f"pin {pin_name}: cannot read '{word}'")
                    take()
                    if take()[0] != pin_name:
                        fail(line, f"pin {pin_name} ends with another name")
                    current["pins"][pin_name] = pin
                elif word == "OBS":
                    current["obstructions"] += geometry(("END",))
                    take()
                else:
                    fail(line, f"macro {name}: cannot read '{word}'")
            take()
            if take()[0] != name:
                fail(line, f"macro {name} ends with another name")
            if name == design:
                macro = current
        elif word == "END" and peek() == "LIBRARY":
            take()
        else:
            fail(line, f"cannot read '{word}'")
    if units is None:
        raise ParseError(f"{path}: no DATABASE MICRONS")
    if macro is None:
        raise ParseError(f"{path}: no macro {design}")
    if macro["size"] is None:
        raise ParseError(f"{path}: macro {design} has no SIZE")
    return macro


LIBERTY_TOKEN = re.compile(r'\s+|/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


class Group:
    def __init__(self, kind, arguments, line):
        self.kind, self.arguments, self.line = kind, arguments, line
        self.attributes, self.groups = {}, []

    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    """The library group, with the text of its comments."""
    text = read_text(path)
    tokens, comments, line, end = [], [], 1, 0
    for match in LIBERTY_TOKEN.finditer(text):
        if match.start() != end:
            raise ParseError(f"{path}:{line}: cannot read '{text[end:match.start()][:40]}'")
        end = match.end()
        word = match.group(0)
        if word.startswith("/*"):
            comments.append(word)
        elif word.startswith('"'):
            tokens.append((word[1:-1], line))
        elif not word.isspace() and word != "\\\n":
            tokens.append((word, line))
        line += word.count("\n")
    if end != len(text):
        raise ParseError(f"{path}:{line}: cannot read '{text[end:][:40]}'")

    position = 0

    def take():
        nonlocal position
        if position >= len(tokens):
            raise ParseError(f"{path}: ends inside a group")
        position += 1
        return tokens[position - 1]

    def arguments():
        values = []
        while True:
            word, _ = take()
            if word == ")":
                return values
            if word != ",":
                values.append(word)

    def group_body(group):
        while True:
            word, line = take()
            if word == "}":
                return group
            following, _ = take()
            if following == ":":
                value, _ = take()
                end, _ = take()
                if end != ";":
                    raise ParseError(f"{path}:{line}: attribute {word} does not end with ';'")
                group.attributes[word] = value
            elif following == "(":
                values = arguments()
                end, _ = take()
                if end == "{":
                    group.groups.append(group_body(Group(word, values, line)))
                elif end != ";":
                    raise ParseError(f"{path}:{line}: cannot read {word}(...) {end}")
            else:
                raise ParseError(f"{path}:{line}: cannot read '{word} {following}'")

    word, line = take()
    if word != "library" or take()[0] != "(":
        raise ParseError(f"{path}:{line}: does not begin with a library group")
    values = arguments()
    if take()[0] != "{":
        raise ParseError(f"{path}:{line}: library group does not open")
    library = group_body(Group("library", values, line))
    if position != len(tokens):
        raise ParseError(f"{path}:{tokens[position][1]}: text after the library group")
    return library, comments


def liberty_ports(path, library, design):
    """{name: (direction, width, from, to)} of the design's cell; width is None for a pin."""
    cells = [cell for cell in library.children("cell") if cell.name() == design]
    if len(cells) != 1:
        raise ParseError(f"{path}: {len(cells)} cells named {design}")
    types = {group.name(): group.attributes for group in library.children("type")}
    ports = {}
    for pin in cells[0].children("pin"):
        ports[pin.name()] = (pin.attributes.get("direction"), None, None, None)
    for bus in cells[0].children("bus"):
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise ParseError(f"{path}:{bus.line}: bus {bus.name()} has no known bus_type")
        width, low, high = (int(bus_type[key]) for key in ("bit_width", "bit_from", "bit_to"))
        members = {member.name() for member in bus.children("pin")}
        expected = {f"{bus.name()}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)}
        if members != expected or width != len(expected):
            ports[bus.name()] = (bus.attributes.get("direction"), f"{len(members)} member pins", low, high)
        else:
            ports[bus.name()] = (bus.attributes.get("direction"), width, low, high)
    supplies = {pin.name(): pin.attributes.get("pg_type") for pin in cells[0].children("pg_pin")}
    return ports, supplies


def read_capacitance(path, group, name, inherited=None):
    """The group's own capacitance, or the inherited one where it has none."""
    text = group.attributes.get("capacitance")
    if text is None:
        return inherited
    try:
        value = float(text)
    except ValueError:
        raise ParseError(f"{path}:{group.line}: {name}: cannot read capacitance '{text}'")
    if not math.isfinite(value):
        raise ParseError(f"{path}:{group.line}: {name}: cannot read capacitance '{text}'")
    return value


def input_loads(path, library, design):
    """Capacitance of every input pin and input bus bit, and the capacitance of each input bus."""
    cell = [cell for cell in library.children("cell") if cell.name() == design][0]
    types = {group.name(): group.attributes for group in library.children("type")}
    loads, buses = {}, {}
    for pin in cell.children("pin"):
        if pin.attributes.get("direction") == "input":
            loads[pin.name()] = read_capacitance(path, pin, pin.name())
    for bus in cell.children("bus"):
        bus_type = types.get(bus.attributes.get("bus_type"))
        if bus_type is None:
            raise ParseError(f"{path}:{bus.line}: bus {bus.name()} has no known bus_type")
        low, high = sorted(int(bus_type[key]) for key in ("bit_from", "bit_to"))
        direction = bus.attributes.get("direction")
        bus_load = read_capacitance(path, bus, bus.name())
        if direction == "input":
            buses[bus.name()] = bus_load
        members = {member.name(): member for member in bus.children("pin")}

        # A bit without a pin group of its own takes the bus's attributes
        for bit in range(low, high + 1):
            name = f"{bus.name()}[{bit}]"
            member = members.get(name)
            if member is None:
                if direction == "input":
                    loads[name] = bus_load
            elif member.attributes.get("direction", direction) == "input":
                loads[name] = read_capacitance(path, member, name, bus_load)
    return loads, buses


def netlist_ports(path, design):
    """{name: (direction, width, msb, lsb)} from the module's header and declarations."""
    text = read_text(path)
    module = re.search(rf"^\s*module\s+{re.escape(design)}\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        raise ParseError(f"{path}: no module {design}")
    header = [unescape(name.strip()) for name in module.group(1).split(",") if name.strip()]
    if any(re.match(r"(input|output|inout)\b", name) for name in header):
        raise ParseError(f"{path}: module {design} has its directions in the header, which is not read")
    body_end = text.find("endmodule", module.end())
    if body_end < 0:
        raise ParseError(f"{path}: module {design} has no endmodule")
    ports = {}
    line = text.count("\n", 0, module.end()) + 1
    for statement in text[module.end():body_end].split(";"):
        start_line = line + statement[:len(statement) - len(statement.lstrip())].count("\n")
        line += statement.count("\n")
        words = statement.strip()
        if not re.match(r"(input|output|inout)\b", words):
            continue
        declaration = re.fullmatch(r"(input|output|inout)\s+(?:wire\s+)?(?:\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?(.+)",
                                   words, re.S)
        if not declaration:
            raise ParseError(f"{path}:{start_line}: cannot read '{words[:60]}'")
        direction, msb, lsb, names = declaration.groups()
        for name in names.split(","):
            name = unescape(name.strip())
            if not re.fullmatch(r"\S+", name):
                raise ParseError(f"{path}:{start_line}: cannot read port name '{name}'")
            width = abs(int(msb) - int(lsb)) + 1 if msb is not None else None
            ports[name] = (direction, width, int(msb) if msb is not None else None,
                           int(lsb) if lsb is not None else None)
    if set(header) != set(ports):
        missing = sorted(set(header) - set(ports)) + sorted(set(ports) - set(header))
        raise ParseError(f"{path}: header and declarations differ on {', '.join(missing[:5])}")
    return ports


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, what, details=()):
        print(("pass  " if condition else "FAIL  ") + what)
        details = list(details)
        for line in details[:DETAIL_LINES]:
            print("      " + line)
        if len(details) > DETAIL_LINES:
            print(f"      and {len(details) - DETAIL_LINES} more")
        if not condition:
            self.failures += 1


def microns(value, units):
    return f"{value / units:.3f}"


def shape_text(shape, units):
    x1, y1, x2, y2 = (microns(value, units) for value in shape[1:])
    return f"{shape[0]} ({x1} {y1})-({x2} {y2})"


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_physical(check, lef, design_def):
    units = design_def["units"]
    lx, ly, ux, uy = design_def["die"]

    def to_units(value):
        return int(round(value * units))

    # Outline
    width, height = (to_units(value) for value in lef["size"])
    check.expect((width, height) == (ux - lx, uy - ly),
                 f"LEF outline {microns(width, units)} x {microns(height, units)} um is the DEF die area "
                 f"{microns(ux - lx, units)} x {microns(uy - ly, units)} um")

    # Place every LEF shape in the DEF's frame
    ox, oy = (to_units(value) for value in lef["origin"])

    def placed(shape):
        layer, x1, y1, x2, y2 = shape
        return (layer, to_units(x1) + ox + lx, to_units(y1) + oy + ly, to_units(x2) + ox + lx, to_units(y2) + oy + ly)

    lef_pins = lef["pins"]
    def_pins = design_def["pins"]

    # Pin names
    missing = sorted(set(def_pins) - set(lef_pins))
    extra = sorted(set(lef_pins) - set(def_pins))
    check.expect(not missing and not extra, f"LEF has the DEF's {len(def_pins)} pins by name",
                 [f"not in the LEF: {name}" for name in missing] + [f"not in the DEF: {name}" for name in extra])
    common = sorted(set(lef_pins) & set(def_pins))

    # Direction and use
    kinds = []
    for name in common:
        a, b = lef_pins[name], def_pins[name]
        if (a["direction"], a["use"]) != (b["direction"], b["use"]):
            kinds.append(f"{name}: LEF {a['direction']} {a['use']}, DEF {b['direction']} {b['use']}")
    check.expect(not kinds, f"{len(common)} pins keep their direction and use", kinds)

    # Layers, places and sizes
    moved = []
    shape_count = 0
    for name in common:
        lef_shapes = {placed(shape) for shape in lef_pins[name]["shapes"]}
        def_shapes = def_pins[name]["shapes"]
        shape_count += len(def_shapes)
        if lef_shapes == def_shapes:
            continue
        only_lef = sorted(lef_shapes - def_shapes)
        only_def = sorted(def_shapes - lef_shapes)
        if len(only_lef) == 1 and len(only_def) == 1:
            moved.append(f"{name}: LEF {shape_text(only_lef[0], units)}, DEF {shape_text(only_def[0], units)}")
        else:
            moved.append(f"{name}: {len(only_lef)} LEF shapes not in the DEF, "
                         f"{len(only_def)} DEF shapes not in the LEF")
    check.expect(not moved, f"{shape_count} pin shapes match in layer, place and size", moved)

    # Obstructions
    obstructions = {}
    for shape in lef["obstructions"]:
        layer, *box = placed(shape)
        obstructions.setdefault(layer, []).append(box)
    supply_layers = {shape[0] for name in common if lef_pins[name]["use"] in SUPPLY_USES
                     for shape in lef_pins[name]["shapes"]}
    needed = sorted(design_def["wired_layers"] - supply_layers)
    bare = [layer for layer in needed if layer not in obstructions]
    check.expect(not bare, f"LEF obstructs every layer wired inside the block but the supply pins' "
                 f"({', '.join(needed)})", [f"no obstruction on {layer}" for layer in bare])

    # Index the obstructions by rows of one micron
    rows = {}
    for layer, boxes in obstructions.items():
        for box in boxes:
            for row in range(box[1] // units, box[3] // units + 1):
                rows.setdefault((layer, row), []).append(box)
    covered = []
    for name in common:
        for shape in lef_pins[name]["shapes"]:
            layer, *box = placed(shape)
            nearby = [other for row in range(box[1] // units, box[3] // units + 1)
                      for other in rows.get((layer, row), [])]
            if any(overlaps(box, other) for other in nearby):
                covered.append(f"{name}: {shape_text(placed(shape), units)} lies under an obstruction")
                break
    check.expect(not covered, "no obstruction covers a pin on its layer", covered)

    # Pins against each other
    pin_rows = {}
    shorted = []
    for name in common:
        for shape in lef_pins[name]["shapes"]:
            layer, *box = placed(shape)
            for row in range(box[1] // units, box[3] // units + 1):
                for other_name, other in pin_rows.get((layer, row), []):
                    if other_name != name and overlaps(box, other):
                        shorted.append(f"{name} and {other_name} overlap on {layer}")
                pin_rows.setdefault((layer, row), []).append((name, box))
    shorted = sorted(set(shorted))
    check.expect(not shorted, "no two pins overlap", shorted)


def check_timing(check, liberty_path, library, comments, netlists, design, lef):
    ports, supplies = liberty_ports(liberty_path, library, design)
    label = liberty_path.rsplit("/", 1)[-1]
    check.expect(any(SRAM_NOTE.search(comment) for comment in comments),
                 f"{label} notes that the SRAM arcs rest on typical-only models")
    for netlist_path, netlist in netlists:
        missing = sorted(set(netlist) - set(ports))
        extra = sorted(set(ports) - set(netlist))
        differ = []
        for name in sorted(set(netlist) & set(ports)):
            direction, width, high, low = netlist[name]
            lib_direction, lib_width, lib_from, lib_to = ports[name]
            if direction != lib_direction:
                differ.append(f"{name}: {direction} in the netlist, {lib_direction} in the Liberty")
            if width != lib_width or (width is not None and (high, low) != (lib_from, lib_to)):
                shown = "pin" if width is None else f"[{high}:{low}]"
                lib_shown = "pin" if lib_width is None else f"bus [{lib_from}:{lib_to}] of {lib_width}"
                differ.append(f"{name}: {shown} in the netlist, {lib_shown} in the Liberty")
        check.expect(not missing and not extra and not differ,
                     f"{label} has the {len(netlist)} ports of {netlist_path.rsplit('/', 1)[-1]} "
                     f"with their directions and widths",
                     [f"not in the Liberty: {name}" for name in missing]
                     + [f"not in the netlist: {name}" for name in extra] + differ)

    # Input loads
    loads, buses = input_loads(liberty_path, library, design)
    bare = [f"{name}: no capacitance" if load is None else f"{name}: capacitance {load:g}"
            for name, load in loads.items() if load is None or load <= 0]
    bare += [f"{name}: bus capacitance {load:g}, which a reader can take for every bit"
             for name, load in buses.items() if load is not None and load <= 0]
    check.expect(not bare, f"{label} gives its {len(loads)} input pins and bus bits a capacitance above 0",
                 bare)

    lef_supplies = {name: pin["use"] for name, pin in lef["pins"].items() if pin["use"] in SUPPLY_USES}
    expected = {name: "primary_power" if use == "POWER" else "primary_ground" for name, use in lef_supplies.items()}
    check.expect(supplies == expected, f"{label} has the LEF's supply pins ({', '.join(sorted(expected))})",
                 [] if supplies == expected else [f"Liberty {supplies}, LEF {expected}"])


def main():
    parser = argparse.ArgumentParser(description="Check a revision's hand-off views against each other")
    parser.add_argument("--design", default="nancy_dam")
    parser.add_argument("--def", dest="def_file", required=True, help="the routed DEF")
    parser.add_argument("--lef", required=True, help="the LEF abstract")
    parser.add_argument("--liberty", nargs="+", required=True, help="the timing models")
    parser.add_argument("--netlist", nargs="+", required=True, help="the netlists")
    arguments = parser.parse_args()

    print(f"view check: {arguments.lef} against {arguments.def_file}")
    check = Check()
    try:
        design_def = read_def(arguments.def_file)
        lef = read_lef(arguments.lef, arguments.design)
        print(f"      {len(design_def['pins'])} DEF pins, {len(lef['pins'])} LEF pins, "
              f"{len(lef['obstructions'])} obstruction rectangles")
        check_physical(check, lef, design_def)

        netlists = [(path, netlist_ports(path, arguments.design)) for path in arguments.netlist]
        for path, ports in netlists:
            buses = sum(1 for port in ports.values() if port[1] is not None)
            print(f"      {path}: {len(ports)} ports, {buses} of them buses")
        for path in arguments.liberty:
            print(f"view check: {path} against the netlists")
            library, comments = read_liberty(path)
            check_timing(check, path, library, comments, netlists, arguments.design, lef)
    except (ParseError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL  cannot read the views: {error}")
        print("view check: stopped")
        sys.exit(2)

    print(f"view check: {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
