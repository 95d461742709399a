#!/usr/bin/env python3
"""Nancy-DAM metal-only ECO onto spare cells"""
import argparse
import itertools
import os
import re
import sys

import numpy as np

import check_spares
import eco_diff
from eco_diff import EcoError, WORDS, ones

# Spare masters that the early logic may use
LOGIC = {"NAND2x1", "NOR2x1", "INVx2", "AOI21x1", "OAI21x1", "AOI22x1", "XOR2x1", "XNOR2x1", "AO22x1"}
TIE_HIGH = "TIEHIx1_ASAP7_75t_L"
# The search runs on the first patterns only, and each network found is then
# checked on all of them.
SEARCH_WORDS = 16


def short(master):
    return master.split("_ASAP7")[0]


class Gates:
    """The spare masters as functions, with their input pins."""

    def __init__(self, library, masters):
        self.kinds = {}
        for master in masters:
            if short(master) not in LOGIC:
                continue
            kind = library.kind(master)
            if not kind or not kind["logic"] or len(kind["outputs"]) != 1:
                raise EcoError(f"spare master {master} is not a logic gate")
            self.kinds[master] = kind

    def evaluate(self, master, values):
        kind = self.kinds[master]
        (pin,) = kind["outputs"]
        return eco_diff.evaluate(kind, pin, values)

    def output(self, master):
        (pin,) = self.kinds[master]["outputs"]
        return pin


def masked_equal(value, target, care):
    return not np.any((value ^ target) & care)


class Search:
    """The smallest network of spare gates over early nets that gives a
    required value on the patterns where it matters."""

    def __init__(self, gates, early, sources, constants, levels):
        self.gates = gates
        self.levels = levels
        self.early = {name: value[:SEARCH_WORDS] for name, value in early.items()}
        self.constants = {name: value[:SEARCH_WORDS] for name, value in constants.items()}
        self.memo = {}
        early_sources = list(self.early.items()) + list(self.constants.items())
        narrow = [(name, value) for name, value in early_sources if name in sources or name.startswith("1'b")]
        self.single = []
        for master in sorted(gates.kinds):
            width = len(gates.kinds[master]["inputs"])
            classes = gates.kinds[master]["classes"]
            offered = narrow if width > 2 else early_sources
            for combination in itertools.product(range(len(offered)), repeat=width):
                if any(list(combination[i] for i in group) != sorted(combination[i] for i in group)
                       for group in classes):
                    continue
                values = [offered[index][1] for index in combination]
                self.single.append((gates.evaluate(master, values),
                                    (master, [offered[index][0] for index in combination])))
        self.single_values = np.array([entry[0] for entry in self.single])
        print(f"eco: {len(self.single)} one-gate functions of {len(early)} early nets")

    def shallow(self, name):
        return self.levels.get(name, 0) <= 2

    def early_network(self, target, care, budget):
        """The smallest network over early nets with the target on the care
        patterns, as (gate count, tree), or None."""
        key = (target.tobytes(), care.tobytes(), budget)
        if key in self.memo:
            return self.memo[key]
        result = None
        for name, value in list(self.early.items()) + list(self.constants.items()):
            if masked_equal(value, target, care):
                result = (0, name)
                break
        if result is None and budget >= 1:
            hits = np.flatnonzero(~np.any((self.single_values ^ target) & care, axis=1))
            if len(hits):
                result = (1, self.single[hits[0]][1])
        if result is None and budget >= 2:
            result = self.expand(target, care, budget, self.early, two_input_only=True)
        self.memo[key] = result
        return result

    def expand(self, target, care, budget, sources, two_input_only):
        """A gate with one input open, the open input solved with a smaller
        budget. The other inputs are shallow early nets."""
        best = None
        named = [(name, value) for name, value in sources.items() if self.shallow(name)]
        named += list(self.constants.items())
        for master in sorted(self.gates.kinds):
            inputs = self.gates.kinds[master]["inputs"]
            if two_input_only and len(inputs) > 2:
                continue
            for slot in range(len(inputs)):
                for others in itertools.product(range(len(named)), repeat=len(inputs) - 1):
                    values = [named[index][1] for index in others]
                    zero = self.gates.evaluate(master, values[:slot] + [self.constants["1'b0"]] + values[slot:])
                    one = self.gates.evaluate(master, values[:slot] + [self.constants["1'b1"]] + values[slot:])
                    matters = care & (zero ^ one)
                    if np.any(care & ~(zero ^ one) & (zero ^ target)):
                        continue
                    needed = ~(one ^ target) & matters
                    below = self.early_network(needed, matters, budget - 1)
                    if below is None:
                        continue
                    count = below[0] + 1
                    if best is None or count < best[0]:
                        names = [named[index][0] for index in others]
                        best = (count, (master, names[:slot] + [below[1]] + names[slot:]))
                        if count == 1:
                            return best
        return best


def value_of(tree, graph, gates):
    if isinstance(tree, str):
        return graph.leaf(tree) if tree.startswith("1'b") else graph.values[tree]
    master, children = tree
    return gates.evaluate(master, [value_of(child, graph, gates) for child in children])


def tree_gates(tree):
    if isinstance(tree, str):
        return 0
    return 1 + sum(tree_gates(child) for child in tree[1])


def cone(graph, net, depth):
    """Nets in the fan-in of a net, to a depth."""
    result = {net}
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            driver = graph.logic_driver(current)
            if not driver:
                continue
            master, connections = graph.instances[driver[0]]
            for pin in graph.library.kind(master)["inputs"]:
                source = connections.get(pin)
                if source and source not in result:
                    result.add(source)
                    following.append(source)
        frontier = following
    return result


def levels(graph):
    """Logic depth of every simulated net from registers, macros and ports."""
    depth = {}

    def level(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in depth:
                stack.pop()
                continue
            driver = graph.logic_driver(current)
            if not driver:
                depth[current] = 0
                stack.pop()
                continue
            master, connections = graph.instances[driver[0]]
            sources = [connections.get(pin) for pin in graph.library.kind(master)["inputs"]]
            sources = [source for source in sources if source and not source.startswith("1'b")]
            missing = [source for source in sources if source not in depth]
            if missing:
                stack += missing
                continue
            stack.pop()
            depth[current] = 1 + max((depth[source] for source in sources), default=0)
        return depth[net]
    return level


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the routed base")
    parser.add_argument("--synthesis", required=True, help="netlist of the changed design")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="routed base")
    parser.add_argument("--settings", required=True, help="spare plan")
    parser.add_argument("--ignore-port", nargs="*", default=[])
    parser.add_argument("--early-level", type=int, default=4, help="deepest logic level of an early net")
    parser.add_argument("--cone-depth", type=int, default=7, help="fan-in depth searched for early nets")
    parser.add_argument("--max-early-nets", type=int, default=40, help="early nets offered")
    parser.add_argument("--max-early", type=int, default=3, help="spare gates behind the late gate")
    parser.add_argument("--prefix", default="eco_quiet")
    parser.add_argument("--patch", required=True, help="connections for the layout stage")
    parser.add_argument("--record", required=True, help="used spares for the spare check")
    arguments = parser.parse_args()

    try:
        print(f"eco: reading {len(arguments.liberty)} Liberty files")
        library = eco_diff.Library(arguments.liberty)
        print(f"eco: reading {arguments.layout}")
        old = eco_diff.Graph(eco_diff.Netlist(arguments.layout), library, "layout", set(arguments.ignore_port))
        print(f"eco: reading {arguments.synthesis}")
        new = eco_diff.Graph(eco_diff.Netlist(arguments.synthesis), library, "synthesis", set(arguments.ignore_port))
        eco = eco_diff.Eco(old, new, library, arguments.prefix)
        eco.verbose = False
        eco.inverter = "INVx1_ASAP7_75t_L"
        eco.dont_use = []
        for (name, pin), new_net, old_net in eco.changed:
            print(f"eco: differs: {name or 'port'} {pin}")
        if not eco.changed:
            raise EcoError("the netlists do not differ")
        eco.search()
        if eco.rebuilt:
            raise EcoError(f"{len(eco.rebuilt)} inputs are not covered by a replacement of a layout net")
        mix, distance, tie_master = check_spares.read_settings(arguments.settings)
        gates = Gates(library, mix)
        inverter = next(master for master in gates.kinds if short(master) == "INVx2")
        and_or_invert = next(master for master in gates.kinds if short(master) == "AOI21x1")
        level = levels(old)

        # Early nets: shallow nets that the changed design reads in the layout
        # Early nets of the change: the layout nets that the changed design's
        # new logic reads beside its new sources
        print("eco: building the changed design's logic from layout nets")
        eco.patch()
        mask = eco.new_inputs()
        sources = set()
        for cell, (master, inputs, outputs) in eco.added.items():
            olds = [net for origin, net in inputs.values() if origin == "old"]
            if any(old.support.get(net, 0) & mask for net in olds):
                sources.update(olds)
        print("eco: early nets of the new sources: " + " ".join(sorted(sources)))
        constants = {"1'b0": old.leaf("1'b0"), "1'b1": old.leaf("1'b1")}

        # Clear each replaced net where the change shows
        # The new value is net & !(gate & early): gate is the late input of
        # the net's driver that is high wherever the change shows and agrees
        # most with the net, and early is the smallest spare logic over early
        # nets that gives the rest. Random patterns never reach some
        # conditions, such as a counter's crossing, so the net is gated, not
        # rebuilt, and never cut at one input of its driver (run 020).
        networks = []
        for net, new_net, inverted in eco.replacements:
            new.simulate(new_net)
            target = ~new.values[new_net] if inverted else new.values[new_net]
            shows = target ^ old.values[net]
            print(f"eco: {net} takes a new value ({'inverse of ' if inverted else ''}{new_net})")
            if np.any(target & shows):
                raise EcoError(f"{net} is set where the base has it clear, which no gating covers")

            driver = old.logic_driver(net)
            if not driver:
                raise EcoError(f"{net} has no logic driver")
            master, connections = old.instances[driver[0]]
            late = {}
            for source in sorted({connections[pin] for pin in library.kind(master)["inputs"] if pin in connections}):
                old.simulate(source)
                if level(source) > arguments.early_level and not np.any(~old.values[source] & shows):
                    late[source] = old.values[source]
            if not late:
                raise EcoError(f"no late input of {net}'s driver is high wherever the change shows")
            gate_net = min(late, key=lambda source: (-ones(late[source] & old.values[net]), source))

            reach = {}
            for far in range(arguments.cone_depth, -1, -1):
                for source in cone(old, net, far):
                    reach[source] = far
            for source in set(reach) | sources:
                old.simulate(source)
            early = {}
            for source in sorted(set(reach) | sources,
                                 key=lambda item: (item not in sources, reach.get(item, 99), level(item), item)):
                if level(source) <= arguments.early_level and old.loads.get(source) \
                        and len(early) < arguments.max_early_nets:
                    early[source] = old.values[source]
            print(f"eco: {net} is gated by {gate_net}, with {len(early)} early nets offered: "
                  + " ".join(sorted(early)))

            search = Search(gates, early, sources, constants, {name: level(name) for name in early})
            care = old.values[net] & old.values[gate_net]
            tree = None
            for budget in range(1, arguments.max_early + 1):
                below = search.early_network(shows[:SEARCH_WORDS], care[:SEARCH_WORDS], budget)
                if below is None:
                    continue
                trial = (and_or_invert, [gate_net, below[1], (inverter, [net])])
                if masked_equal(value_of(trial, old, gates), target, ~np.zeros(WORDS, dtype=np.uint64)):
                    tree = trial
                    break
            if tree is None:
                raise EcoError(f"no spare network gives the new value of {net}")
            print(f"eco:   {tree_gates(tree)} spare gates: {tree}")
            networks.append((net, tree))

        # Turn the networks into cells and connections
        added = {}
        rewired = []

        def place(tree):
            if isinstance(tree, str):
                return ("old", tree) if not tree.startswith("1'b") else ("old", tree)
            master, children = tree
            cell = f"{arguments.prefix}_{len(added) + 1}"
            output = ("new", f"{cell}_y")
            added[cell] = (master, {}, {gates.output(master): output})
            for pin, child in zip(gates.kinds[master]["inputs"], children):
                added[cell][1][pin] = place(child)
            return output

        for net, tree in networks:
            output = place(tree)
            for name, load_pin in sorted(old.loads.get(net, [])):
                rewired.append((name, load_pin, output))
        eco.added, eco.rewired, eco.removed = added, rewired, []
        wrong = eco.verify()
        if wrong:
            raise EcoError(f"the spare networks leave {len(wrong)} inputs different, such as {wrong[0]}")
        print(f"eco: {len(added)} spare gates and {len(rewired)} pins to reconnect make the base equal to the "
              f"changed design over {WORDS * 64} random patterns, and again with each new input inverted")

        # Read the places of the cells and spares
        widths, directions = check_spares.cell_views(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef"))
        print(f"eco: reading {arguments.def_file}")
        components, pins, unplaced, doubled = check_spares.read_def(arguments.def_file)
        centre = {}
        for name, (master, x, y, status) in components.items():
            if master in widths:
                width, height = widths[master]
                centre[name] = (x + width / 2, y + height / 2)
        free = {}
        clusters = {}
        for name, (master, x, y, status) in components.items():
            match = re.fullmatch(r"spare_(\d+)_\d+", name)
            if match:
                index = int(match.group(1))
                clusters.setdefault(index, []).append(centre[name])
                free.setdefault((index, master), []).append(name)
        middle = {index: (sum(x for x, y in places) / len(places), sum(y for x, y in places) / len(places))
                  for index, places in clusters.items()}
        logic = np.array([centre[name] for name, (master, x, y, status) in components.items()
                          if name in centre and not name.startswith("spare_")
                          and not check_spares.EXCLUDED.match(master)])
        indices = sorted(middle)
        reach = np.array([[abs(logic[:, 0] - middle[index][0]) + abs(logic[:, 1] - middle[index][1])
                           <= distance][0] for index in indices])

        def loss(index, master):
            """Logic cells that no other cluster with this master covers."""
            if len(free.get((index, master), [])) > 1:
                return 0
            others = [row for row, other in enumerate(indices)
                      if other != index and free.get((other, master))]
            covered = reach[others].any(axis=0) if others else np.zeros(len(logic), dtype=bool)
            return int(np.count_nonzero(reach[indices.index(index)] & ~covered))

        def point(reference):
            origin, net = reference
            if origin == "new":
                return None
            driver = old.driver.get(net)
            return centre.get(driver[0]) if driver and driver[0] else None

        # Choose spares from the late gate back, each near its connections
        chosen = {}
        places = {}
        order = sorted(added, key=lambda cell: -int(cell.rsplit("_", 1)[1]))
        order = [cell for cell in sorted(added, key=lambda cell: int(cell.rsplit("_", 1)[1]))]
        for cell in order:
            master, inputs, outputs = added[cell]
            (output,) = outputs.values()
            spots = [point(reference) for reference in inputs.values()]
            spots += [centre[name] for name, pin, reference in rewired if reference == output]
            spots += [places[other] for other, (other_master, other_inputs, other_outputs) in added.items()
                      if output in other_inputs.values() and other in places]
            spots = [spot for spot in spots if spot]
            options = []
            for index in indices:
                if not free.get((index, master)):
                    continue
                x, y = middle[index]
                far = max(abs(x - sx) + abs(y - sy) for sx, sy in spots)
                total = sum(abs(x - sx) + abs(y - sy) for sx, sy in spots)
                options.append((far > distance, loss(index, master) if far <= distance else 0, far, total, index))
            if not options:
                raise EcoError(f"no cluster has a free {master}")
            options.sort()
            outside, lost, far, total, index = options[0]
            spare = sorted(free[(index, master)])[0]
            free[(index, master)].remove(spare)
            chosen[cell] = spare
            places[cell] = middle[index]
            print(f"eco: {cell} ({short(master)}) is {spare} in cluster {index}, {far:.1f} um from its farthest "
                  f"connection{' (beyond the spare distance)' if outside else ''}, leaving {lost} cells "
                  f"beyond {distance:.0f} um of a {short(master)}")

        # Write the connections and the record of used spares
        names = {}
        for cell, (master, inputs, outputs) in added.items():
            (output,) = outputs.values()
            names[output] = f"{arguments.prefix}_{cell.rsplit('_', 1)[1]}"

        def net_name(reference):
            origin, net = reference
            return names[reference] if origin == "new" else net

        # A free input stays on its tie-low net or takes the cluster's tie-high cell
        highs = {}
        lines = []
        for cell, (master, inputs, outputs) in added.items():
            spare = chosen[cell]
            index = int(spare.split("_")[1])
            lines.append(("spare", spare, master))
            for pin, reference in list(inputs.items()) + list(outputs.items()):
                origin, net = reference
                if net == "1'b0":
                    net = old.instances[spare][1][pin]
                    lines.append(("pin", spare, pin, net))
                    continue
                if net == "1'b1":
                    if index not in highs:
                        tie = sorted(free.get((index, TIE_HIGH), []))
                        if not tie:
                            raise EcoError(f"cluster {index} has no free tie-high cell")
                        free[(index, TIE_HIGH)].remove(tie[0])
                        highs[index] = (tie[0], f"{tie[0]}_high")
                        lines.append(("spare", tie[0], TIE_HIGH))
                        lines.append(("connect", tie[0], "H", highs[index][1]))
                    net = highs[index][1]
                else:
                    net = net_name(reference)
                lines.append(("connect", spare, pin, net))
        with open(arguments.patch, "w") as patch, open(arguments.record, "w") as record:
            patch.write("# generated by scripts/eco_spares.py\n")
            record.write("# generated by scripts/eco_spares.py\n")
            for line in lines:
                if line[0] == "spare":
                    patch.write(f"use {line[1]} {line[2]}\n")
                    record.write(f"spare {line[1]} {line[2]}\n")
                else:
                    if line[0] == "connect":
                        patch.write(f"connect {line[1]} {line[2]} {line[3]}\n")
                    record.write(f"pin {line[1]} {line[2]} {line[3]}\n")
            for name, pin, reference in rewired:
                patch.write(f"reconnect {name} {pin} {net_name(reference)}\n")
        print(f"eco: wrote {arguments.patch} and {arguments.record}")
    except (EcoError, OSError) as error:
        print(f"eco: FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
