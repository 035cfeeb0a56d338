import argparse
import hashlib
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--dir", required=True, help="folder of the views")
parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
parser.add_argument("--config", required=True, help="sign-off configuration of the release")
parser.add_argument("--top", default="sector_logic")
args = parser.parse_args()

corners = {
    "ss_100C_1v60": (100.0, 1.60),
    "tt_025C_1v80": (25.0, 1.80),
    "ff_n40C_1v95": (-40.0, 1.95),
}
clocks = ["core_clk", "ring_clk"]
supplies = {"VPWR": "POWER", "VGND": "GROUND"}
routing_layers = ["met1", "met2", "met3", "met4"]
strap_layer = "met5"

failures = []


def check(ok, message):
    print(("pass  " if ok else "FAIL  ") + message)
    if not ok:
        failures.append(message)
    return ok


def info(message):
    print("info  " + message)


def some(names, count=3):
    names = sorted(names)
    text = ", ".join(names[:count])
    return text + (", ..." if len(names) > count else "")


def view(name):
    return os.path.join(args.dir, name)


# every view
views = {
    "gds": view(f"{args.top}.gds"),
    "lef": view(f"{args.top}.lef"),
    "netlist": view(f"{args.top}.v"),
    "netlist_pwr": view(f"{args.top}_pwr.v"),
}
for corner in corners:
    views[f"lib_{corner}"] = view(f"{args.top}_{corner}.lib")
for extreme in ["max", "nom", "min"]:
    views[f"spef_{extreme}"] = view(f"{args.top}_{extreme}.spef")
for mode in ["func", "shift", "capture"]:
    views[f"sdc_{mode}"] = view(f"{args.top}_{mode}.sdc")
views["record"] = view(f"{args.top}_constraints.txt")

# the constraints of each mode as the sign-off configuration reads them
with open(args.config, "rb") as config_file:
    config = tomllib.load(config_file)
signoff_sdc = {mode["name"]: mode["sdc"] for mode in config.get("mode", [])}
check(all(len(signoff_sdc.get(mode, [])) == 1 for mode in ["func", "shift", "capture"]),
      f"{args.config} names one constraints file for each of func, shift and capture")
func_sdc = signoff_sdc.get("func", ["constraints/func.sdc"])[0]
views["model_sdc"] = view(f"model_constraints/{os.path.basename(func_sdc)}")
views["model_electrical"] = view("model_constraints/electrical.sdc")

missing = [path for path in views.values() if not os.path.isfile(path) or os.path.getsize(path) == 0]
check(not missing, f"{len(views) - len(missing)} of {len(views)} views present and not empty"
      + (f", missing or empty: {some(missing, 6)}" if missing else ""))
for path in views.values():
    if path not in missing:
        info(f"{os.path.basename(path):32s} {os.path.getsize(path):>12,d} bytes")


def readable(key):
    return views[key] not in missing


# netlist ports
def netlist_ports(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+" + re.escape(args.top) + r"\b(.*?)\bendmodule\b", text, re.S)
    if not header:
        return None
    ports = {}
    for direction, msb, lsb, name in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", header.group(1), re.M):
        if msb:
            for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


ports = {}
for key in ["netlist", "netlist_pwr"]:
    if readable(key):
        found = netlist_ports(views[key])
        if check(bool(found), f"{os.path.basename(views[key])} declares the ports of {args.top}"):
            ports[key] = found
signal_ports = {}
if "netlist" in ports:
    signal_ports = {name: direction for name, direction in ports["netlist"].items() if name not in supplies}
    info(f"netlist: {len(signal_ports)} signal ports")
    check(not set(supplies) & set(ports["netlist"]), "netlist without supply pins has no VPWR or VGND port")
if "netlist_pwr" in ports:
    check(set(supplies) <= set(ports["netlist_pwr"]), "netlist with supply pins has VPWR and VGND ports")
    if "netlist" in ports:
        extra = set(ports["netlist_pwr"]) - set(ports["netlist"]) - set(supplies)
        lost = set(ports["netlist"]) - set(ports["netlist_pwr"])
        check(not extra and not lost, "both netlists have the same signal ports"
              + (f", differing: {some(extra | lost)}" if extra or lost else ""))


# die of the routed layout
die = None
def_met5_nets = []
if os.path.isfile(args.def_file):
    units = 1000.0
    section = ""
    with open(args.def_file) as def_text:
        for line in def_text:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and "MICRONS" in words:
                units = float(words[words.index("MICRONS") + 1])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                die = [value / units for value in numbers[:4]]
            elif words[0] == "NETS":
                section = "nets"
            elif words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                section = ""
            elif section == "nets":
                if words[0] == "-":
                    net = words[1]
                elif strap_layer in words and (not def_met5_nets or def_met5_nets[-1] != net):
                    def_met5_nets.append(net)
if check(die is not None, f"die area read from {args.def_file}"):
    check(not def_met5_nets, f"no signal wires on {strap_layer} in the routed layout, which the abstract leaves open"
          + (f": {len(def_met5_nets)} nets, such as {some(def_met5_nets)}" if def_met5_nets else ""))


# abstract
lef_pins = {}
lef_obs = set()
lef_size = None
if readable("lef"):
    macro = None
    pin = None
    layer = None
    in_obs = False
    for line in open(views["lef"]):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro != args.top:
            continue
        elif words[0] == "SIZE":
            lef_size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
            lef_pins[pin] = {"use": "SIGNAL", "rects": []}
        elif words[0] == "OBS":
            in_obs = True
        elif words[0] == "USE" and pin:
            lef_pins[pin]["use"] = words[1]
        elif words[0] == "LAYER":
            layer = words[1]
            if in_obs:
                lef_obs.add(layer)
        elif words[0] == "RECT" and pin and not in_obs:
            lef_pins[pin]["rects"].append((layer, *[float(value) for value in words[1:5]]))
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            layer = None
        elif words[0] == "END" and in_obs and len(words) == 1:
            in_obs = False
        elif words[0] == "END" and len(words) > 1 and words[1] == args.top:
            macro = None
    check(lef_size is not None, f"abstract has the macro {args.top} with a size")
    check(bool(lef_pins), f"abstract has {len(lef_pins)} pins")

if lef_size and die:
    width, height = die[2] - die[0], die[3] - die[1]
    check(abs(lef_size[0] - width) < 0.0005 and abs(lef_size[1] - height) < 0.0005,
          f"abstract size {lef_size[0]:.3f} x {lef_size[1]:.3f} um equals the die {width:.3f} x {height:.3f} um")

if lef_pins:
    for key, found in ports.items():
        without = [name for name in found if name not in lef_pins]
        bare = [name for name in found if name in lef_pins and not lef_pins[name]["rects"]]
        check(not without, f"every port of {os.path.basename(views[key])} is a pin of the abstract"
              + (f": {len(without)} missing, {some(without)}" if without else ""))
        check(not bare, f"every pin of {os.path.basename(views[key])} has a shape on a layer"
              + (f": {len(bare)} without, {some(bare)}" if bare else ""))
    if "netlist_pwr" in ports:
        strangers = set(lef_pins) - set(ports["netlist_pwr"])
        check(not strangers, "the abstract has no pin that the netlists lack"
              + (f": {some(strangers)}" if strangers else ""))

    # edges and layers of the signal pins
    if lef_size:
        edges = {}
        off_edge = []
        for name, pin in lef_pins.items():
            if name in supplies or not pin["rects"]:
                continue
            layer, x1, y1, x2, y2 = pin["rects"][0]
            touching = [edge for edge, on in [("west", x1 <= 0.0005), ("east", x2 >= lef_size[0] - 0.0005),
                                              ("south", y1 <= 0.0005), ("north", y2 >= lef_size[1] - 0.0005)] if on]
            if len(touching) != 1:
                off_edge.append(name)
                continue
            edges.setdefault((touching[0], layer), []).append(name)
        check(not off_edge, "every signal pin lies on one edge of the block"
              + (f": {len(off_edge)} elsewhere, {some(off_edge)}" if off_edge else ""))
        for (edge, layer), names in sorted(edges.items()):
            info(f"{edge:5s} edge: {len(names):5d} pins on {layer}")

    # supply straps
    for name, use in supplies.items():
        pin = lef_pins.get(name)
        if not check(pin is not None and pin["use"] == use and pin["rects"],
                     f"{name} is a {use.lower()} pin of the abstract with shapes"):
            continue
        layers = {rect[0] for rect in pin["rects"]}
        full = [rect for rect in pin["rects"] if lef_size and rect[1] <= 0.0005 and rect[3] >= lef_size[0] - 0.0005]
        check(layers == {strap_layer}, f"{name} pin shapes on {strap_layer} only ({', '.join(sorted(layers))})")
        info(f"{name}: {len(pin['rects'])} {strap_layer} straps, {len(full)} across the whole width")

    missing_obs = [layer for layer in routing_layers if layer not in lef_obs]
    check(not missing_obs, f"abstract obstructs {', '.join(routing_layers)}"
          + (f", not {', '.join(missing_obs)}" if missing_obs else ""))
    check(strap_layer not in lef_obs, f"abstract leaves {strap_layer} open for the chip grid to join the straps")


# timing models
def liberty_tree(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[(){};:,]|[^\s(){};:,"]+', text)
    position = 0

    def statements():
        nonlocal position
        group = {"attrs": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                position += 2
                while position < len(tokens) and tokens[position] not in (";", "}"):
                    position += 1
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                group["attrs"][name] = value
            elif tokens[position] == "(":
                values = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = statements()
                    position += 1
                    child["name"] = name
                    child["args"] = values
                    group["groups"].append(child)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group["attrs"].setdefault(name, values)
            else:
                raise ValueError(f"unexpected '{tokens[position]}' after {name}")
        return group

    return statements()["groups"][0]


def children(group, name):
    return [child for child in group["groups"] if child["name"] == name]


def first_value(table):
    rows = table["attrs"].get("values", [])
    return float(rows[0].split(",")[0]) if rows else None


def model_pins(cell):
    found = {}
    for pin in children(cell, "pin"):
        found[pin["args"][0]] = pin
    for bus in children(cell, "bus"):
        for pin in children(bus, "pin"):
            found[pin["args"][0]] = pin
    return found


clock_to_output = {}
for corner, (temperature, voltage) in corners.items():
    key = f"lib_{corner}"
    if not readable(key):
        continue
    try:
        library = liberty_tree(views[key])
    except (ValueError, IndexError) as error:
        check(False, f"{corner} model can't be read: {error}")
        continue
    cells = [cell for cell in children(library, "cell") if cell["args"][0] == args.top]
    if not check(len(cells) == 1, f"{corner} model has the cell {args.top}"):
        continue
    read_temperature = float(library["attrs"].get("nom_temperature", "nan"))
    read_voltage = float(library["attrs"].get("nom_voltage", "nan"))
    check(abs(read_temperature - temperature) < 0.01 and abs(read_voltage - voltage) < 0.001,
          f"{corner} model is at {read_temperature:g} C and {read_voltage:.2f} V")

    pins = model_pins(cells[0])
    without = [name for name in signal_ports if name not in pins]
    check(signal_ports and not without, f"{corner} model has every signal port as a pin"
          + (f": {len(without)} missing, {some(without)}" if without else ""))
    not_clock = [name for name in clocks if name not in pins or pins[name]["attrs"].get("clock") != "true"]
    check(not not_clock, f"{corner} model has the clock pins {', '.join(clocks)}"
          + (f", not {', '.join(not_clock)}" if not_clock else ""))

    kinds = {}
    arcs = {}
    for name, pin in pins.items():
        for timing in children(pin, "timing"):
            kind = timing["attrs"].get("timing_type", "combinational")
            kinds[kind] = kinds.get(kind, 0) + 1
            if kind == "rising_edge" and "sdf_cond" not in timing["attrs"]:
                values = [first_value(table) for table in children(timing, "cell_rise") + children(timing, "cell_fall")]
                values = [value for value in values if value is not None]
                if values:
                    arcs[name] = max(values)
    constraints = kinds.get("setup_rising", 0) + kinds.get("hold_rising", 0)
    check(constraints > 0 and kinds.get("rising_edge", 0) > 0,
          f"{corner} model has timing arcs: {constraints} setup and hold checks, "
          f"{kinds.get('rising_edge', 0)} clock-to-output arcs")
    candidates = sorted(name for name in signal_ports if name.startswith("cand_") and signal_ports[name] == "output")
    without = [name for name in candidates if name not in arcs]
    check(candidates and not without, f"{corner} model has a clock-to-output arc on every cand_* output"
          + (f": {len(without)} without, {some(without)}" if without else ""))
    clock_to_output[corner] = arcs

# the fast model must be faster than the slow one, or the hold view at the top is wrong
if "ss_100C_1v60" in clock_to_output and "ff_n40C_1v95" in clock_to_output:
    slow, fast = clock_to_output["ss_100C_1v60"], clock_to_output["ff_n40C_1v95"]
    shared = sorted(name for name in slow if name in fast and name.startswith("cand_"))
    not_faster = [name for name in shared if fast[name] >= slow[name]]
    check(shared and not not_faster, "ff_n40C_1v95 clock-to-output smaller than ss_100C_1v60 on every cand_* output"
          + (f": {len(not_faster)} not smaller, such as {not_faster[0]} at {fast[not_faster[0]]:.3f} "
             f"against {slow[not_faster[0]]:.3f} ns" if not_faster else ""))
    for name in ["cand_strobe", "cand_first[0]"]:
        figures = [f"{corner} {arcs[name]:.3f} ns" for corner, arcs in clock_to_output.items() if name in arcs]
        info(f"clock-to-output of {name} (late arc, least clock slew and load): {', '.join(figures)}")


# the ring reset bound of an SDC, in either the form of the constraints or that of write_sdc
def ring_reset_bound(path):
    text = open(path).read().replace("\\\n", " ")
    values = dict(re.findall(r"^\s*set\s+(\w+)\s+([0-9.]+)\s*$", text, re.M))
    bounds = []
    for line in text.splitlines():
        words = line.split()
        if words[:1] != ["set_max_delay"] or not re.search(r"-from \[get_ports \{?ring_rst_n\}?\]", line):
            continue
        for word in words[1:]:
            word = values.get(word[1:], word) if word.startswith("$") else word
            if re.fullmatch(r"[0-9]+(\.[0-9]*)?", word):
                bounds.append(float(word))
    return bounds[0] if len(bounds) == 1 else None


def digest(path):
    with open(path, "rb") as data:
        return hashlib.sha256(data.read()).hexdigest()


# constraints that the views were written from
bound = None
if readable("record"):
    record = {}
    sourced = []
    for line in open(views["record"]):
        words = line.split()
        if len(words) == 3 and words[0] != "sourced":
            record[words[0]] = (words[1], words[2])
        elif len(words) == 3:
            sourced.append((words[1], words[2]))
        elif words:
            check(False, f"constraints record line can't be read: {line.strip()}")
    written = {f"{args.top}_{corner}.lib": "func" for corner in corners}
    written.update({f"{args.top}_{mode}.sdc": mode for mode in ["func", "shift", "capture"]})
    for name, mode in written.items():
        wanted = signoff_sdc.get(mode, ["none"])[0]
        if name not in record:
            check(False, f"{name} has an entry in the constraints record")
            continue
        sha, path = record[name]
        check(path == wanted and os.path.isfile(path) and digest(path) == sha,
              f"{name} written from {wanted} as sign-off reads it for {mode}"
              + ("" if path == wanted else f", not from {path}")
              + ("" if not os.path.isfile(path) or digest(path) == sha else ", whose content has changed since"))
    changed = [path for sha, path in sourced if not os.path.isfile(path) or digest(path) != sha]
    check(sourced and not changed, f"{len(sourced)} sourced constraints files unchanged since the views were written"
          + (f", changed: {some(changed)}" if changed else ""))

    # the ring reset bound of the release, in the mode view and in the models' constraints
    bound = ring_reset_bound(func_sdc) if os.path.isfile(func_sdc) else None
    if check(bound is not None, f"ring_rst_n bound of {func_sdc}: {bound} ns"):
        for key in ["sdc_func", "model_sdc"]:
            if readable(key):
                found = ring_reset_bound(views[key])
                check(found is not None and abs(found - bound) < 0.0005,
                      f"{os.path.relpath(views[key], args.dir)} bounds ring_rst_n to {found} ns, as sign-off does")

# ring reset arcs: sampled as data with no hold check, so the models give a setup
# arc alone, and no bound is carried, since write_timing_model leaves set_max_delay out
for corner in corners:
    key = f"lib_{corner}"
    if not readable(key):
        continue
    try:
        pins = model_pins([cell for cell in children(liberty_tree(views[key]), "cell") if cell["args"][0] == args.top][0])
    except (ValueError, IndexError):
        continue
    arcs = children(pins["ring_rst_n"], "timing") if "ring_rst_n" in pins else []
    kinds = sorted({(arc["attrs"].get("timing_type", "combinational"), arc["attrs"].get("related_pin")) for arc in arcs})
    values = [float(value) for arc in arcs for table in children(arc, "rise_constraint") + children(arc, "fall_constraint")
              for row in table["attrs"].get("values", []) for value in row.split(",")]
    check(kinds == [("setup_rising", "ring_clk")] and values,
          f"{corner} model times ring_rst_n by a setup arc to ring_clk alone"
          + ("" if kinds == [("setup_rising", "ring_clk")] else f", found {kinds}"))
    if values and bound is not None:
        check(max(values) < bound, f"{corner} model's ring_rst_n setup, at most {max(values):.3f} ns, lies within "
              f"the bound of {bound:g} ns")


# model constraints without drivers and loads
if readable("model_sdc") and readable("model_electrical"):
    lines = [line for key in ["model_sdc", "model_electrical"] for line in open(views[key])
             if re.match(r"\s*(set_driving_cell|set_load)\b", line)]
    check(not lines, "model constraints have no set_driving_cell or set_load"
          + (f": {lines[0].strip()}" if lines else ""))


# mode constraints and extraction
for mode in ["func", "shift", "capture"]:
    if readable(f"sdc_{mode}"):
        text = open(views[f"sdc_{mode}"]).read()
        wanted = ["core_clk", "ring_clk"] if mode == "func" else ["core_clk"]
        created = re.findall(r"create_clock\s+-name\s+(\S+)", text)
        check(all(clock in created for clock in wanted) and "set_propagated_clock" in text,
              f"{mode} constraints create {', '.join(wanted)} with propagated clocks")
for extreme in ["max", "nom", "min"]:
    if readable(f"spef_{extreme}"):
        with open(views[f"spef_{extreme}"]) as spef:
            head = spef.read(4096)
        check(re.search(r'^\*DESIGN\s+"?' + re.escape(args.top) + r'"?\s*$', head, re.M) is not None,
              f"{extreme} extraction is of {args.top}")


# pin shapes of the GDS on the pin and drawing datatypes
if readable("gds"):
    try:
        import klayout.db as kdb
    except ImportError:
        kdb = None
    if check(kdb is not None, "klayout module found for the GDS"):
        layout = kdb.Layout()
        options = kdb.LoadLayoutOptions()
        layout.read(views["gds"], options)
        tops = [cell for cell in layout.top_cells() if cell.name == args.top]
        if check(len(tops) == 1, f"GDS has the top cell {args.top}"):
            top = tops[0]
            pin_layers = 0
            pin_shapes = 0
            uncovered = []
            for index in layout.layer_indexes():
                layer_info = layout.get_info(index)
                if layer_info.datatype != 16 or top.shapes(index).is_empty():
                    continue
                drawing = layout.layer(layer_info.layer, 20)
                pins = kdb.Region(top.shapes(index))
                covered = 0
                for pin in pins.each():
                    near = kdb.Region(top.begin_shapes_rec_overlapping(drawing, pin.bbox()))
                    covered += (kdb.Region(pin) - near).is_empty()
                pin_layers += 1
                pin_shapes += pins.count()
                info(f"GDS layer {layer_info.layer}: {pins.count()} pin shapes on datatype 16, "
                     f"{covered} of them drawn on datatype 20 as well")
                if covered < pins.count():
                    uncovered.append(f"{layer_info.layer}/16")
            check(pin_layers > 0, f"GDS has {pin_shapes} pin shapes on datatype 16 over {pin_layers} layers")
            check(not uncovered, "every pin shape of the GDS is drawn on datatype 20 as well"
                  + (f", not on {', '.join(uncovered)}" if uncovered else ""))
            labels = set()
            for index in layout.layer_indexes():
                for shape in top.shapes(index).each(kdb.Shapes.STexts):
                    labels.add(shape.text_string)
            unlabelled = [name for name in ports.get("netlist_pwr", signal_ports) if name not in labels]
            check(not unlabelled, "every port has a label in the GDS"
                  + (f": {len(unlabelled)} without, {some(unlabelled)}" if unlabelled else ""))

if failures:
    print(f"handoff check: FAIL, {len(failures)} checks failed: " + "; ".join(failures))
    sys.exit(1)
print("handoff check: PASS")
