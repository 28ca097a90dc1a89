#!/usr/bin/env python3
import json
import shutil
import sys
from pathlib import Path

run, out = Path(sys.argv[1]), Path(sys.argv[2])
mode, corner = "func", "FF"
source, target = run / "timing" / mode / corner, out / "timing" / mode / corner
target.mkdir(parents=True, exist_ok=True)

# report items of this view only
report = json.loads((run / "report.json").read_text())
checks = {}
for name in ("slack", "clocks", "electrical"):
    items = [item for item in report["checks"][name]["items"]
             if f"/{mode}/{corner}" in item["name"] or item["name"] == f"tree/{mode}"]
    checks[name] = {"status": report["checks"][name]["status"], "items": items}
(out / "report.json").write_text(json.dumps({"name": report["name"], "checks": checks}, indent=1) + "\n")


# the worst paths of each report
def slack(block):
    return float(next(line.split()[0] for line in block if line.strip().endswith(")") and "slack (" in line))


for name, keep in (("setup.rpt", 1), ("hold.rpt", 2)):
    lines = (source / name).read_text().splitlines(keepends=True)
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    blocks = [lines[start:end] for start, end in zip(starts, starts[1:] + [len(lines)])]
    chosen = sorted(blocks, key=slack)[:keep]
    (target / name).write_text("".join(lines[:starts[0]] + [line for block in chosen for line in block]))

for name in ("max_slew.rpt", "max_capacitance.rpt", "max_fanout.rpt", "min_pulse_width.rpt"):
    shutil.copy(source / name, target / name)

# failing slacks, the worst of each kind, a few widths and clock pin slews
rows = [line.rstrip("\n").split("\t") for line in open(source / "sta.tsv")]
kept = []
for side in ("max", "min"):
    for port in ("0", "1"):
        slacks = sorted((row for row in rows if row[0] == "slack" and row[1] == side and row[3] == port),
                        key=lambda row: float(row[4]))
        kept += [row for index, row in enumerate(slacks) if index < 3 or float(row[4]) < 0]
kept += [row for row in rows if row[0] == "worst"]
kept += sorted((row for row in rows if row[0] == "width"), key=lambda row: float(row[1]))[:3]
kept += sorted((row for row in rows if row[0] == "register" and len(row) == 8),
               key=lambda row: -float(row[6]))[:3]
(target / "sta.tsv").write_text("".join("\t".join(row) + "\n" for row in kept + [["end"]]))
