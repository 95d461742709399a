#!/usr/bin/env python3
"""Nancy-DAM functional ECO difference"""
import argparse
import gzip
import copy
import fnmatch
import re
import sys
import zlib

import numpy as np

sys.setrecursionlimit(200000)


class EcoError(Exception):
    pass


# Liberty

def read_liberty(path):
    """Cells with their pins: direction, function, clock, and whether the cell
    holds state. Cells follow one another at the library's top level, so each
    runs up to the next."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = handle.read()
    starts = [(match.start(), match.group(1))
              for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M)]
    if not starts:
        raise EcoError(f"{path}: no cell read")
    cells = {}
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), "")]):
        cells[name] = read_cell(text[start:end])
    return cells


def read_cell(body):
    pins = {}
    starts = [(match.start(), match.group(2))
              for match in re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body)]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(body), "")]):
        chunk = body[start:end]
        bus = chunk.lstrip().startswith("bus")
        direction = re.search(r"\bdirection\s*:\s*(\w+)", chunk)
        function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", chunk)
        clock = re.search(r"\bclock\s*:\s*true", chunk)
        pins.setdefault(name, {
            "direction": direction.group(1) if direction else "",
            "function": function.group(1) if function else None,
            "clock": bool(clock),
            "bus": bus,
        })
    stateful = bool(re.search(r"\b(ff|latch|statetable)\s*\(|\bclock_gating_integrated_cell\s*:", body))
    return {"pins": pins, "stateful": stateful}


def truth_table(function, inputs):
    """The output's value for each input combination, inputs[0] as the
    lowest bit."""
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|").strip()
    for name in inputs:
        if not re.fullmatch(r"\w+", name):
            raise EcoError(f"unexpected pin name {name}")
    names = set(re.findall(r"[A-Za-z_]\w*", expression))
    unknown = names - set(inputs)
    if unknown:
        raise EcoError(f"function {function!r} names {sorted(unknown)}")
    code = compile(expression, "<function>", "eval")
    table = 0
    for row in range(1 << len(inputs)):
        values = {name: (row >> bit) & 1 for bit, name in enumerate(inputs)}
        if eval(code, {}, values) & 1:
            table |= 1 << row
    return table


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            self.cells.update(read_liberty(path))
        self.kinds = {}

    def kind(self, master):
        """Logic cells: inputs, outputs with their truth tables, and the
        classes of inputs that may be swapped."""
        if master in self.kinds:
            return self.kinds[master]
        if master == ASSIGN:
            pins = {"A": {"direction": "input", "function": None, "clock": False, "bus": False},
                    "Y": {"direction": "output", "function": "A", "clock": False, "bus": False}}
            self.kinds[master] = {"logic": True, "cell": {"pins": pins, "stateful": False}, "inputs": ["A"],
                                  "outputs": {"Y": 0b10}, "code": {"Y": compile("A", master, "eval")},
                                  "classes": [[0]]}
            return self.kinds[master]
        cell = self.cells.get(master)
        if cell is None:
            kind = None
        elif cell["stateful"] or any(pin["function"] is None for pin in cell["pins"].values()
                                     if pin["direction"] == "output"):
            kind = {"logic": False, "cell": cell}
        else:
            inputs = sorted(name for name, pin in cell["pins"].items() if pin["direction"] == "input")
            outputs = {name: truth_table(pin["function"], inputs)
                       for name, pin in cell["pins"].items() if pin["direction"] == "output"}
            code = {name: compile(pin["function"].replace("!", "~").replace("*", "&").replace("+", "|").strip(),
                                  master, "eval")
                    for name, pin in cell["pins"].items() if pin["direction"] == "output"}
            kind = {"logic": True, "cell": cell, "inputs": inputs, "outputs": outputs, "code": code,
                    "classes": swap_classes(inputs, outputs)}
        self.kinds[master] = kind
        return kind


def swap_classes(inputs, outputs):
    """Group inputs that can be exchanged without changing any output."""
    count = len(inputs)

    def swapped(table, first, second):
        result = 0
        for row in range(1 << count):
            a, b = (row >> first) & 1, (row >> second) & 1
            other = row & ~((1 << first) | (1 << second)) | (a << second) | (b << first)
            if (table >> other) & 1:
                result |= 1 << row
        return result

    classes = []
    for index in range(count):
        for group in classes:
            if all(swapped(table, group[0], index) == table for table in outputs.values()):
                group.append(index)
                break
        else:
            classes.append([index])
    return classes


# Verilog netlists

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhd][0-9a-fA-FxzXZ_]+|\d+|[(){}\[\],;.:=]")
ASSIGN = "assign"


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for token in TOKEN.findall(text):
        if token.startswith("\\"):
            # Brackets of an escaped name are part of it, as in the database
            yield token[1:].replace("[", "\\[").replace("]", "\\]")
        else:
            yield token


class Netlist:
    """Instances, their pin connections bit by bit, and the top's ports."""

    def __init__(self, path):
        with open(path) as handle:
            stream = list(tokens(handle.read()))
        self.instances = {}
        self.ports = {}
        self.widths = {}
        position = 0
        while stream[position] != "module":
            position += 1
        position = stream.index(";", position) + 1
        while stream[position] != "endmodule":
            word = stream[position]
            if word in ("input", "output", "inout", "wire"):
                position = self.declaration(stream, position)
            elif word == "assign":
                position = self.assignment(stream, position)
            else:
                position = self.instance(stream, position)

    def declaration(self, stream, position):
        kind = stream[position]
        position += 1
        high = low = None
        if stream[position] == "[":
            high, low = int(stream[position + 1]), int(stream[position + 3])
            position += 5
        while True:
            name = stream[position]
            if kind != "wire":
                self.ports[name] = kind
            if high is not None:
                self.widths[name] = (high, low)
            position += 1
            if stream[position] == ";":
                return position + 1
            position += 1

    def assignment(self, stream, position):
        """An assign statement, kept as a buffer for each bit."""
        left, position = self.bits(stream, position + 1)
        if stream[position] != "=":
            raise EcoError(f"unreadable assign statement to {left[0]}")
        right, position = self.bits(stream, position + 1)
        if len(left) != len(right) or stream[position] != ";":
            raise EcoError(f"assign statement to {left[0]} does not match in width")
        for target, source in zip(left, right):
            self.instances[f"assign {target}"] = (ASSIGN, {"A": [source], "Y": [target]})
        return position + 1

    def bits(self, stream, position):
        """One connection expression as a list of bit names, most
        significant first."""
        token = stream[position]
        if token == "{":
            result = []
            position += 1
            while stream[position] != "}":
                part, position = self.bits(stream, position)
                result += part
                if stream[position] == ",":
                    position += 1
            return result, position + 1
        if "'" in token:
            width, value = token.split("'")
            digits = bin(int(value[1:], {"b": 2, "h": 16, "d": 10}[value[0]]))[2:].zfill(int(width))
            return [f"1'b{digit}" for digit in digits[-int(width):]], position + 1
        if stream[position + 1] == "[":
            high = int(stream[position + 2])
            if stream[position + 3] == ":":
                low = int(stream[position + 4])
                step = -1 if high >= low else 1
                return [f"{token}[{bit}]" for bit in range(high, low + step, step)], position + 6
            return [f"{token}[{high}]"], position + 4
        if token in self.widths:
            high, low = self.widths[token]
            step = -1 if high >= low else 1
            return [f"{token}[{bit}]" for bit in range(high, low + step, step)], position + 1
        return [token], position + 1

    def instance(self, stream, position):
        master, name = stream[position], stream[position + 1]
        if stream[position + 2] != "(":
            raise EcoError(f"unexpected statement at {master} {name}")
        position += 3
        pins = {}
        while stream[position] != ")":
            if stream[position] == ",":
                position += 1
                continue
            if stream[position] != ".":
                raise EcoError(f"{name}: named connections only")
            pin = stream[position + 1]
            position += 3
            if stream[position] == ")":
                pins[pin] = []
                position += 1
                continue
            connected, position = self.bits(stream, position)
            if stream[position] != ")":
                raise EcoError(f"{name}.{pin}: unreadable connection")
            pins[pin] = connected
            position += 1
        self.instances[name] = (master, pins)
        return stream.index(";", position) + 1


# Graph of one netlist

WORDS = 256
ONES = np.uint64(0xFFFFFFFFFFFFFFFF)
SHAPES = {}
LEAVES = {}


def shape_id(key):
    if key not in SHAPES:
        SHAPES[key] = len(SHAPES)
    return SHAPES[key]


class Graph:
    """Cells, drivers and loads of one flat netlist, bit by bit."""

    def __init__(self, netlist, library, label, ignored_ports):
        self.label = label
        self.library = library
        self.instances = {}
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in netlist.instances.items():
            kind = library.kind(master)
            if kind is None:
                if any(pins.values()):
                    raise EcoError(f"{label}: no Liberty view of {master} ({name})")
                continue
            cell = kind["cell"]
            connections = {}
            for pin, nets in pins.items():
                if pin in cell["pins"] and not cell["pins"][pin]["bus"]:
                    if len(nets) != 1:
                        raise EcoError(f"{label}: {name}.{pin} carries {len(nets)} bits")
                    connections[pin] = nets[0]
                else:
                    if pin not in cell["pins"]:
                        raise EcoError(f"{label}: {master} has no pin {pin}")
                    for bit, net in enumerate(reversed(nets)):
                        connections[f"{pin}[{bit}]"] = net
            self.instances[name] = (master, connections)
            for pin, net in connections.items():
                direction = cell["pins"][re.sub(r"\[\d+\]$", "", pin)]["direction"]
                if direction == "output":
                    if net in self.driver:
                        raise EcoError(f"{label}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.outputs = []
        for port, kind in netlist.ports.items():
            if port in ignored_ports:
                continue
            bits = [port] if port not in netlist.widths else [
                f"{port}[{bit}]" for bit in range(min(netlist.widths[port]), max(netlist.widths[port]) + 1)]
            for bit in bits:
                if kind == "input":
                    self.driver[bit] = ("", bit)
                else:
                    self.loads.setdefault(bit, []).append(("", bit))
                    self.outputs.append(bit)
        self.values = {}
        self.structure = {}
        self.support = {}
        self.flipped = set()
        self.held = {}

    def kind_of(self, name):
        return self.library.kind(self.instances[name][0])

    def logic_driver(self, net):
        name, pin = self.driver.get(net, ("", ""))
        if name and self.kind_of(name)["logic"]:
            return name, pin
        return None

    def transparent(self, net):
        driver = self.logic_driver(net)
        if not driver:
            return False
        kind = self.kind_of(driver[0])
        return len(kind["inputs"]) == 1 and kind["outputs"][driver[1]] == 0b10

    def leaf_key(self, net):
        if net.startswith("1'b"):
            return net
        if net not in self.driver:
            return f"undriven/{self.label}/{net}"
        name, pin = self.driver[net]
        return f"{name}/{pin}" if name else f"port/{pin}"

    def leaf(self, net):
        """Random words for a port, a register or macro output, or a
        constant, the same in both netlists. A third of the words are
        uniform, the rest lean to 0 or to 1, so that wide conditions occur."""
        if net.startswith("1'b"):
            return np.full(WORDS, ONES if net.endswith("1") else 0, dtype=np.uint64)
        key = self.leaf_key(net)
        if key in self.flipped:
            return ~self.random_leaf(key)
        return self.random_leaf(key)

    def random_leaf(self, key):
        generator = np.random.default_rng(zlib.crc32(key.encode()))
        words = generator.integers(0, 2 ** 64, (4, WORDS), dtype=np.uint64, endpoint=False)
        bias = generator.integers(0, 3, WORDS)
        return np.where(bias == 0, words[0], np.where(bias == 1, words[1] & words[2] & words[3],
                                                        words[1] | words[2] | words[3]))

    def simulate(self, net):
        """Value of a net over every pattern, computed once."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current in self.held:
                self.values[current] = np.full(WORDS, ONES if self.held[current] else 0, dtype=np.uint64)
                self.structure[current] = shape_id(("held", current))
                self.support[current] = 0
                stack.pop()
                continue
            driver = self.logic_driver(current)
            if not driver:
                key = self.leaf_key(current)
                self.values[current] = self.leaf(current)
                self.structure[current] = shape_id(("leaf", key))
                if key.startswith("1'b"):
                    self.support[current] = 0
                else:
                    self.support[current] = 1 << LEAVES.setdefault(key, len(LEAVES))
                stack.pop()
                continue
            name, pin = driver
            master, connections = self.instances[name]
            kind = self.library.kind(master)
            inputs = [connections.get(input_pin, "1'b0") for input_pin in kind["inputs"]]
            missing = [input_net for input_net in inputs if input_net not in self.values]
            if missing:
                stack += missing
                continue
            stack.pop()
            self.values[current] = evaluate(kind, pin, [self.values[input_net] for input_net in inputs])
            self.structure[current] = structure(kind, pin, [self.structure[input_net] for input_net in inputs])
            support = 0
            for input_net in inputs:
                support |= self.support[input_net]
            self.support[current] = support


def evaluate(kind, pin, values):
    result = eval(kind["code"][pin], {}, dict(zip(kind["inputs"], values)))
    if isinstance(result, int):
        return np.full(WORDS, ONES if result & 1 else 0, dtype=np.uint64)
    return result


def structure(kind, pin, inputs):
    """A key for the net's structure, with buffers and inverter pairs
    transparent and like inputs sorted."""
    table = kind["outputs"][pin]
    if len(inputs) == 1 and table == 0b10:
        return inputs[0]
    if len(inputs) == 1 and table == 0b01:
        return NEGATIONS.get(inputs[0]) or negation(inputs[0])
    ordered = list(inputs)
    for group in kind["classes"]:
        for slot, value in zip(group, sorted(inputs[index] for index in group)):
            ordered[slot] = value
    return shape_id(("logic", table, tuple(ordered)))


NEGATIONS = {}


def negation(value):
    result = shape_id(("not", value))
    NEGATIONS[value] = result
    NEGATIONS[result] = value
    return result


def ones(words):
    return int(np.bitwise_count(words).sum())


class Eco:
    def __init__(self, old, new, library, prefix):
        self.old = old
        self.new = new
        self.library = library
        self.prefix = prefix
        self.sink_list = self.sinks()
        for sink, new_net, old_net in self.sink_list:
            old.simulate(old_net)
            new.simulate(new_net)
        self.changed = [entry for entry in self.sink_list
                        if not np.array_equal(old.values[entry[2]], new.values[entry[1]])]

    def sinks(self):
        """Every input of a register, clock gate or macro but its clock, and
        every output port, in both netlists."""
        result = []
        for name, (master, connections) in sorted(self.new.instances.items()):
            kind = self.library.kind(master)
            if kind["logic"]:
                continue
            if name not in self.old.instances:
                raise EcoError(f"{name} ({master}) is new: only logic may be added")
            old_connections = self.old.instances[name][1]
            for pin, net in sorted(connections.items()):
                attributes = kind["cell"]["pins"][re.sub(r"\[\d+\]$", "", pin)]
                if attributes["direction"] != "input" or attributes["clock"]:
                    continue
                if pin not in old_connections:
                    raise EcoError(f"{name}.{pin} is missing in the layout")
                result.append(((name, pin), net, old_connections[pin]))
        for port in self.new.outputs:
            if port not in self.old.loads:
                raise EcoError(f"output {port} is missing in the layout")
            result.append((("", port), port, port))
        return result

    # Search for the nets to replace

    def new_inputs(self):
        """Leaves that the changed design reads where the layout does not."""
        mask = 0
        for sink, new_net, old_net in self.changed:
            mask |= self.new.support[new_net] & ~self.old.support[old_net]
        return mask

    def wrong(self, overrides, base=None, new_overrides=None):
        """Wrong patterns at each sink; with a base, only the sinks that the
        overrides reach are computed again."""
        new_overrides = new_overrides or {}
        if base is None:
            return {sink: ones(self.value_in(self.old, overrides, old_net)
                               ^ self.value_in(self.new, new_overrides, new_net))
                    for sink, new_net, old_net in self.sink_list}
        result = dict(base)
        for key in overrides:
            net = key[1] if isinstance(key, tuple) else key
            for sink, new_net, old_net in self.sinks_by_net.get(net, []):
                result[sink] = ones(self.value_in(self.old, overrides, old_net)
                                    ^ self.value_in(self.new, new_overrides, new_net))
        return result

    def search(self):
        """Replace layout nets by changed-design nets. The changed design
        differs from the layout first at its frontier nets, whose values the
        layout has nowhere. With the frontier held at 0 (or 1), a net behind
        it that equals a layout net exactly is that net's new version, and the
        layout net's loads take it, nearest the frontier first, as long as no
        right input turns wrong."""
        known = {}
        for net in sorted(self.old.values):
            if not self.old.transparent(net) and self.old.loads.get(net):
                known.setdefault(self.old.values[net].tobytes(), []).append(net)
        new_cone = self.fanin(self.new, [new_net for _, new_net, _ in self.changed])
        mask = self.new_inputs()
        fresh = {net for net in new_cone if self.new.values[net].tobytes() not in known
                 and self.new.logic_driver(net)}
        essential = set()
        stack = [new_net for _, new_net, _ in self.changed if new_net in fresh]
        while stack:
            net = stack.pop()
            if net in essential:
                continue
            essential.add(net)
            stack += [net_input for net_input in self.inputs_of(self.new, net) if net_input in fresh]
        frontier = sorted(net for net in essential
                          if not any(net_input in essential for net_input in self.inputs_of(self.new, net)))
        sources = sorted({net_input for net in frontier for net_input in self.inputs_of(self.new, net)
                          if net_input not in fresh and self.new.support.get(net_input, 0) & mask})
        if not sources:
            sources = frontier
        print(f"eco: {len(essential)} new nets of the changed design lead to the changed inputs; "
              f"{len(frontier)} at the frontier read the new sources " + ", ".join(sources))
        level = self.levels(frontier)
        pairs = []
        for constant in (0, 1):
            held = copy.copy(self.new)
            held.values, held.structure, held.support = {}, {}, {}
            held.held = {net: constant for net in sources}
            for net in sorted(essential, key=lambda item: (level.get(item, 0), item)):
                held.simulate(net)
                value = held.values[net]
                count = ones(value)
                if min(count, WORDS * 64 - count) < WORDS * 64 // 100:
                    continue
                for old_net in known.get(value.tobytes(), []):
                    pairs.append((level.get(net, 0), constant, False, old_net, net))
                for old_net in known.get((~value).tobytes(), []):
                    pairs.append((level.get(net, 0), constant, True, old_net, net))
        pairs.sort()
        self.sinks_by_net = {}
        for entry in self.sink_list:
            self.sinks_by_net.setdefault(entry[2], []).append(entry)

        # Judge each replacement in several worlds: the random patterns, and
        # the same with each new input inverted, where the change shows more
        names = {index: key for key, index in LEAVES.items()}
        worlds = [({}, {})]
        for index in range(len(names)):
            if not mask >> index & 1:
                continue
            leaf = next(net for net in self.new.values
                        if not self.new.logic_driver(net) and self.new.leaf_key(net) == names[index])
            old_leaf = next((net for net in self.old.values
                             if not self.old.logic_driver(net) and self.old.leaf_key(net) == names[index]), None)
            new_side = self.propagate(self.new, leaf, ~self.new.values[leaf], {})
            old_side = self.propagate(self.old, old_leaf, ~self.old.values[old_leaf], {}) if old_leaf else {}
            worlds.append((old_side, new_side))
        states = []
        for old_side, new_side in worlds:
            wrong = self.wrong(old_side, None, new_side)
            states.append((old_side, wrong, sum(wrong.values())))
        total = sum(state[2] for state in states)
        print(f"eco: {len(self.changed)} inputs differ; {total} patterns wrong in {len(worlds)} worlds; "
              f"{len(pairs)} candidate pairs")
        self.replacements = []
        for level, constant, inverted, old_net, new_net in pairs:
            if total == 0:
                break
            if any(old_net == replaced for replaced, _, _ in self.replacements):
                continue
            trials = []
            for (old_side, new_side), (overrides, wrong, subtotal) in zip(worlds, states):
                value = self.value_in(self.new, new_side, new_net)
                value = ~value if inverted else value
                trial = self.propagate(self.old, old_net, value, overrides)
                trial_wrong = self.wrong(trial, wrong, new_side)
                trials.append((trial, trial_wrong, sum(trial_wrong.values())))
            trial_total = sum(trial[2] for trial in trials)
            broken = any(count and not state[1][sink]
                         for trial, state in zip(trials, states) for sink, count in trial[1].items())
            if self.verbose:
                print(f"eco:   try {old_net} <- {'~' if inverted else ''}{new_net} level {level}: "
                      f"{trial_total} wrong, {'breaks a right input' if broken else 'breaks nothing'}")
            if trial_total < total and not broken:
                states, total = trials, trial_total
                self.replacements.append((old_net, new_net, inverted))
                print(f"eco: loads of {old_net} take {'the inverse of ' if inverted else ''}{new_net} "
                      f"({level} cells behind the frontier, equal with the new sources at {constant}), "
                      f"{total} patterns wrong")
        # Drop replacements that later ones made needless, the earliest first
        for replacement in list(self.replacements):
            others = [entry for entry in self.replacements if entry != replacement]
            trial_states = self.replay(worlds, others)
            trial_total = sum(state[2] for state in trial_states)
            if trial_total <= total:
                self.replacements, states, total = others, trial_states, trial_total
                print(f"eco: loads of {replacement[0]} keep their net; the other replacements cover it")

        # Rebuild the inputs that are still wrong from the changed design
        self.rebuilt = sorted({sink for trial in states for sink, count in trial[1].items() if count})
        if self.rebuilt:
            print(f"eco: {total} patterns still wrong after {len(self.replacements)} replacements; "
                  f"{len(self.rebuilt)} inputs take their logic from the changed design")

    def replay(self, worlds, replacements):
        """World states after a list of replacements."""
        states = []
        for old_side, new_side in worlds:
            overrides = old_side
            for old_net, new_net, inverted in replacements:
                value = self.value_in(self.new, new_side, new_net)
                overrides = self.propagate(self.old, old_net, ~value if inverted else value, overrides)
            wrong = self.wrong(overrides, None, new_side)
            states.append((overrides, wrong, sum(wrong.values())))
        return states

    def value_in(self, graph, overrides, net):
        if ("loads", net) in overrides:
            return overrides[("loads", net)]
        if net not in overrides and net not in graph.values:
            graph.simulate(net)
        return overrides.get(net, graph.values.get(net))

    def inputs_of(self, graph, net):
        driver = graph.logic_driver(net)
        if not driver:
            return []
        master, connections = graph.instances[driver[0]]
        return [connections.get(pin, "1'b0") for pin in self.library.kind(master)["inputs"]]

    def levels(self, frontier):
        """Cells between each net and the frontier, along the shortest path."""
        level = {net: 0 for net in frontier}
        queue = list(frontier)
        while queue:
            net = queue.pop(0)
            for name, pin in self.new.loads.get(net, []):
                if not name or not self.new.kind_of(name)["logic"]:
                    continue
                for output, output_net in self.new.instances[name][1].items():
                    if output in self.new.kind_of(name)["outputs"] and output_net not in level:
                        level[output_net] = level[net] + 1
                        queue.append(output_net)
        return level

    def fanin(self, graph, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            graph.simulate(net)
            driver = graph.logic_driver(net)
            if driver:
                master, connections = graph.instances[driver[0]]
                stack += [connections[pin] for pin in self.library.kind(master)["inputs"] if pin in connections]
        return seen

    def propagate(self, graph, start, value, overrides):
        """Values that change downstream when the loads of start read value."""
        result = dict(overrides)
        result[("loads", start)] = value
        pending = {name: True for name, pin in graph.loads.get(start, []) if name}
        while pending:
            name, _ = pending.popitem()
            master, connections = graph.instances[name]
            kind = self.library.kind(master)
            if not kind["logic"]:
                continue
            values = []
            for input_pin in kind["inputs"]:
                values.append(self.value_in(graph, result, connections.get(input_pin, "1'b0")))
            for output in kind["outputs"]:
                net = connections.get(output)
                if net is None:
                    continue
                new_value = evaluate(kind, output, values)
                if np.array_equal(self.value_in(graph, result, net), new_value):
                    continue
                result[net] = new_value
                pending.update({load: True for load, _ in graph.loads.get(net, []) if load})
        return result

    # Patch

    def patch(self):
        """Cells to add, pins to reconnect and cells that nothing reads
        afterwards."""
        self.added = {}
        self.built = {}
        self.reuse = {}
        for net, value in sorted(self.old.values.items()):
            if not self.old.transparent(net):
                self.reuse.setdefault((value.tobytes(), self.old.support[net]), net)
        self.by_structure = {}
        for net, shape in sorted(self.old.structure.items()):
            if not self.old.transparent(net):
                self.by_structure.setdefault(shape, net)
        self.rewired = []
        by_sink = {sink: new_net for sink, new_net, old_net in self.sink_list}
        for name, pin in self.rebuilt:
            if not name:
                raise EcoError(f"output {pin} would move to another net")
            self.rewired.append((name, pin, self.build(by_sink[(name, pin)])))
        sink_pins = {sink for sink, new_net, old_net in self.sink_list}
        for old_net, new_net, inverted in self.replacements:
            target = self.build(new_net)
            if inverted:
                target = self.inverse(target)
            for name, pin in sorted(self.old.loads.get(old_net, [])):
                if not name or self.old.instances[name][0] == ASSIGN:
                    raise EcoError(f"{name or 'output ' + pin} would move to another net")
                # A scan input keeps the register's own value
                if not self.old.kind_of(name)["logic"] and (name, pin) not in sink_pins:
                    continue
                self.rewired.append((name, pin, target))
        self.merge_inverters()
        self.removed = self.unread()
        self.rewired = [entry for entry in self.rewired if entry[0] not in self.removed]

    def merge_inverters(self):
        """Fold an added inverter into the added cell before it, where that
        cell has an inverting twin and feeds nothing else."""
        readers = {}
        for cell, (master, inputs, outputs) in self.added.items():
            for pin, reference in inputs.items():
                readers.setdefault(reference, []).append(cell)
        for name, pin, reference in self.rewired:
            readers.setdefault(reference, []).append(name)
        for cell, (master, inputs, outputs) in list(self.added.items()):
            if master != self.inverter or cell not in self.added:
                continue
            source = inputs["A"]
            driver = next((other for other, entry in self.added.items()
                           if source in entry[2].values() and other != cell), None)
            if driver is None or readers.get(source) != [cell]:
                continue
            twin = self.twin(self.added[driver][0])
            if twin is None:
                continue
            output = outputs["Y"]
            driver_master, driver_inputs, driver_outputs = self.added[driver]
            self.added[driver] = (twin, driver_inputs, {pin: output for pin in driver_outputs})
            del self.added[cell]
            print(f"eco: {driver} becomes {twin}, which takes in inverter {cell}")

    def twin(self, master):
        """A cell of the same inputs and the inverse function, not barred."""
        kind = self.library.kind(master)
        if len(kind["outputs"]) != 1:
            return None
        (pin, table), = kind["outputs"].items()
        full = (1 << (1 << len(kind["inputs"]))) - 1
        suffix = master[master.index("_"):]
        choices = []
        for name in self.library.cells:
            if not name.endswith(suffix) or any(fnmatch.fnmatch(name, pattern) for pattern in self.dont_use):
                continue
            other = self.library.kind(name)
            if (other and other["logic"] and other["inputs"] == kind["inputs"]
                    and other["outputs"] == {pin: table ^ full}):
                choices.append(name)
        return sorted(choices)[0] if choices else None

    def build(self, new_net):
        if new_net in self.built:
            return self.built[new_net]
        self.new.simulate(new_net)
        value = self.new.values[new_net]
        shape = self.new.structure[new_net]
        count = ones(value)
        balanced = min(count, WORDS * 64 - count) >= WORDS * 64 // 100
        reuse_key = (value.tobytes(), self.new.support[new_net])
        if shape in self.by_structure:
            result = ("old", self.by_structure[shape])
        elif balanced and reuse_key in self.reuse:
            result = ("old", self.reuse[reuse_key])
        else:
            driver = self.new.logic_driver(new_net)
            if not driver:
                raise EcoError(f"{new_net} has no counterpart in the layout and no cell drives it")
            name, pin = driver
            master, connections = self.new.instances[name]
            kind = self.library.kind(master)
            cell = f"{self.prefix}_{len(self.added) + 1}"
            inputs = {}
            outputs = {output: ("new", f"{cell}_{output.lower()}") for output in kind["outputs"]}
            self.added[cell] = (master, inputs, outputs)
            for output in kind["outputs"]:
                if output in connections:
                    self.built[connections[output]] = outputs[output]
            for input_pin in kind["inputs"]:
                inputs[input_pin] = self.build(connections.get(input_pin, "1'b0"))
            result = outputs[pin]
        self.built[new_net] = result
        return result

    def inverse(self, reference):
        cell = f"{self.prefix}_{len(self.added) + 1}"
        output = ("new", f"{cell}_y")
        self.added[cell] = (self.inverter, {"A": reference}, {"Y": output})
        return output

    def unread(self):
        """Cells of the layout whose outputs no load reads once the loads are
        reconnected."""
        cut = {(name, pin) for name, pin, reference in self.rewired}
        readers = {net: {load for load in loads if load not in cut} for net, loads in self.old.loads.items()}
        for cell, (master, inputs, outputs) in self.added.items():
            for pin, (origin, net) in inputs.items():
                if origin == "old":
                    readers.setdefault(net, set()).add((cell, pin))
        for name, pin, (origin, net) in self.rewired:
            if origin == "old":
                readers.setdefault(net, set()).add((name, pin))
        removed = set()
        stack = [old_net for old_net, new_net, inverted in self.replacements]
        stack += [self.old.instances[name][1][pin] for name, pin in self.rebuilt]
        while stack:
            net = stack.pop()
            driver = self.old.logic_driver(net)
            if not driver or driver[0] in removed:
                continue
            name = driver[0]
            master, connections = self.old.instances[name]
            kind = self.library.kind(master)
            if master == ASSIGN:
                continue
            if any(readers.get(connections[output]) for output in kind["outputs"] if output in connections):
                continue
            removed.add(name)
            for input_pin in kind["inputs"]:
                input_net = connections.get(input_pin)
                if input_net:
                    readers.get(input_net, set()).discard((name, input_pin))
                    stack.append(input_net)
        return sorted(removed)

    def load(self, path):
        """Read a patch that this script wrote."""
        self.added, self.rewired, self.removed = {}, [], []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                try:
                    if words[0] == "add":
                        _, cell, master = words
                        if self.library.kind(master) is None:
                            raise EcoError(f"{path}:{number}: no cell {master}")
                        self.added[cell] = (master, {}, {})
                    elif words[0] == "connect":
                        _, cell, pin, origin, net = words
                        master, inputs, outputs = self.added[cell]
                        side = outputs if pin in self.library.kind(master)["outputs"] else inputs
                        side[pin] = (origin, net)
                    elif words[0] == "reconnect":
                        _, name, pin, origin, net = words
                        self.rewired.append((name, pin, (origin, net)))
                    elif words[0] == "remove":
                        self.removed.append(words[1])
                    else:
                        raise ValueError
                except (ValueError, KeyError):
                    raise EcoError(f"{path}:{number}: cannot read '{line.strip()}'")

    def verify(self):
        """Simulate the patched layout netlist afresh and compare every sink
        with the changed design, on the random patterns and again with each
        new input inverted."""
        patched = copy.copy(self.old)
        patched.label = "patched"
        patched.values, patched.structure, patched.support = {}, {}, {}
        instances = {name: (master, dict(connections)) for name, (master, connections) in self.old.instances.items()
                     if name not in self.removed}
        for name, pin, (origin, net) in self.rewired:
            if name in instances:
                instances[name][1][pin] = net
        for cell, (master, inputs, outputs) in self.added.items():
            instances[cell] = (master, {pin: net for pin, (origin, net) in list(inputs.items()) + list(outputs.items())})
        patched.instances = instances
        patched.driver = {net: driver for net, driver in self.old.driver.items() if not driver[0]}
        patched.loads = {port: [("", port)] for port in self.old.outputs}
        for name, (master, connections) in instances.items():
            kind = self.library.kind(master)
            for pin, net in connections.items():
                direction = kind["cell"]["pins"][re.sub(r"\[\d+\]$", "", pin)]["direction"]
                if direction == "output":
                    patched.driver[net] = (name, pin)
                elif direction == "input":
                    patched.loads.setdefault(net, []).append((name, pin))
        names = {index: key for key, index in LEAVES.items()}
        flips = [names[index] for index in range(len(names)) if self.new_inputs() >> index & 1]
        wrong = set()
        for flipped in [None] + flips:
            left = copy.copy(patched)
            right = copy.copy(self.new)
            for graph in (left, right):
                graph.values, graph.structure, graph.support = {}, {}, {}
                graph.flipped = {flipped} if flipped else set()
            for (name, pin), new_net, old_net in self.sink_list:
                net = instances[name][1][pin] if name else pin
                left.simulate(net)
                right.simulate(new_net)
                if not np.array_equal(left.values[net], right.values[new_net]):
                    wrong.add(f"{name or 'port'} {pin}")
            print(f"eco: patched netlist against the changed design, {flipped or 'random inputs'} "
                  f"{'inverted' if flipped else ''}: {len(wrong)} inputs differ so far")
        return sorted(wrong)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the released layout")
    parser.add_argument("--synthesis", required=True, help="netlist of the changed design")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--ignore-port", nargs="*", default=[], help="outputs that the layout adds, such as scan_out")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--inverter", default="INVx1_ASAP7_75t_L")
    parser.add_argument("--verbose", action="store_true", help="print every replacement tried")
    parser.add_argument("--dont-use", nargs="*", default=[], help="cell name patterns that may not be added")
    parser.add_argument("--max-cells", type=int, default=100)
    parser.add_argument("--output", help="patch to write")
    parser.add_argument("--check", help="patch to judge, in place of finding one")
    arguments = parser.parse_args()

    try:
        print(f"eco: reading {len(arguments.liberty)} Liberty files")
        library = Library(arguments.liberty)
        print(f"eco: reading {arguments.layout}")
        old = Graph(Netlist(arguments.layout), library, "layout", set(arguments.ignore_port))
        print(f"eco: reading {arguments.synthesis}")
        new = Graph(Netlist(arguments.synthesis), library, "synthesis", set(arguments.ignore_port))
        eco = Eco(old, new, library, arguments.prefix)
        eco.inverter = arguments.inverter
        eco.verbose = arguments.verbose
        eco.dont_use = arguments.dont_use
        for (name, pin), new_net, old_net in eco.changed:
            print(f"eco: differs: {name or 'port'} {pin}")
        if not eco.changed:
            raise EcoError("the netlists do not differ")
        if arguments.check:
            eco.load(arguments.check)
        else:
            eco.search()
            eco.patch()
        wrong = eco.verify()
        if wrong:
            raise EcoError(f"the patched layout netlist still differs at {len(wrong)} inputs, such as {wrong[0]}")
    except (EcoError, OSError) as error:
        print(f"eco: FAIL: {error}")
        return 1

    if arguments.check:
        print(f"eco: {arguments.check} makes the layout's netlist equal to the changed design")
        return 0
    if not arguments.output:
        print("eco: FAIL: no --output")
        return 1
    print(f"eco: {len(eco.added)} cells to add, {len(eco.rewired)} pins to reconnect, "
          f"{len(eco.removed)} cells left unread; the patched netlist equals the changed design "
          f"at every register, gate, macro and port over {WORDS * 64} random patterns, and again "
          f"with each new input inverted")
    with open(arguments.output, "w") as handle:
        handle.write("# generated by scripts/eco_diff.py\n")
        for cell, (master, inputs, outputs) in eco.added.items():
            handle.write(f"add {cell} {master}\n")
        for cell, (master, inputs, outputs) in eco.added.items():
            for pin, (origin, net) in list(outputs.items()) + list(inputs.items()):
                handle.write(f"connect {cell} {pin} {origin} {net}\n")
        for name, pin, (origin, net) in eco.rewired:
            handle.write(f"reconnect {name or '-'} {pin} {origin} {net}\n")
        for name in eco.removed:
            handle.write(f"remove {name}\n")
    if len(eco.added) > arguments.max_cells:
        print(f"eco: FAIL: {len(eco.added)} cells to add, over {arguments.max_cells}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
