"""Nancy-DAM pin order reader"""
import re


def read_pin_order(path):
    """Each pin of the order as {name: (edge, layer, position in um)}."""
    pins = {}
    for number, line in enumerate(open(path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split()
        if len(fields) != 7:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        edge, port, first, last, layer, pitch, start = fields
        if edge not in ("west", "east", "north", "south") or not re.fullmatch(r"M\d", layer):
            raise ValueError(f"{path}:{number}: bad edge or layer in '{line}'")
        if first == "-":
            names = [(port, float(start))]
        else:
            names = [(f"{port}[{bit}]", float(start) + (bit - int(first)) * float(pitch))
                     for bit in range(int(first), int(last) + 1)]
        for name, position in names:
            if name in pins:
                raise ValueError(f"{path}:{number}: {name} is placed twice")
            pins[name] = (edge, layer, round(position, 4))
    return pins


def expected_place(order_entry, die):
    """The pin's x and y in um on a die (lx, ly, ux, uy)."""
    edge, layer, position = order_entry
    lx, ly, ux, uy = die
    return {"west": (lx, position), "east": (ux, position),
            "south": (position, ly), "north": (position, uy)}[edge]
