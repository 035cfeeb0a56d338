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

# the sink rows of the ring node's registers dropped from the test modes
rows_run = os.path.join(bad, "rows")
os.makedirs(rows_run)
os.symlink(os.path.join(good, "report.json"), os.path.join(rows_run, "report.json"))
dropped = 0
for folder in sorted(glob.glob(os.path.join(good, "timing", "*", "*"))):
    mode, corner = folder.split(os.sep)[-2:]
    copy = os.path.join(rows_run, "timing", mode, corner)
    os.makedirs(copy)
    for name in os.listdir(folder):
        if name != "sta.tsv" or mode == "func":
            os.symlink(os.path.join(folder, name), os.path.join(copy, name))
            continue
        with open(os.path.join(folder, name)) as facts, open(os.path.join(copy, name), "w") as kept:
            for line in facts:
                if line.startswith("sink\t") and line.split("\t")[2].startswith("u_ring_node."):
                    dropped += 1
                    continue
                kept.write(line)
print(f"clock_skew_trace_bad: {dropped} sink rows of u_ring_node dropped in {rows_run}")
