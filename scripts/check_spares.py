#!/usr/bin/env python3
"""Nancy-DAM spare cell check"""
import argparse
import os
import re
import sys

EXCLUDED = re.compile(r"(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, message):
        print(("  ok    " if condition else "  FAIL  ") + message)
        if not condition:
            self.failures += 1
        return condition


def read_settings(path):
    text = open(path).read()
    mix = re.search(r"^set spare_mix \{(.*?)^\}", text, re.M | re.S)
    distance = re.search(r"^set spare_distance (\S+)$", text, re.M)
    tie = re.search(r"^set spare_tie_master (\S+)$", text, re.M)
    if not mix or not distance or not tie:
        raise SystemExit(f"check_spares: spare_mix, spare_distance or spare_tie_master missing from {path}")
    fields = mix.group(1).split()
    masters = dict(zip(fields[0::2], (int(count) for count in fields[1::2])))
    return masters, float(distance.group(1)), tie.group(1)


def cell_views(lef_dir):
    sizes = {}
    directions = {}
    for name in os.listdir(lef_dir):
        if not name.startswith("asap7sc7p5t_28_") or not name.endswith(".lef"):
            continue
        master = None
        pin = None
        for line in open(os.path.join(lef_dir, name)):
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                master = fields[1]
                directions[master] = {}
            elif fields[:1] == ["SIZE"] and master:
                sizes[master] = (float(fields[1]), float(fields[3]))
            elif fields[:1] == ["PIN"] and master:
                pin = fields[1]
            elif fields[:1] == ["DIRECTION"] and master and pin and pin not in ("VDD", "VSS"):
                directions[master][pin] = fields[1]
    return sizes, directions


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    components = {}
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    unplaced = []
    for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
        if not place:
            unplaced.append(name)
            continue
        components[name.replace("\\", "")] = (master, int(place.group(2)) / units, int(place.group(3)) / units,
                                              place.group(1))
    pins = {}
    doubled = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        head = entry.split("+", 1)[0]
        net = head.split()[0].replace("\\", "")
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if instance != "PIN":
                key = (instance.replace("\\", ""), pin)
                if key in pins:
                    doubled.add(key)
                pins[key] = net
    return components, pins, unplaced, doubled


def read_used(path):
    if not os.path.isfile(path):
        raise SystemExit(f"check_spares: no record of used spares at {path}")
    used = {}
    recorded = {}
    unread = []
    for number, line in enumerate(open(path), 1):
        fields = [field.replace("\\", "") for field in line.split()]
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "spare" and len(fields) == 3 and fields[1] not in used:
            used[fields[1]] = fields[2]
        elif fields[0] == "pin" and len(fields) == 4 and (fields[1], fields[2]) not in recorded:
            recorded[(fields[1], fields[2])] = (fields[3], number)
        else:
            unread.append(number)

    # Drop pins of instances without a spare line
    pin_nets = {}
    for (name, pin), (net, number) in recorded.items():
        if name in used:
            pin_nets[(name, pin)] = net
        else:
            unread.append(number)
    return used, pin_nets, [f"line {number}" for number in sorted(unread)]


def check_used(check, used, recorded, unread, components, pins, doubled, directions, tie_master):
    check.expect(used, f"the record names used spares ({len(used)})")
    check.expect(not unread, f"every line of the record is understood ({len(unread)} not"
                 + (f": {unread[0]}" if unread else "") + ")")

    # Check recorded spares and masters
    strangers = []
    for name, master in sorted(used.items()):
        found = components.get(name)
        if not re.fullmatch(r"spare_(\d+)_\d+", name) or not found or found[0] != master:
            strangers.append(f"{name} {'is ' + found[0] if found else 'missing'}, recorded {master}")
    check.expect(not strangers, f"every used spare is a spare cell of its recorded master ({len(strangers)} not"
                 + (f": {strangers[0]}" if strangers else "") + ")")

    # Check recorded pins against master and layout
    cells = {name: components[name][0] for name in used if name in components}
    unknown = []
    for name, pin in sorted(recorded):
        if name in cells and pin not in directions.get(cells[name], {}):
            unknown.append(f"{name}/{pin}")
    check.expect(not unknown, f"every recorded pin is a signal pin of its spare ({len(unknown)} not"
                 + (f": {unknown[0]}" if unknown else "") + ")")
    left_out = []
    moved = []
    for name, master in sorted(cells.items()):
        for pin in sorted(directions.get(master, {})):
            if (name, pin) not in recorded:
                left_out.append(f"{name}/{pin}")
                continue
            net = pins.get((name, pin))
            if net != recorded[(name, pin)] or (name, pin) in doubled:
                moved.append(f"{name}/{pin} on {net or 'no net'}{' and more' if (name, pin) in doubled else ''}, "
                             f"recorded {recorded[(name, pin)]}")
    check.expect(not left_out, f"every signal pin of a used spare is recorded ({len(left_out)} left out"
                 + (f": {left_out[0]}" if left_out else "") + ")")
    check.expect(not moved, f"every used spare pin is on its recorded net ({len(moved)} not"
                 + (f": {moved[0]}" if moved else "") + ")")

    # Find the tie nets and their clusters
    # A net of any tie cell counts, so a used input on one of the design's own tie cells fails too.
    drivers = {}
    for name, (master, x, y, status) in components.items():
        if re.match(r"TIE(HI|LO)", master):
            for pin, direction in directions.get(master, {}).items():
                if direction == "OUTPUT" and (name, pin) in pins:
                    match = re.fullmatch(r"spare_(\d+)_\d+", name)
                    drivers[pins[(name, pin)]] = (name, master, int(match.group(1)) if match else None)

    # Check tied inputs of used spares
    foreign = []
    for name, master in sorted(cells.items()):
        match = re.fullmatch(r"spare_(\d+)_\d+", name)
        tied = []
        logic = []
        for pin, direction in sorted(directions.get(master, {}).items()):
            net = recorded.get((name, pin))
            if direction == "OUTPUT" or net is None:
                continue
            if net not in drivers:
                logic.append(pin)
                continue
            tied.append(pin)
            tie, tie_type, cluster = drivers[net]
            if not match or cluster != int(match.group(1)) or (tie_type != tie_master and tie not in used):
                foreign.append(f"{name}/{pin} on {net} of {tie}")
        print(f"used {name} {master}: inputs on logic {' '.join(logic) or 'none'}, on ties {' '.join(tied) or 'none'}")
    check.expect(not foreign, f"every tied input of a used spare is on a tie cell of its own cluster "
                 f"({len(foreign)} not" + (f": {foreign[0]}" if foreign else "") + ")")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--used")
    arguments = parser.parse_args()

    check = Check()
    mix, distance, tie_master = read_settings(arguments.settings)
    used, recorded, unread = read_used(arguments.used) if arguments.used else ({}, {}, [])
    kind = "unused spare" if arguments.used else "spare"
    widths, directions = cell_views(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef"))
    print(f"reading {arguments.def_file}")
    components, pins, unplaced, doubled = read_def(arguments.def_file)
    check.expect(not unplaced, f"every component is placed ({len(unplaced)} not)")

    # Clusters and their types
    # A used spare keeps its cluster but is no longer counted as a spare.
    types = sorted(set(mix) | {tie_master})
    clusters = {}
    spares = {}
    spent = {}
    for name, (master, x, y, status) in components.items():
        match = re.fullmatch(r"spare_(\d+)_\d+", name)
        if not match:
            continue
        width, height = widths[master]
        index = int(match.group(1))
        clusters.setdefault(index, [])
        if name in used:
            spent.setdefault(index, []).append(master)
        else:
            spares[name] = (master, x + width / 2, y + height / 2)
            clusters[index].append(name)
        if status != "FIXED":
            check.expect(False, f"spare {name} is fixed")
    if arguments.used:
        print(f"{len(spares)} unused spare cells in {len(clusters)} clusters, {len(used)} used")
    else:
        print(f"{len(spares)} spare cells in {len(clusters)} clusters")
    check.expect(len(clusters) > 0, "the layout holds spare clusters")
    if arguments.used:
        check_used(check, used, recorded, unread, components, pins, doubled, directions, tie_master)
    thin = []
    for index, names in sorted(clusters.items()):
        counts = {}
        for name in names:
            counts[spares[name][0]] = counts.get(spares[name][0], 0) + 1
        need = dict(mix)
        need[tie_master] = max(need.get(tie_master, 0), 1)
        for master in spent.get(index, []):
            need[master] = need.get(master, 0) - 1
        if any(counts.get(master, 0) < count for master, count in need.items()):
            thin.append(index)
    check.expect(not thin, ("every cluster holds its mix less the used spares" if arguments.used else
                            "every cluster holds the whole mix") + f" ({len(thin)} short: {thin[:5]})")

    # Connections: inputs on tie cells of their own cluster, outputs open
    tie_nets = {}
    for name, (master, x, y, status) in components.items():
        if master == tie_master and re.fullmatch(r"spare_(\d+)_\d+", name):
            net = pins.get((name, "L"))
            if net:
                tie_nets[net] = name.rsplit("_", 1)[0]
    open_inputs = []
    driven_outputs = []
    for name, (master, x, y) in spares.items():
        for pin, direction in directions[master].items():
            net = pins.get((name, pin))
            if direction == "OUTPUT":
                if master != tie_master and net is not None:
                    driven_outputs.append(f"{name}/{pin}")
            elif tie_nets.get(net) != name.rsplit("_", 1)[0]:
                open_inputs.append(f"{name}/{pin}")
    check.expect(not open_inputs, f"every {kind} input is on a tie-low cell of its cluster ({len(open_inputs)} not"
                 + (f": {open_inputs[0]}" if open_inputs else "") + ")")
    check.expect(not driven_outputs, f"no {kind} output is connected ({len(driven_outputs)}"
                 + (f": {driven_outputs[0]}" if driven_outputs else "") + ")")
    chained = set()
    for line in open(arguments.chains):
        chained.update(field.replace("\\", "") for field in line.split()[1:])
    in_chain = sorted(chained & set(spares))
    check.expect(not in_chain, f"no {kind} is in a scan chain ({len(in_chain)})")

    # Distance from every logic cell to each spare type
    positions = {master: [] for master in types}
    for name, (master, x, y) in spares.items():
        positions[master].append((x, y, int(re.fullmatch(r"spare_(\d+)_\d+", name).group(1))))
    logic = []
    for name, (master, x, y, status) in components.items():
        if name in spares or name in used or EXCLUDED.match(master) or master not in widths:
            continue
        width, height = widths[master]
        logic.append((name, x + width / 2, y + height / 2))
    if arguments.used:
        print(f"{len(logic)} logic cells measured to the remaining spares of {len(types)} types")
    else:
        print(f"{len(logic)} logic cells held to {distance:.1f} um of each of {len(types)} spare types")
    worst = (0.0, None, None)
    beyond = []
    sole = {}
    for name, x, y in logic:
        for master in types:
            best = float("inf")
            covering = set()
            for sx, sy, index in positions[master]:
                reach = abs(sx - x) + abs(sy - y)
                best = min(best, reach)
                if reach <= distance:
                    covering.add(index)
            if best > worst[0]:
                worst = (best, name, master)
            if best > distance:
                beyond.append((name, master, best))
            elif len(covering) == 1:
                only = covering.pop()
                sole[only] = sole.get(only, 0) + 1
    print(f"farthest: {worst[1]} is {worst[0]:.2f} um from a {worst[2]}")

    # Report the distance after a change, hold the base to it
    if arguments.used:
        report_beyond(beyond, distance)
    else:
        for name, master, reach in beyond[:10]:
            print(f"      {name} is {reach:.2f} um from the nearest {master}, beyond {distance:.1f} um")
        check.expect(not beyond, f"every logic cell lies within {distance:.1f} um of each spare type "
                     f"({len(beyond)} cell and type pairs beyond)")
        for index, count in sorted(sole.items(), key=lambda item: -item[1])[:3]:
            print(f"sole cover: cluster {index} alone covers {count} cell and type pairs")

    print(f"spare check: {check.failures} failed")
    return 1 if check.failures else 0


def report_beyond(beyond, distance):
    if not beyond:
        print(f"distance report: every logic cell lies within {distance:.1f} um of a remaining spare of each type")
        return
    farthest = {}
    for name, master, reach in beyond:
        count, worst, cell = farthest.get(master, (0, 0.0, None))
        if reach > worst:
            worst, cell = reach, name
        farthest[master] = (count + 1, worst, cell)
    for master, (count, worst, cell) in sorted(farthest.items()):
        reach = "no spare left" if worst == float("inf") else f"farthest {cell} at {worst:.2f} um"
        print(f"distance report: {count} logic cells lie beyond {distance:.1f} um of every remaining {master}, {reach}")


if __name__ == "__main__":
    sys.exit(main())
