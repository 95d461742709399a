#!/usr/bin/env python3
"""Drop an output port from the top module of a netlist, keeping its net."""
import re
import sys


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: drop_port.py NETLIST TOP PORT OUT")
    source, top, port, target = sys.argv[1:]
    text = open(source).read()

    # Remove the port from the module header
    header = re.search(r"module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"drop_port: no module {top} in {source}")
    ports = [p.strip() for p in header.group(1).split(",")]
    if port not in ports:
        sys.exit(f"drop_port: {top} has no port {port}")
    kept = ", ".join(p for p in ports if p != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    # Turn its declaration into a wire
    text, count = re.subn(r"\boutput(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                          r"wire\1" + port + ";", text, count=1)
    if count != 1:
        sys.exit(f"drop_port: no output declaration of {port}")

    open(target, "w").write(text)
    print(f"drop_port: {port} removed from {top}")


if __name__ == "__main__":
    main()
