import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
args = parser.parse_args()

failures = []


def figure(figures, name):
    value = figures.get(name)
    if not isinstance(value, (int, float)):
        failures.append(f"no figure {name} in {args.report}")
        return None
    return float(value)


with open(args.report) as report_file:
    report = json.load(report_file)
figures = report.get("figures", {})
names = ["power_mw", "clock_power_mw", "macro_power_mw", "pad_power_mw",
         "clock_arrival_core_clk_func_ss_100C_1v60_ns", "clock_arrival_ring_clk_func_ss_100C_1v60_ns"]
values = {name: figure(figures, name) for name in names}

# clock cells by the names that the tree builder and the balance step give them
kinds = [("tree", "clkbuf_", "tree builder's buffers and inverters"),
         ("gate", "clock_gate_delay_", "balance cells below gates"),
         ("balance", "clock_balance_", "balance cells at leaves")]
counts = {kind: {} for kind, _, _ in kinds}
# routed length of the clock nets, from the points of each wire segment
section = None
clock_wire = 0
net_lines = []
units = 1000
with open(args.def_file) as layout:
    for line in layout:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith(("COMPONENTS", "NETS")):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        elif section == "NETS":
            net_lines.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(net_lines)
                net_lines = []
                if "+ USE CLOCK" not in text:
                    continue
                for segment in re.split(r"\bNEW\b|\+ ROUTED", text)[1:]:
                    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", segment)
                    x = y = None
                    for point_x, point_y in points:
                        next_x = x if point_x == "*" else int(point_x)
                        next_y = y if point_y == "*" else int(point_y)
                        if x is not None:
                            clock_wire += abs(next_x - x) + abs(next_y - y)
                        x, y = next_x, next_y
        elif section == "COMPONENTS":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if not match:
                continue
            name, master = match.groups()
            kind = next((kind for kind, prefix, _ in kinds if name.startswith(prefix)), None)
            if kind:
                counts[kind][master] = counts[kind].get(master, 0) + 1
for kind in ["tree", "balance"]:
    if not counts[kind]:
        failures.append(f"no {kind} cells in {args.def_file}")
if clock_wire == 0:
    failures.append(f"no routed clock wire in {args.def_file}")

if failures:
    for failure in failures:
        print(f"FAIL  {failure}")
    print("clock baseline: FAIL")
    sys.exit(1)

cell_power = values["power_mw"] - values["macro_power_mw"] - values["pad_power_mw"]
print(f"run {report.get('name')} verdict {report.get('verdict')}")
print(f"clock network power {values['clock_power_mw']:.2f} mW of {cell_power:.2f} mW standard-cell power "
      f"({100 * values['clock_power_mw'] / cell_power:.1f}%), {values['power_mw']:.2f} mW in all")
print(f"insertion at ss: core_clk {values['clock_arrival_core_clk_func_ss_100C_1v60_ns']:.3f} ns, "
      f"ring_clk {values['clock_arrival_ring_clk_func_ss_100C_1v60_ns']:.3f} ns")
for kind, _, label in kinds:
    total = sum(counts[kind].values())
    detail = ", ".join(f"{count} {master.replace('sky130_fd_sc_hd__', '')}"
                       for master, count in sorted(counts[kind].items(), key=lambda item: -item[1]))
    print(f"{label}: {total} ({detail})")
print(f"routed clock wire: {clock_wire / units / 1000:.1f} mm")
print("clock baseline: PASS")
