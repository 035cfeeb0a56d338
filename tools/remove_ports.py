#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some ports of its first module turned into wires."""
import re
import sys


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST OUT PORT...")
    source, target, ports = sys.argv[1], sys.argv[2], set(sys.argv[3:])
    text = open(source).read()

    header = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);", text, re.S)
    if header is None:
        sys.exit(f"{source}: no module header")
    names = [name.strip() for name in header.group(2).split(",")]
    missing = ports - set(names)
    if missing:
        sys.exit(f"{source}: no port {' '.join(sorted(missing))}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[:header.start(2)] + kept + text[header.end(2):]

    # the declarations stay as wires, since the cells that drove the ports are kept
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = pattern.subn(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", text, count=1)
        if count == 0:
            sys.exit(f"{source}: no output declaration of {port}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
