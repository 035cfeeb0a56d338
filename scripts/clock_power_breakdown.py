import argparse
import collections
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="folder of one sign-off run (report.json, power/, activity/, parasitics/)")
parser.add_argument("--def", dest="def_file", required=True, help="routed DEF that the run judged")
parser.add_argument("--lib", action="append", required=True, help="tt Liberty files of the cells and macros")
parser.add_argument("--gates", help="write one line per gate to this TSV")
parser.add_argument("--root-gate", default="u_core_gate.u_cell")
parser.add_argument("--tolerance", type=float, default=0.001, help="largest share by which the sections may miss clock_power_mw")
args = parser.parse_args()

failures = []
OUTPUT_PINS = {"X", "Y", "Q", "GCLK", "Q_N"}


def fail(text):
    failures.append(text)


def finish():
    for text in failures:
        print(f"FAIL  {text}")
    print("clock power breakdown: FAIL")
    sys.exit(1)


# --- sign-off figures and groups
with open(f"{args.signoff}/report.json") as handle:
    report = json.load(handle)
clock_power_mw = report.get("figures", {}).get("clock_power_mw")
if not isinstance(clock_power_mw, (int, float)):
    fail("report.json has no clock_power_mw")
    finish()

clock_group = set()
with open(f"{args.signoff}/power/clocks.log") as handle:
    for line in handle:
        if line.startswith("GROUP clock "):
            clock_group.add(line.split()[2])
if not clock_group:
    fail("power/clocks.log has no GROUP clock lines")
    finish()

power = {}
with open(f"{args.signoff}/power/instances.tsv") as handle:
    header = handle.readline().rstrip("\n").split("\t")
    if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"power/instances.tsv header is {header}")
        finish()
    for number, line in enumerate(handle, 2):
        fields = line.rstrip("\n").split("\t")
        if len(fields) < 6:
            fail(f"power/instances.tsv line {number} unparsed")
            continue
        if fields[0] in clock_group:
            power[fields[0]] = (fields[1], *[float(value) * 1e3 for value in fields[2:6]])
missing = clock_group - set(power)
if missing:
    fail(f"{len(missing)} clock group instances have no power line, such as {sorted(missing)[0]}")

# --- activity: density of each clock gate's input and output
density = {}
pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
with open(f"{args.signoff}/activity/activity.tcl") as handle:
    for line in handle:
        match = pattern.match(line)
        if match:
            density[match.group(1).replace("\\", "")] = float(match.group(2))
if not density:
    fail("activity/activity.tcl has no activity lines")

# --- Liberty pin capacitance of every input pin
pin_cap = {}
for lib in args.lib:
    cell = pin = None
    with open(lib) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                cell, pin = match.group(1), None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r'\s*capacitance\s*:\s*([0-9.eE+-]+)', line)
            if match and cell and pin and (cell, pin) not in pin_cap:
                pin_cap[(cell, pin)] = float(match.group(1))

# --- DEF: instances with their masters and places, and the clock nets
masters, places = {}, {}
nets = {}
units = 1000
section = None
current = None
with open(args.def_file) as handle:
    for line in handle:
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        elif section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", line)
            if match:
                name, master, rest = match.groups()
                masters[name.replace("\\", "")] = master
                place = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
                if place:
                    places[name.replace("\\", "")] = (int(place.group(1)) / units, int(place.group(2)) / units)
        elif section == "nets":
            match = re.match(r"\s*-\s+(\S+)(.*)", line)
            if match:
                current = match.group(1).replace("\\", "")
                nets[current] = []
                rest = match.group(2)
            elif current is not None and line.lstrip().startswith("("):
                rest = line
            else:
                rest = ""
            if current is not None:
                for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest):
                    if not inst.lstrip("-").isdigit():
                        nets[current].append((inst.replace("\\", ""), pin))
            if line.rstrip().endswith(";"):
                current = None
if not masters or not nets:
    fail(f"{args.def_file}: no components or nets read")
    finish()

driver_net = {}   # instance -> its output net
net_loads = {}
for net, pins in nets.items():
    loads = []
    for inst, pin in pins:
        if inst == "PIN":
            continue
        if pin in OUTPUT_PINS:
            driver_net.setdefault(inst, net)
        else:
            loads.append((inst, pin))
    net_loads[net] = loads
input_net = collections.defaultdict(dict)
for net, loads in net_loads.items():
    for inst, pin in loads:
        input_net[inst][pin] = net

# --- extracted capacitance of each net (SPEF total, wires and coupling, no pins)
wire_cap = {}
name_map = {}
with open(f"{args.signoff}/parasitics/tt_025C_1v80.spef") as handle:
    in_map = False
    for line in handle:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(maxsplit=1)
                name_map[key] = name.strip().replace("\\", "")
                continue
            if line.strip() == "":
                continue
            in_map = False
        if line.startswith("*D_NET"):
            _, key, cap = line.split()[:3]
            wire_cap[name_map.get(key, key.replace("\\", ""))] = float(cap)
if not wire_cap:
    fail("the tt extraction has no *D_NET lines")

# --- walk the tree from the clock ports
section_of = {}
gate_info = {}


def walk(net, section_name):
    stack = [(net, section_name)]
    while stack:
        net, section_name = stack.pop()
        for inst, pin in net_loads.get(net, []):
            if inst not in clock_group or inst in section_of:
                continue
            master = masters.get(inst, "")
            out = driver_net.get(inst)
            if "sdlclkp" in master or "dlclkp" in master:
                # the gate cell belongs to the section that clocks it
                section_of[inst] = section_name
                below = "distribution" if inst == args.root_gate else f"gate {inst}"
                gate_info[inst] = {"parent": section_name, "section": below}
                if out:
                    stack.append((out, below))
            elif "mux2" in master:
                section_of[inst] = "ring"
                if out:
                    stack.append((out, "ring"))
            else:
                section_of[inst] = section_name
                if out:
                    stack.append((out, section_name))


for port, start in [("core_clk", "trunk"), ("ring_clk", "ring")]:
    if port not in nets:
        fail(f"no net {port} in the DEF")
        continue
    walk(port, start)
unreached = clock_group - set(section_of)
if unreached:
    fail(f"{len(unreached)} clock group instances not reached from the clock ports, such as {sorted(unreached)[0]}")

if failures:
    finish()

# --- sum by section and kind
KINDS = ["internal", "wire", "sinks", "tree"]
totals = collections.defaultdict(lambda: collections.Counter())
balance = collections.Counter()
for inst, sec in section_of.items():
    cell, internal, switching, leakage, total = power[inst]
    out = driver_net.get(inst)
    sink_cap = tree_cap = 0.0
    for load, pin in net_loads.get(out, []):
        cap = pin_cap.get((masters.get(load, ""), pin))
        if cap is None:
            fail(f"no Liberty capacitance for {masters.get(load)} pin {pin} on {out}")
            continue
        if load in section_of:
            tree_cap += cap
        else:
            sink_cap += cap
    wire = wire_cap.get(out, 0.0) if out is not None else 0.0
    if out is not None and out not in wire_cap:
        fail(f"net {out} has no extraction")
    load_cap = wire + sink_cap + tree_cap
    # a gate cell's internal power counts where its clock comes from, its
    # output's switching in its own tree; switching is split by capacitance,
    # the extracted wire against the Liberty pins of the loads
    own = gate_info[inst]["section"] if inst in gate_info else sec
    parts = {"internal": internal + leakage}
    for kind, cap in [("wire", wire), ("sinks", sink_cap), ("tree", tree_cap)]:
        parts[kind] = switching * cap / load_cap if load_cap > 0 else 0.0
    totals[sec]["internal"] += parts["internal"]
    for kind in ["wire", "sinks", "tree"]:
        totals[own][kind] += parts[kind]
    totals[sec]["cells"] += 1
    if inst.startswith(("clock_balance_", "clock_gate_delay_")):
        balance["cells"] += 1
        for kind in KINDS:
            balance[kind] += parts[kind]

grand = sum(counts[kind] for counts in totals.values() for kind in KINDS)
if abs(grand - clock_power_mw) > args.tolerance * clock_power_mw:
    fail(f"sections add up to {grand:.3f} mW against clock_power_mw {clock_power_mw:.3f}")

# --- each gate: enable duty, sinks and their span
def gate_sinks(gate):
    sinks = []
    stack = [driver_net.get(gate)]
    seen = set()
    while stack:
        net = stack.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in net_loads.get(net, []):
            if load in section_of and load not in gate_info and "mux2" not in masters.get(load, ""):
                stack.append(driver_net.get(load))
            elif load not in section_of:
                sinks.append(load)
    return sinks


gate_rows = []
for gate, info in gate_info.items():
    sinks = gate_sinks(gate)
    xs = [places[s][0] for s in sinks if s in places]
    ys = [places[s][1] for s in sinks if s in places]
    span = (max(xs) - min(xs) + max(ys) - min(ys)) if xs else 0.0
    clk, gclk = density.get(f"{gate}.CLK"), density.get(f"{gate}.GCLK")
    if clk is None or gclk is None:
        fail(f"no activity for {gate}.CLK or .GCLK")
        duty = float("nan")
    else:
        duty = gclk / clk if clk else 0.0
    sec = totals[info["section"]]
    gate_rows.append((gate, info["parent"], duty, len(sinks), span, sec["cells"],
                      sec["internal"], sec["wire"], sec["sinks"] + sec["tree"]))

if failures:
    finish()

print(f"run {report.get('name')} verdict {report.get('verdict')}: clock_power_mw {clock_power_mw:.3f}, "
      f"{len(clock_group)} clock group instances, sections add up to {grand:.3f} mW")
print(f"{'section':34s} {'cells':>6s} {'internal':>9s} {'wires':>8s} {'sinks':>8s} {'tree in':>8s} {'total':>8s}")


def row(label, counts):
    total = sum(counts[kind] for kind in KINDS)
    print(f"{label:34s} {counts['cells']:6d} {counts['internal']:9.3f} {counts['wire']:8.3f} {counts['sinks']:8.3f} "
          f"{counts['tree']:8.3f} {total:8.3f}")


for name in ["trunk", "distribution", "ring"]:
    row(name, totals[name])
groups = {"free gates' trees": collections.Counter(), "bank gates' trees": collections.Counter(),
          "memory gates' trees": collections.Counter()}
for gate, info in gate_info.items():
    if gate == args.root_gate:
        continue
    memory = any(masters.get(sink, "").startswith("sky130_sram") for sink in gate_sinks(gate))
    label = "free gates' trees" if info["parent"] == "trunk" else "memory gates' trees" if memory else "bank gates' trees"
    groups[label].update(totals[info["section"]])
for label, counts in groups.items():
    row(label, counts)
row("of all sections: balance cells", balance)
kinds = collections.Counter()
for counts in totals.values():
    kinds.update({k: v for k, v in counts.items() if k != "cells"})
print(f"by kind: cell internal and leakage {kinds['internal']:.3f} mW, clock wires {kinds['wire']:.3f} mW, "
      f"register and memory clock pins {kinds['sinks']:.3f} mW, tree cell inputs {kinds['tree']:.3f} mW")
gate_rows.sort(key=lambda r: -(r[6] + r[7] + r[8]))
print("largest gate subtrees (gate, clocked from, enable duty, sinks, span um, cells, internal, wires, pins, total mW):")
for r in gate_rows[:12]:
    print(f"  {r[0]:44s} {r[1][:12]:12s} {r[2]:5.2f} {r[3]:5d} {r[4]:7.0f} {r[5]:5d} {r[6]:7.3f} {r[7]:7.3f} {r[8]:7.3f} {r[6] + r[7] + r[8]:7.3f}")
if args.gates:
    with open(args.gates, "w") as handle:
        handle.write("gate\tclocked_from\tenable_duty\tsinks\tspan_um\tcells\tinternal_mw\twire_mw\tpins_mw\n")
        for r in sorted(gate_rows):
            handle.write("\t".join([r[0], r[1], f"{r[2]:.4f}", str(r[3]), f"{r[4]:.1f}", str(r[5]),
                                    f"{r[6]:.4f}", f"{r[7]:.4f}", f"{r[8]:.4f}"]) + "\n")
print("clock power breakdown: PASS")
