#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some cell instances given other names."""
import re
import sys


def fail(message):
    sys.exit(f"rename_cells: {message}")


def main():
    if len(sys.argv) < 4:
        fail("usage: rename_cells.py NETLIST OUT OLD=NEW...")
    source, target, pairs = sys.argv[1], sys.argv[2], sys.argv[3:]
    try:
        text = open(source).read()
    except OSError as error:
        fail(f"cannot read {source}: {error.strerror}")

    for pair in pairs:
        old, separator, new = pair.partition("=")
        if not separator or not old or not new:
            fail(f"{pair}: not OLD=NEW")

        # hierarchical names are escaped identifiers, which end at white space
        instance = re.compile(r"^(\s*\S+\s+)\\" + re.escape(old) + r"(\s)", re.M)
        if re.search(r"\\" + re.escape(new) + r"\s", text):
            fail(f"{source}: {new} is already in use")
        text, count = instance.subn(lambda match: f"{match.group(1)}\\{new}{match.group(2)}", text)
        if count != 1:
            fail(f"{source}: {count} cell instances named {old}, where exactly one was expected")
        if re.search(r"\\" + re.escape(old) + r"\s", text):
            fail(f"{source}: {old} is also the name of something other than a cell")
        print(f"renamed {old} to {new}")

    open(target, "w").write(text)


if __name__ == "__main__":
    main()
