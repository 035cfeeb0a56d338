import glob
import json
import os
import shutil
import sys

good, bad = os.path.realpath(sys.argv[1]), sys.argv[2]
shutil.rmtree(bad, ignore_errors=True)

# the figure raised by 2 ps, over the run's own timing
figure_run = os.path.join(bad, "figure")
os.makedirs(figure_run)
os.symlink(os.path.join(good, "timing"), os.path.join(figure_run, "timing"))
with open(os.path.join(good, "report.json")) as report_file:
    report = json.load(report_file)
report["figures"]["clock_skew_ns"] += 0.002
with open(os.path.join(figure_run, "report.json"), "w") as report_file:
    json.dump(report, report_file)
print(f"clock_skew_trace_bad: clock_skew_ns {report['figures']['clock_skew_ns']:.6f} in {figure_run}")

# the sink rows of the pins within 10 ps of the figure's early end dropped from
# every session, so that the recomputed spread falls by at least that much
sessions = {}
for facts_path in glob.glob(os.path.join(good, "timing", "*", "*", "sta.tsv")):
    with open(facts_path) as facts:
        for line in facts:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "sink":
                sessions.setdefault((facts_path, fields[1]), {})[fields[2]] = float(fields[3])
widest = max(sessions.values(), key=lambda pins: max(pins.values()) - min(pins.values()))
earliest = min(widest.values())
dropped_pins = {pin for pin, arrival in widest.items() if arrival < earliest + 0.010}

rows_run = os.path.join(bad, "rows")
os.makedirs(rows_run)
os.symlink(os.path.join(good, "report.json"), os.path.join(rows_run, "report.json"))
dropped = 0
for folder in sorted(glob.glob(os.path.join(good, "timing", "*", "*"))):
    mode, corner = folder.split(os.sep)[-2:]
    copy = os.path.join(rows_run, "timing", mode, corner)
    os.makedirs(copy)
    for name in os.listdir(folder):
        if name != "sta.tsv":
            os.symlink(os.path.join(folder, name), os.path.join(copy, name))
            continue
        with open(os.path.join(folder, name)) as facts, open(os.path.join(copy, name), "w") as kept:
            for line in facts:
                if line.startswith("sink\t") and line.split("\t")[2] in dropped_pins:
                    dropped += 1
                    continue
                kept.write(line)
print(f"clock_skew_trace_bad: {dropped} sink rows of {len(dropped_pins)} pins within 10 ps of the earliest dropped in {rows_run}")
