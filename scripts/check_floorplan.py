#!/usr/bin/env python3
"""Nancy-DAM floorplan check"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from pin_order import expected_place, read_pin_order  # noqa: E402

ASPECT = 1.7
TARGET = 41.0
REVB_CUT = 0.12
PLANNED_TOLERANCE = 0.3
REPAIR_ALLOWANCE = 3.0
SCAN_GROWTH_UM2 = 1.35 * 0.27 - 1.08 * 0.27
MACRO_HALO = 1.08
SPARE = re.compile(r"spare_\d+_\d+$")
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
MACRO_ORDER = ["fakeram7_256x32"] * 8 + ["fakeram7_128x64"] * 2 + ["fakeregfile_128x64"] * 2
STACK = re.compile(r"u_tag_lookup\.g_bank\[(\d)\]\.g_half\[(\d)\]\.g_way\[(\d)\]\.u_ram\.u_macro$")
EDGES = {
    "west": re.compile(r"car_"),
    "east": re.compile(r"wr_"),
    "north": re.compile(r"cpl_"),
    "south": re.compile(r"(h[a-z]+|clk|rst_n|scan_|test_mode)"),
}
SOUTH_WEST = re.compile(r"(hsel|haddr|htrans|hwrite|hsize|hready|hwdata|hrdata|hreadyout|hresp|scan_|test_mode)")


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = [int(v) / self.units for v in die.groups()]
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+ ;", text, re.M):
            x, y, count, step = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))
        self.components = {}
        section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
        for match in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
            name, master, rest = match.groups()
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[unescape(name)] = (master, location)
        self.pins = {}
        section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
        for block in section.split("\n    - ")[1:]:
            name = block.split()[0]
            if "+ SPECIAL" in block:
                continue
            layer = re.search(r"\+ LAYER (\S+)", block)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block)
            if not layer or not place:
                self.pins[name] = None
                continue
            self.pins[name] = (layer.group(1), int(place.group(1)) / self.units, int(place.group(2)) / self.units)
        self.blockages = []
        section = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
        if section:
            for match in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section.group(1)):
                self.blockages.append([int(v) / self.units for v in match.groups()])
        self.nets = {}
        section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
        for match in re.finditer(r"- (\S+)(.*?);", section, re.S):
            # Connections come first; a routed net's wires follow its first "+".
            members = re.findall(r"\( (\S+) (\S+) \)", match.group(2).split("+", 1)[0])
            self.nets[unescape(match.group(1))] = [(unescape(a), b) for a, b in members]
        self.net_of = {}
        for net, members in self.nets.items():
            for inst, pin in members:
                self.net_of[(inst, pin)] = net

    def core(self):
        return (min(r[0] for r in self.rows), min(r[1] for r in self.rows),
                max(r[2] for r in self.rows), max(r[1] for r in self.rows) + 0.27)


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, what):
        print(("pass  " if condition else "FAIL  ") + what)
        if not condition:
            self.failures += 1
        return condition


def read_floorplan(path):
    values = {}
    for line in open(path):
        if line.strip():
            key, value = line.split()
            values[key] = float(value)
    return values


def macro_size(master, lef_dir):
    text = open(f"{lef_dir}/{master}.lef").read()
    width, height = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", text).groups()
    return float(width), float(height)


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        for match in re.finditer(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", open(path).read(), re.M | re.S):
            sizes[match.group(1)] = float(match.group(2)) * float(match.group(3))
    return sizes


def clock_root(design, inst):
    """The clock port behind a clock pin, through clock gates and tree buffers."""
    net = design.net_of.get((inst, "CLK"))
    for _ in range(32):
        if net is None:
            return None
        members = design.nets[net]
        for member, pin in members:
            if member == "PIN":
                return pin
        drivers = [m for m, p in members if p in ("GCLK", "Y")]
        if len(drivers) != 1:
            return None
        inst = drivers[0]
        net = design.net_of.get((inst, "CLK"), design.net_of.get((inst, "A")))
    return None


def reached(design, net, pin_name):
    """Pins of that name on a net, and behind the buffers and inverters that it drives."""
    found, nets, seen = [], [net], set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        for inst, pin in design.nets[net]:
            if (inst, pin) == ("PIN", pin_name):
                found.append(("PIN", pin_name))
            elif pin == pin_name:
                found.append((inst, pin))
            elif pin == "A" and re.match(r"(CK)?(BUF|INV|HB)", design.components.get(inst, ("",))[0]):
                output = design.net_of.get((inst, "Y"))
                if output:
                    nets.append(output)
    return found


def trace_chain(design, index):
    net = design.net_of.get(("PIN", f"scan_in[{index}]"))
    chain = []
    while net is not None and len(chain) <= len(design.components):
        if reached(design, net, f"scan_out[{index}]"):
            return chain
        nexts = [inst for inst, pin in reached(design, net, "SI")]
        if len(nexts) != 1:
            return None
        chain.append(nexts[0])
        net = design.net_of.get((nexts[0], "QN"))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=["A", "B"], required=True)
    parser.add_argument("--part", choices=["released", "tag4k"], default="released",
                        help="tag4k: the derivative, with stacked tag macros and no revision B")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--flow", default="flow")
    parser.add_argument("--pin-order", default="flow/pin_order.txt")
    parser.add_argument("--stage", choices=["6_place", "final"], default="6_place")
    arguments = parser.parse_args()

    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    derivative = arguments.part == "tag4k"
    if derivative and arguments.revision != "A":
        parser.error("the derivative has only a full outline (--revision A)")
    print(f"floorplan check: revision {arguments.revision}, {arguments.part} part, {arguments.def_file}")
    design = Design(arguments.def_file)
    plan = read_floorplan(arguments.floorplan)
    check = Check()

    # Outline and utilization
    die_lx, die_ly, die_ux, die_uy = design.die
    core_lx, core_ly, core_ux, core_uy = design.core()
    core_area = (core_ux - core_lx) * (core_uy - core_ly)
    a_core_height = plan["rows"] * plan["row_height"]
    strip = plan["strip_rows"] * plan["row_height"]
    if arguments.revision == "A":
        check.expect(abs((die_ux - die_lx) / (die_uy - die_ly) - ASPECT) < 0.01,
                     f"die {die_ux - die_lx:.3f} x {die_uy - die_ly:.3f} um has aspect ratio {ASPECT}")
        check.expect(abs(core_uy - core_ly - a_core_height) < 0.01, f"core is {plan['rows']:.0f} rows high")
    else:
        check.expect(abs(core_uy - core_ly - (a_core_height - strip)) < 0.01,
                     f"core is revision A's less {plan['strip_rows']:.0f} rows ({strip:.2f} um)")
        check.expect(strip >= REVB_CUT * plan["die_height"] - 1e-6,
                     f"the strip of {strip:.2f} um is at least {REVB_CUT:.0%} of revision A's die height "
                     f"({REVB_CUT * plan['die_height']:.2f} um)")
        height = die_uy - die_ly
        check.expect(height <= (1.0 - REVB_CUT) * plan["die_height"] + 1e-6,
                     f"die height {height:.3f} um is at most {1.0 - REVB_CUT:.0%} of revision A's "
                     f"{plan['die_height']:.3f} um ({height / plan['die_height']:.2%})")
    planned = 100.0 * (plan["cell_area"] + plan["macro_area"]) / core_area
    target = TARGET
    if arguments.revision == "B":
        target = TARGET * a_core_height / (a_core_height - strip)
    check.expect(abs(planned - target) <= PLANNED_TOLERANCE,
                 f"synthesized cells and macros fill {planned:.2f}% of the core (target {target:.1f}%)")

    sizes = cell_sizes([os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef")])
    cell_area = 0.0
    macro_area = 0.0
    scan_flops = 0
    for name, (master, location) in design.components.items():
        if master.startswith("FILLER"):
            continue
        if master in sizes:
            cell_area += sizes[master]
            scan_flops += master.startswith("SDFH")
        else:
            width, height = macro_size(master, lef_dir)
            macro_area += width * height
    placed = 100.0 * (cell_area + macro_area) / core_area
    growth = 100.0 * scan_flops * SCAN_GROWTH_UM2 / core_area
    if arguments.stage == "6_place":
        check.expect(planned <= placed <= planned + growth + REPAIR_ALLOWANCE,
                     f"placed utilization {placed:.2f}% lies within {planned:.2f}% plus scan {growth:.2f} "
                     f"and repair {REPAIR_ALLOWANCE:.1f} points")
    else:
        check.expect(placed >= planned + growth,
                     f"routed utilization {placed:.2f}% holds the planned {planned:.2f}% and scan {growth:.2f} points")

    # Blockage
    top_blocks = [b for b in design.blockages
                  if abs(b[1] - (core_uy - strip)) < 0.01 and abs(b[3] - core_uy) < 0.01
                  and b[0] <= core_lx + 0.01 and b[2] >= core_ux - 0.01]
    if derivative:
        check.expect(strip == 0 and not design.blockages, "no strip and no placement blockage")
    elif arguments.revision == "A":
        check.expect(len(top_blocks) == 1, f"a placement blockage covers the top {strip:.2f} um of the core")
        intruders = [n for n, (m, loc) in design.components.items()
                     if loc and m in sizes and not m.startswith(("TAPCELL", "FILLER")) and loc[1] >= core_uy - strip - 0.001]
        check.expect(not intruders, f"no cell but taps and fill in the blocked strip ({len(intruders)} found)")
    else:
        check.expect(not design.blockages, "no placement blockage")

    # Macros
    # A column is the macros at one x, from south to north; in the released
    # parts each column is one macro.
    macros = sorted(((loc[0], loc[1], name, master, loc) for name, (master, loc) in design.components.items()
                     if master not in sizes), key=lambda entry: entry[:2])
    all_boxes = []
    for x, y, name, master, (lx, ly, orient) in macros:
        width, height = macro_size(master, lef_dir)
        all_boxes.append((lx, ly, lx + width, ly + height, orient, name, master))
    columns = []
    for box in all_boxes:
        if columns and abs(columns[-1][0][0] - box[0]) < 0.01:
            columns[-1].append(box)
        else:
            columns.append([box])
    boxes = [column[0] for column in columns]
    if derivative:
        check.expect([(column[0][6], len(column)) for column in columns]
                     == [("fakeram7_256x32", 2)] * 8 + [("fakeram7_128x64", 1)] * 2 + [("fakeregfile_128x64", 1)] * 2,
                     "macros run west to east: 8 stacked tag columns of two, 2 window, 2 counter")
        stacked = []
        for column in columns[:8]:
            keys = [STACK.match(box[5]) for box in column]
            if len(column) != 2 or not all(keys):
                stacked.append(f"column at x {column[0][0]:.2f} is not two tag macros")
                continue
            lower, upper = keys
            if (lower.group(1), lower.group(3)) != (upper.group(1), upper.group(3)):
                stacked.append(f"column at x {column[0][0]:.2f} mixes bank ways")
            if (lower.group(2), upper.group(2)) != ("0", "1"):
                stacked.append(f"column at x {column[0][0]:.2f} does not hold set bit 9 low below and high above")
            if not 0.0 <= column[1][1] - column[0][3] < 0.5:
                stacked.append(f"column at x {column[0][0]:.2f} has a gap of {column[1][1] - column[0][3]:.2f} um")
            if column[1][4] != column[0][4]:
                stacked.append(f"column at x {column[0][0]:.2f} turns its macros differently")
        check.expect(not stacked, "each tag column stacks one bank way's two macros, set bit 9 low below and "
                     "high above, abutting and turned alike" + (": " + ", ".join(stacked[:4]) if stacked else ""))
    else:
        check.expect([box[6] for box in all_boxes] == MACRO_ORDER,
                     "macros run west to east: 8 tag, 2 window, 2 counter")
        check.expect(len(columns) == len(all_boxes), "no macro stands above another")
    check.expect(all(abs(b[1] - core_ly) < 0.01 for b in boxes), "macros stand in one row on the core's south edge")
    check.expect(all(b[0] >= die_lx and b[2] <= die_ux and b[3] <= die_uy for b in all_boxes),
                 "macros lie inside the die")
    check.expect([b[4] for b in boxes] == ["FN", "N"] * 6, "macros form pairs MY and R0 that face a shared channel")
    halo_hits = 0
    for lx, ly, ux, uy, orient, name, master in all_boxes:
        for row_lx, row_y, row_ux in design.rows:
            if row_y < uy + MACRO_HALO and row_y + 0.27 > ly and row_lx < ux + MACRO_HALO and row_ux > lx - MACRO_HALO:
                halo_hits += 1
    check.expect(halo_hits == 0, f"no row comes within {MACRO_HALO} um of a macro ({halo_hits} found)")

    # Pins
    side_top = core_ly + (a_core_height - strip)
    if derivative:
        side_top = core_uy
    first_macro = boxes[0][0]
    gaps = [(boxes[i][2], boxes[i + 1][0]) for i in range(len(boxes) - 1) if boxes[i][4] == "N"]
    clock_gap = max(gaps, key=lambda gap: gap[1] - gap[0])
    order = read_pin_order(arguments.pin_order)
    missing = sorted(set(order) - set(design.pins))
    check.expect(not missing, f"every pin of the pin order is a port ({len(order)} pins)"
                 + (": " + ", ".join(missing[:8]) if missing else ""))
    wrong = []
    for name, pin in design.pins.items():
        if pin is None:
            wrong.append(f"{name} unplaced")
            continue
        layer, x, y = pin
        edge = ("west" if x <= die_lx + 0.1 else "east" if x >= die_ux - 0.1 else
                "south" if y <= die_ly + 0.1 else "north" if y >= die_uy - 0.1 else "inside")
        expected = [side for side, pattern in EDGES.items() if pattern.match(name)]
        if not expected or edge != expected[0]:
            wrong.append(f"{name} on the {edge} edge")
            continue
        if name not in order:
            wrong.append(f"{name} is not in the pin order")
            continue
        order_edge, order_layer, _ = order[name]
        want_x, want_y = expected_place(order[name], design.die)
        if order_edge != edge:
            wrong.append(f"{name} on the {edge} edge, the pin order says {order_edge}")
        if layer != order_layer:
            wrong.append(f"{name} on {layer}, the pin order says {order_layer}")
        if abs(x - want_x) > 0.05 or abs(y - want_y) > 0.05:
            wrong.append(f"{name} at ({x:.3f}, {y:.3f}), the pin order says ({want_x:.3f}, {want_y:.3f})")
        if edge in ("west", "east") and y > side_top:
            wrong.append(f"{name} above revision B's core")
        if edge == "south" and SOUTH_WEST.match(name) and x > first_macro:
            wrong.append(f"{name} outside the south-west gap")
        if name == "clk" and not clock_gap[0] < x < clock_gap[1]:
            wrong.append("clk outside the gap at the macro row's centre")
    check.expect(not wrong, "pins by edge, layer and place as the pin order gives them" + (": " + ", ".join(wrong[:8]) if wrong else ""))
    disorder = []
    buses = {}
    for name, pin in design.pins.items():
        match = re.match(r"(\w+)\[(\d+)\]$", name)
        if match and pin:
            buses.setdefault((match.group(1), pin[0]), []).append((int(match.group(2)), pin))
    for bus, bits in buses.items():
        bits.sort()
        along = [p[2] if p[1] <= die_lx + 0.1 or p[1] >= die_ux - 0.1 else p[1] for _, p in bits]
        if along != sorted(along):
            disorder.append(" on ".join(bus))
    check.expect(not disorder, "bus pins in bit order on each layer" + (": " + ", ".join(disorder) if disorder else ""))

    # Routing layers
    flow_text = open(os.path.join(arguments.flow, "floorplan.tcl")).read()
    check.expect("set_routing_layers -signal M1-M7" in flow_text, "the flow routes signals on M1 to M7")
    high = [n for n, p in design.pins.items() if p and p[0] not in SIGNAL_LAYERS]
    check.expect(not high, "signal pins lie on M1 to M7")

    # Scan chains
    listed = {}
    for line in open(arguments.chains):
        fields = line.split()
        listed[int(fields[0])] = [unescape(f) for f in fields[1:]]
    check.expect(sorted(listed) == list(range(12)), "12 chains are recorded")
    lengths = {}
    ends_ok = True
    domains_ok = True
    for index in range(12):
        chain = trace_chain(design, index)
        if not check.expect(chain is not None, f"chain {index} runs from scan_in[{index}] to scan_out[{index}]"):
            continue
        lengths[index] = len(chain)
        expected_clock = "hclk" if index == 11 else "clk"
        roots = {clock_root(design, inst) for inst in chain}
        if roots != {expected_clock}:
            domains_ok = False
            print(f"      chain {index} clocks: {sorted(str(r) for r in roots)}")
        if "meta_q" in chain[-1]:
            ends_ok = False
            print(f"      chain {index} ends on {chain[-1]}")
    core_lengths = [lengths[i] for i in range(11) if i in lengths]
    check.expect(len(core_lengths) == 11 and max(core_lengths) - min(core_lengths) <= 1,
                 f"the 11 clk chains are balanced ({min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops)")
    check.expect(domains_ok, "chains 0 to 10 shift on clk and chain 11 on hclk")
    check.expect(ends_ok, "no chain ends on a synchronizer's first stage")
    unchained = [n for n, (m, _) in design.components.items() if m.startswith("SDFH") and not SPARE.match(n)]
    check.expect(sum(lengths.values()) == len(unchained), f"every one of {len(unchained)} scan flops is in a chain")

    print(f"floorplan check: {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
