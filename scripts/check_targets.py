#!/usr/bin/env python3
"""Nancy-DAM target check"""
import argparse
import os
import re
import sys

SLVT_LIMIT = 32.0
START_UTILIZATION = {"A": 41.0, "B": 47.0}
ROW_HEIGHT = 0.27
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"SDFH")
PLAIN_FLOP = re.compile(r"(DFF|DHL|DLL|SDF)")
CLOCK_GATE = re.compile(r"ICG")
# Spare cells stay out of the chains and gate no clock.
SPARE = re.compile(r"spare_\d+_\d+$")
# Hold repair may use the kit's delay cells and RVT buffers.
HOLD_CELL = re.compile(r"^(HB[1-4]xp67|BUFx[234])$")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"(INV|CKINV)")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(";", text.index("module")) + 1:]
        self.path = path
        self.cells = {}
        self.pins = {}
        self.drivers = {}
        for match in INSTANCE.finditer(body):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "inout", "assign"):
                continue
            name = name.strip()
            self.cells[name] = master
            pins = {pin: net.strip() for pin, net in CONNECTION.findall(connections)}
            self.pins[name] = pins
            if "Y" in pins:
                self.drivers[pins["Y"]] = name
        declared = len(re.findall(r"^\s*\w+_ASAP7_75t_(?:L|SL|R)\s", body, re.M))
        self.unread = declared - sum(1 for m in self.cells.values() if "_ASAP7_75t_" in m)

    def standard_cells(self):
        for name, master in self.cells.items():
            match = re.match(r"(\w+)_ASAP7_75t_(L|SL|R)$", master)
            if match and not PHYSICAL.match(master):
                yield name, match.group(1), match.group(2)

    def source(self, net):
        """Port or cell behind the buffers and inverters that drive a net, and the inversions on the way"""
        inversions = 0
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return net, inversions
            master = self.cells[driver]
            if not BUFFER.match(master) and not INVERTER.match(master):
                return driver, inversions
            inversions += bool(INVERTER.match(master))
            net = self.pins[driver].get("A")
        return None, inversions


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, condition, what):
        print(("pass  " if condition else "FAIL  ") + what)
        if not condition:
            self.failures += 1
        return condition


def cell_areas():
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lef")
    files = [f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
    files += [f"{macro}.lef" for macro in ("fakeram7_256x32", "fakeram7_128x64", "fakeregfile_128x64")]
    areas = {}
    for name in files:
        text = open(os.path.join(lef_dir, name)).read()
        for match in re.finditer(r"^MACRO (\S+)\s.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            areas[match.group(1)] = float(match.group(2)) * float(match.group(3))
    return areas


def core_area(def_file):
    text = open(def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(int(x), int(y), int(x) + int(count) * int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) \d+ ;", text, re.M)]
    if not rows:
        raise ValueError(f"no rows in {def_file}")
    width = (max(r[2] for r in rows) - min(r[0] for r in rows)) / units
    height = (max(r[1] for r in rows) - min(r[1] for r in rows)) / units + ROW_HEIGHT
    return width * height


def vt_mix(check, netlist):
    counts = {"L": 0, "SL": 0, "R": 0}
    rvt_masters = set()
    for name, base, vt in netlist.standard_cells():
        counts[vt] += 1
        if vt == "R":
            rvt_masters.add(base)
    total = sum(counts.values())
    if not check.expect(total > 0 and netlist.unread == 0,
                        f"{total} cells read from {netlist.path}, {netlist.unread} left unread"):
        return
    share = {vt: 100.0 * count / total for vt, count in counts.items()}
    print("      " + ", ".join(f"{VT_NAMES[vt]} {counts[vt]} ({share[vt]:.1f}%)" for vt in counts))
    check.expect(share["SL"] <= SLVT_LIMIT, f"SLVT share {share['SL']:.1f}% is at most {SLVT_LIMIT:.0f}%")
    check.expect(all(CLOCK_GATE.match(master) or HOLD_CELL.match(master) for master in rvt_masters),
                 "RVT cells are clock gates, delay cells and buffers only"
                 + ("" if not rvt_masters else f" ({', '.join(sorted(rvt_masters))})"))


def netlist_area(check, netlist, areas):
    masters = [m for m in netlist.cells.values() if not re.match(r"(FILLER|DECAP)", m)]
    missing = sorted({m for m in masters if m not in areas})
    check.expect(not missing, "every cell has a LEF size" + (f" ({missing[0]})" if missing else ""))
    return sum(areas.get(m, 0.0) for m in masters)


def scan_structure(check, netlist, registers, gates):
    functional = {n: m for n, m in netlist.cells.items() if not SPARE.match(n)}
    scan = [n for n, m in functional.items() if SCAN_FLOP.match(m)]
    plain = [n for n, m in functional.items() if PLAIN_FLOP.match(m) and not SCAN_FLOP.match(m)]
    check.expect(not plain and len(scan) == registers,
                 f"full scan: {len(scan)} scan flops for {registers} synthesized registers, {len(plain)} others"
                 + (f" ({plain[0]})" if plain else ""))
    clock_gates = [n for n, m in functional.items() if CLOCK_GATE.match(m)]
    open_gates = []
    for name in clock_gates:
        source, inversions = netlist.source(netlist.pins[name].get("SE"))
        if source != "scan_en" or inversions % 2:
            open_gates.append(name)
    check.expect(len(clock_gates) == gates and not open_gates,
                 f"{len(clock_gates)} clock gates of {gates} take their test enable from scan_en"
                 + (f" ({len(open_gates)} do not, as {open_gates[0]})" if open_gates else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--revision", choices=["A", "B"], required=True)
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the revision")
    parser.add_argument("--netlist", action="append", required=True, help="stitched netlist, placed or final")
    arguments = parser.parse_args()
    print(f"target check: revision {arguments.revision}")
    check = Check()
    areas = cell_areas()

    # Vt mix and the synthesized area
    print(f"reading {arguments.synth}")
    synth = Netlist(arguments.synth)
    vt_mix(check, synth)
    synth_area = netlist_area(check, synth, areas)
    registers = sum(1 for m in synth.cells.values() if PLAIN_FLOP.match(m))
    gates = sum(1 for m in synth.cells.values() if CLOCK_GATE.match(m))

    # Starting utilization
    # The floorplan check holds the placed utilization to the plan. This one
    # holds the synthesized area to the specification's figure, to the percent.
    core = core_area(arguments.def_file)
    utilization = 100.0 * synth_area / core
    target = START_UTILIZATION[arguments.revision]
    check.expect(abs(utilization - target) < 0.5,
                 f"synthesized cells and macros ({synth_area:.1f} um2) fill {utilization:.2f}% of the core, "
                 f"{target:.0f}% wanted")

    # Stitched netlists
    for path in arguments.netlist:
        print(f"reading {path}")
        netlist = Netlist(path)
        vt_mix(check, netlist)
        scan_structure(check, netlist, registers, gates)
        area = netlist_area(check, netlist, areas)
        print(f"note  cells, taps and macros fill {100.0 * area / core:.2f}% of the core")
        spares = [m for n, m in netlist.cells.items() if SPARE.match(n)]
        if spares:
            spare_area = sum(areas.get(m, 0.0) for m in spares)
            logic = sum(1 for m in netlist.cells.values() if not PHYSICAL.match(m))
            with_spares = 100.0 * (synth_area + spare_area) / core
            print(f"note  {len(spares)} spare cells ({spare_area:.1f} um2) beside {logic - len(spares)} others, "
                  f"{100.0 * len(spares) / (logic - len(spares)):.2f}% of them")
            check.expect(abs(with_spares - target) < 0.5,
                         f"synthesized cells, macros and spares ({synth_area + spare_area:.1f} um2) fill "
                         f"{with_spares:.2f}% of the core, {target:.0f}% wanted")

    print(f"target check: {check.failures} failed")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
