#!/usr/bin/env python3
"""Splice the wiring of a metal-only change into the start layout's DEF.

The scratch session lists the pins that move, the statements that it cut
from each changed net and the nets whose routing it made; everything else in
the start DEF is copied unchanged.
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"reset eco splice: FAIL, {message}")


def read_nets(lines):
    """Net entries of the NETS section: name -> (first line, last line)."""
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    nets = {}
    index = start + 1
    while index < end:
        match = re.match(r"\s*- (\S+) ", lines[index])
        if not match:
            fail(f"line {index + 1} does not start a net: {lines[index].strip()}")
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        nets[match.group(1)] = (first, index)
        index += 1
    return nets


def split_entry(entry):
    """A net entry as its head (name, pins and properties) and its statements."""
    text = " ".join(line.strip() for line in entry)
    text = text.rstrip(";").strip()
    if "+ ROUTED " not in text:
        return text, []
    head, routing = text.split("+ ROUTED ", 1)
    statements = [part.strip() for part in routing.split(" NEW ")]
    return head.strip(), statements


def label(statement):
    tokens = statement.split()
    if "RECT" in tokens or tokens[-1] == ")":
        return tokens[0]
    return tokens[-1]


def write_entry(head, statements):
    lines = [f"    {head}"]
    for number, statement in enumerate(statements):
        lines.append(f"      {'+ ROUTED' if number == 0 else 'NEW'} {statement}")
    lines[-1] += " ;"
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True)
    parser.add_argument("--scratch", required=True)
    parser.add_argument("--splice", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    lines = open(args.start).read().split("\n")
    scratch = open(args.scratch).read().split("\n")
    nets = read_nets(lines)
    scratch_nets = read_nets(scratch)

    moves, counts, cuts, routes = [], {}, {}, []
    for line in open(args.splice):
        fields = line.split()
        if fields[0] == "move":
            moves.append(fields[1:])
        elif fields[0] == "net":
            counts[fields[1]] = (int(fields[2]), fields[3].split(",") if len(fields) > 3 else [])
            cuts.setdefault(fields[1], set())
        elif fields[0] == "cut":
            cuts[fields[1]].add(int(fields[2]))
        elif fields[0] == "route":
            routes.append(fields[1:])
        else:
            fail(f"unknown line in {args.splice}: {line.strip()}")

    heads, statements = {}, {}
    for name in counts:
        if name not in nets:
            fail(f"no net {name} in {args.start}")
        first, last = nets[name]
        heads[name], statements[name] = split_entry(lines[first:last + 1])
        count, labels = counts[name]
        found = [label(statement) for statement in statements[name]]
        if len(found) != count or found != labels:
            fail(f"the DEF statements of {name} do not match the shapes that the scratch session cut")

    # pins
    for inst, pin, old, new in moves:
        connection = f"( {inst} {pin} )"
        if connection not in heads[old]:
            fail(f"{connection} is not on {old}")
        heads[old] = heads[old].replace(f" {connection}", "", 1)
        pins_end = heads[new].find(" +")
        pins_end = len(heads[new]) if pins_end < 0 else pins_end
        heads[new] = f"{heads[new][:pins_end]} {connection}{heads[new][pins_end:]}"
        print(f"moved {inst}/{pin} from {old} to {new}")

    # wiring
    for name in counts:
        kept = [s for number, s in enumerate(statements[name]) if number not in cuts[name]]
        print(f"{name}: {len(statements[name]) - len(kept)} statements cut, {len(kept)} kept")
        statements[name] = kept
    for name, source in routes:
        if source not in scratch_nets:
            fail(f"no routed net {source} in {args.scratch}")
        first, last = scratch_nets[source]
        _, added = split_entry(scratch[first:last + 1])
        if not added:
            fail(f"{source} has no wiring in {args.scratch}")
        statements[name] += added
        print(f"{name}: {len(added)} statements routed")

    out = []
    replaced = {nets[name][0]: name for name in counts}
    skip_to = -1
    for index, line in enumerate(lines):
        if index <= skip_to:
            continue
        if index in replaced:
            name = replaced[index]
            out += write_entry(heads[name], statements[name])
            skip_to = nets[name][1]
        else:
            out.append(line)
    with open(args.out, "w") as file:
        file.write("\n".join(out))


if __name__ == "__main__":
    main()
