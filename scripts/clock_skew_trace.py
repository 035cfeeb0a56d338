import argparse
import collections
import glob
import json
import os
import sys

parser = argparse.ArgumentParser()
parser.add_argument("run", help="folder of a sign-off run, with report.json and timing/MODE/CORNER/")
parser.add_argument("--tolerance-ps", type=float, default=1.0)
args = parser.parse_args()
tolerance = args.tolerance_ps / 1000

failures = []


def fail(text):
    failures.append(text)


def finish():
    for failure in failures:
        print(f"FAIL  {failure}")
    print("clock skew trace: FAIL")
    sys.exit(1)


# the figure
report_path = os.path.join(args.run, "report.json")
try:
    with open(report_path) as report_file:
        figure = json.load(report_file).get("figures", {}).get("clock_skew_ns")
except (OSError, ValueError) as error:
    fail(f"can't read {report_path}: {error}")
    finish()
if not isinstance(figure, (int, float)):
    fail(f"no figure clock_skew_ns in {report_path}")
    finish()

# sink rows of every mode and corner
sessions = {}
facts_paths = sorted(glob.glob(os.path.join(args.run, "timing", "*", "*", "sta.tsv")))
if not facts_paths:
    fail(f"no timing/MODE/CORNER/sta.tsv in {args.run}")
for facts_path in facts_paths:
    folder = os.path.dirname(facts_path)
    mode, corner = folder.split(os.sep)[-2:]
    rows = collections.defaultdict(list)
    with open(facts_path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            rows[fields[0]].append(fields[1:])
    if "end" not in rows:
        fail(f"{facts_path} ends early")
        continue
    sinks = collections.defaultdict(dict)
    for clock, pin, latency in rows["sink"]:
        sinks[clock][pin] = float(latency)
    if not sinks:
        fail(f"no sink rows in {facts_path}")
        continue
    masters = {instance: fields[0] for fields in rows["cell"] for instance in fields[2:]}
    sessions[(mode, corner)] = {
        "sinks": sinks,
        "macro_pins": sorted(fields[0] for fields in rows["register"] if fields[1] == "1"),
        "masters": masters,
        "gates": sum(1 for master in masters.values() if "dlclkp" in master),
        "sources": {fields[0]: fields[3:] for fields in rows["clock"]},
    }
if failures:
    finish()

# spread of each clock in each session
spans = []
for (mode, corner), session in sessions.items():
    for clock, pins in session["sinks"].items():
        latest = max(pins, key=pins.get)
        earliest = min(pins, key=pins.get)
        spans.append({"mode": mode, "corner": corner, "clock": clock, "span": pins[latest] - pins[earliest],
                      "latest": latest, "earliest": earliest, "count": len(pins)})
widest = max(span["span"] for span in spans)
apart = abs(widest - figure)
print(f"clock_skew_ns {figure:.6f} ns in {report_path}")
print(f"widest spread of sink arrivals {widest:.6f} ns over {len(sessions)} sessions, {1000 * apart:.3f} ps apart, "
      f"tolerance {args.tolerance_ps:g} ps")
if apart > tolerance:
    fail(f"clock_skew_ns {figure:.6f} ns in report.json, {widest:.6f} ns from the sink rows, "
         f"{1000 * apart:.3f} ps apart against {args.tolerance_ps:g} ps")
    finish()


def clocks_by_mode(pin, corner):
    found = collections.defaultdict(list)
    for (mode, other_corner), session in sorted(sessions.items()):
        if other_corner == corner:
            for clock, pins in session["sinks"].items():
                if pin in pins:
                    found[clock].append(mode)
    return "; ".join(f"{clock} in {', '.join(modes)}" for clock, modes in sorted(found.items()))


# the pins that set it, once for modes that agree
setting = [span for span in spans if abs(span["span"] - figure) <= tolerance]
groups = collections.defaultdict(list)
for span in setting:
    groups[(span["clock"], span["corner"], span["latest"], span["earliest"], span["count"])].append(span)
for group in groups.values():
    span = group[0]
    session = sessions[(span["mode"], span["corner"])]
    pins = session["sinks"][span["clock"]]
    sources = ", ".join(session["sources"].get(span["clock"], [])) or "none"
    modes = " and ".join(sorted(one["mode"] for one in group))
    print()
    print(f"set by {span['clock']} (source {sources}) in {modes} at {span['corner']}")
    for word in ("latest", "earliest"):
        pin = span[word]
        master = session["masters"].get(pin.rpartition("/")[0], "unknown cell")
        print(f"  {word:<8} {pins[pin]:.6f} ns  {pin}  ({master}; {clocks_by_mode(pin, span['corner'])})")
    print(f"  span     {span['span']:.6f} ns over {span['count']} register clock pins")

    # pins that another clock reaches in another mode
    foreign = collections.defaultdict(set)
    for (mode, corner), other in sorted(sessions.items()):
        for clock, clocked in other["sinks"].items():
            if corner == span["corner"] and clock != span["clock"]:
                foreign[f"{clock} in {mode}"] |= clocked.keys() & pins.keys()
    for label, shared in foreign.items():
        times = [pins[pin] for pin in shared]
        if times:
            print(f"  {len(shared)} of them are sinks of {label}, arriving {min(times):.6f} to {max(times):.6f} ns")
    foreign = set().union(*foreign.values())
    if foreign:
        own = {pin: time for pin, time in pins.items() if pin not in foreign}
        if own:
            print(f"  without them the span is {max(own.values()) - min(own.values()):.6f} ns "
                  f"({max(own, key=own.get)} to {min(own, key=own.get)})")
    print(f"  left out: {len(session['macro_pins'])} macro clock pins, {session['gates']} clock gates; "
          f"each arrival is midway between the early and late latency of the pin's active edge")

# every session
print()
print(f"{'mode':<10}{'corner':<15}{'clock':<10}{'pins':>7}{'span ns':>11}")
for span in sorted(spans, key=lambda span: (span["corner"], span["mode"], span["clock"])):
    print(f"{span['mode']:<10}{span['corner']:<15}{span['clock']:<10}{span['count']:>7}{span['span']:>11.6f}")
print()
print(f"FIGURE clock_skew_ns {figure:.6f}")
print(f"clock skew trace: PASS, {figure:.6f} ns is the spread of {setting[0]['clock']} at {setting[0]['corner']} "
      f"in {', '.join(span['mode'] for span in setting)}")
