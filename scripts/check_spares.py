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
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in re.split(r"^\s*- ", section, flags=re.M)[1:]:
        head = entry.split("+", 1)[0]
        net = head.split()[0].replace("\\", "")
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", head):
            if instance != "PIN":
                pins[(instance.replace("\\", ""), pin)] = net
    return components, pins, unplaced


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--chains", required=True)
    arguments = parser.parse_args()

    check = Check()
    mix, distance, tie_master = read_settings(arguments.settings)
    widths, directions = cell_views(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef"))
    print(f"reading {arguments.def_file}")
    components, pins, unplaced = read_def(arguments.def_file)
    check.expect(not unplaced, f"every component is placed ({len(unplaced)} not)")

    # Clusters and their types
    types = sorted(set(mix) | {tie_master})
    clusters = {}
    spares = {}
    for name, (master, x, y, status) in components.items():
        match = re.fullmatch(r"spare_(\d+)_\d+", name)
        if not match:
            continue
        width, height = widths[master]
        spares[name] = (master, x + width / 2, y + height / 2)
        clusters.setdefault(int(match.group(1)), []).append(name)
        if status != "FIXED":
            check.expect(False, f"spare {name} is fixed")
    print(f"{len(spares)} spare cells in {len(clusters)} clusters")
    check.expect(len(clusters) > 0, "the layout holds spare clusters")
    thin = []
    for index, names in sorted(clusters.items()):
        counts = {}
        for name in names:
            counts[spares[name][0]] = counts.get(spares[name][0], 0) + 1
        if any(counts.get(master, 0) < count for master, count in mix.items()) or tie_master not in counts:
            thin.append(index)
    check.expect(not thin, f"every cluster holds the whole mix ({len(thin)} short: {thin[:5]})")

    # Connections: inputs on tie cells of their own cluster, outputs open
    tie_nets = {}
    for name, (master, x, y) in spares.items():
        if master == tie_master:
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
    check.expect(not open_inputs, f"every spare input is on a tie-low cell of its cluster ({len(open_inputs)} not"
                 + (f": {open_inputs[0]}" if open_inputs else "") + ")")
    check.expect(not driven_outputs, f"no spare output is connected ({len(driven_outputs)}"
                 + (f": {driven_outputs[0]}" if driven_outputs else "") + ")")
    chained = set()
    for line in open(arguments.chains):
        chained.update(field.replace("\\", "") for field in line.split()[1:])
    in_chain = sorted(chained & set(spares))
    check.expect(not in_chain, f"no spare is in a scan chain ({len(in_chain)})")

    # Distance from every logic cell to each spare type
    positions = {master: [] for master in types}
    for name, (master, x, y) in spares.items():
        positions[master].append((x, y, int(re.fullmatch(r"spare_(\d+)_\d+", name).group(1))))
    logic = []
    for name, (master, x, y, status) in components.items():
        if name in spares or EXCLUDED.match(master) or master not in widths:
            continue
        width, height = widths[master]
        logic.append((name, x + width / 2, y + height / 2))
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
    for name, master, reach in beyond[:10]:
        print(f"      {name} is {reach:.2f} um from the nearest {master}, beyond {distance:.1f} um")
    check.expect(not beyond, f"every logic cell lies within {distance:.1f} um of each spare type "
                 f"({len(beyond)} cell and type pairs beyond)")
    for index, count in sorted(sole.items(), key=lambda item: -item[1])[:3]:
        print(f"sole cover: cluster {index} alone covers {count} cell and type pairs")

    print(f"spare check: {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
