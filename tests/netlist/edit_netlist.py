#!/usr/bin/env python3
"""Faults planted in a netlist copy"""
import argparse
import re
import sys


def statement(text, instance):
    """Start and end of an instance's statement"""
    name = re.escape(instance if not re.search(r"[^\w]", instance) else "\\" + instance)
    match = re.search(rf"^\s*\w+\s+{name}\s*\(", text, re.M)
    if not match:
        sys.exit(f"edit: no instance {instance}")
    return match.start(), text.index(");", match.end()) + 2


def pin_net(text, instance, pin):
    start, end = statement(text, instance)
    match = re.compile(rf"\.{pin}\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)").search(text, start, end)
    if not match:
        sys.exit(f"edit: {instance} has no pin {pin}")
    return match


def set_pin(text, instance, pin, net):
    match = pin_net(text, instance, pin)
    return text[:match.start(1)] + net + text[match.end(1):]


def swap_scan(text, arguments):
    chains = {}
    for line in open(arguments.chains):
        fields = line.split()
        chains[int(fields[0])] = [name.replace("\\", "") for name in fields[1:]]
    chain = chains[arguments.chain]
    first, second = (chain[position] for position in arguments.positions)

    # Swap the scan inputs of two flops of one chain
    first_net = pin_net(text, first, "SI").group(1).strip()
    second_net = pin_net(text, second, "SI").group(1).strip()
    text = set_pin(text, first, "SI", second_net)
    text = set_pin(text, second, "SI", first_net)
    print(f"edit: chain {arguments.chain}, SI of flops {arguments.positions[0]} and {arguments.positions[1]} "
          f"swapped ({first} takes {second_net}, {second} takes {first_net})")
    return text


def drop_reset(text, arguments):
    # Feed the register its own output instead of its reset logic
    output = pin_net(text, arguments.instance, "QN").group(1).strip()
    old = pin_net(text, arguments.instance, "D").group(1).strip()
    print(f"edit: {arguments.instance} D taken off {old} and tied to its own QN {output}")
    return set_pin(text, arguments.instance, "D", output)


def move_pin(text, arguments):
    # Tie one pin of an instance to the net of another of its pins
    old = pin_net(text, arguments.instance, arguments.pin).group(1).strip()
    net = pin_net(text, arguments.instance, arguments.to_pin).group(1)
    print(f"edit: {arguments.instance} {arguments.pin} taken off {old} and tied to the net of "
          f"{arguments.to_pin}, {net.strip()}")
    return set_pin(text, arguments.instance, arguments.pin, net)


def force_slvt(text, arguments):
    # Turn every Nth LVT cell into its SLVT twin
    count = 0

    def swap(match):
        nonlocal count
        count += 1
        return match.group(1) + ("_ASAP7_75t_SL" if count % arguments.every == 0 else "_ASAP7_75t_L")

    text = re.sub(r"^(\s*(?!TAPCELL|FILLER|DECAP)\w+)_ASAP7_75t_L(?=\s)", swap, text, flags=re.M)
    print(f"edit: {count // arguments.every} of {count} LVT cells turned SLVT")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    commands = parser.add_subparsers(dest="command", required=True)
    scan = commands.add_parser("swap-scan")
    scan.add_argument("--chains", required=True)
    scan.add_argument("--chain", type=int, required=True)
    scan.add_argument("--positions", type=int, nargs=2, required=True)
    reset = commands.add_parser("drop-reset")
    reset.add_argument("--instance", required=True)
    move = commands.add_parser("move-pin")
    move.add_argument("--instance", required=True)
    move.add_argument("--pin", required=True)
    move.add_argument("--to-pin", required=True)
    slvt = commands.add_parser("force-slvt")
    slvt.add_argument("--every", type=int, default=3)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    edit = {"swap-scan": swap_scan, "drop-reset": drop_reset, "move-pin": move_pin,
            "force-slvt": force_slvt}[arguments.command]
    changed = edit(text, arguments)
    if changed == text:
        sys.exit("edit: the netlist is unchanged")
    open(arguments.output, "w").write(changed)


if __name__ == "__main__":
    main()
