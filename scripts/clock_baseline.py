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
         ("chain", "clock_gate_chain_", "builder's chains moved below their gates"),
         ("gate", "clock_gate_delay_", "balance cells below gates"),
         ("balance", "clock_balance_", "balance cells at leaves")]
counts = {kind: {} for kind, _, _ in kinds}
in_components = False
with open(args.def_file) as layout:
    for line in layout:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components:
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
print("clock baseline: PASS")
