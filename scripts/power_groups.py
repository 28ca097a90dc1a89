#!/usr/bin/env python3
"""Power of a signed-off painter_psa by group of cells, from the sign-off's per-instance table."""

import argparse
import json
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
COMPONENTS = ["internal", "switching", "leakage", "total"]

# The first rule that matches names the group. With the database, a cell that
# drives a clock net joins the clock network unless an earlier rule took it.
RULES = [
    ("spares", "spare cells", r"spare_c\d+_.*", None),
    ("spares", "revision field", r"u_regs\.u_revision\..*", None),
    ("memories", "memories", None, r"fake(ram|regfile)"),
    ("clock network", "pin buffers", r"(core|cfg)_clk_pin_buffer", None),
    ("clock network", "clock gates", None, r"ICG"),
    ("clock network", "balance buffers", r"clock_balance_buffer_\d+", None),
    ("clock network", "memory clock buffers", r"memory_clock_buffer_\d+", None),
    ("clock network", "leaf buffers", r"clock_leaf_buffer_\d+", None),
    ("clock network", "tree buffers and inverters", r"(clkbuf_|clkload\d|delaybuf_).*", None),
    ("clock network", "other clock buffers", r".*clock_buffer_\d+", None),
    ("registers", "registers", None, r"(DFF|SDF|DHL|DLL)"),
    ("hold buffers", "repair_timing", r"hold\d+", None),
    ("hold buffers", "pin delays", r"hold_pin_.*", None),
    ("hold buffers", "scan delays", r".*scan_delay_\d+", None),
    ("fill and tap", "fill and tap", None, r"(FILLER|TAPCELL|DECAP)"),
    ("combinational", "port buffers", r"(input\d+|output\d+|port_buffer_\d+)", None),
    ("combinational", "scan_en tree", r"scan_en_.*", None),
    ("combinational", "scan out buffers", r"scan_out_buffer_\d+", None),
    ("combinational", "repair buffers", r"(place|wire|load_slew|rebuffer|split|max_cap|fanout)\d+", None),
    ("combinational", "tie cells", None, r"TIE"),
]
GROUPS = ["clock network", "registers", "hold buffers", "memories", "combinational", "spares", "fill and tap"]

DUMP = """read_db $::env(PSA_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(PSA_DUMP) w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  puts $out [join [list [string map {\\\\ {}} [$inst getName]] [$master getName] $area $clock] \\t]
}
close $out
"""


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"no power table at {path}")
    rows = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != HEADER:
            fail(f"{path} line 1 is not the header {' '.join(HEADER)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(HEADER):
                fail(f"{path} line {number} has {len(fields)} fields, not {len(HEADER)}")
            name, cell = fields[:2]
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path} line {number} has a power that is not a number: {line.strip()}")
            if not all(math.isfinite(value) and value >= 0 for value in values):
                fail(f"{path} line {number} has a negative or infinite power")
            internal, switching, leakage, total = values
            if not math.isclose(internal + switching + leakage, total, rel_tol=1e-6, abs_tol=1e-18):
                fail(f"{path} line {number}: total {total:g} W is not the sum of its parts")
            if not name or not cell:
                fail(f"{path} line {number} has no instance or no cell name")
            if name in rows:
                fail(f"{path} lists {name} twice")
            rows[name] = (cell, values)
    if not rows:
        fail(f"{path} has no instances")
    return rows


def read_odb(odb):
    if not odb.is_file():
        fail(f"no database at {odb}")
    with tempfile.TemporaryDirectory() as folder:
        script = Path(folder) / "dump.tcl"
        dump = Path(folder) / "instances.tsv"
        script.write_text(DUMP)
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "2", str(script)],
                                capture_output=True, text=True,
                                env={**os.environ, "PSA_ODB": str(odb), "PSA_DUMP": str(dump)})
        if result.returncode != 0 or not dump.exists():
            fail(f"could not read {odb}\n{result.stdout}{result.stderr}")
        found = {}
        for line in dump.read_text().splitlines():
            name, cell, area, clock = line.split("\t")
            found[name] = (cell, float(area), clock == "1")
    return found


def read_lef_areas(paths):
    areas = {}
    for path in paths:
        if not path.is_file():
            fail(f"no LEF at {path}")
        for match in re.finditer(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", path.read_text(), re.S | re.M):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match[2])
            if size:
                areas[match[1]] = float(size[1]) * float(size[2])
    return areas


def classify(name, cell, drives_clock):
    for group, subgroup, name_rule, cell_rule in RULES:
        if group == "combinational" and drives_clock:
            break
        if name_rule and not re.fullmatch(name_rule, name):
            continue
        if cell_rule and not re.match(cell_rule, cell):
            continue
        return group, subgroup
    if drives_clock:
        return "clock network", "other cells on clock nets"
    return "combinational", "logic"


def report_figures(path):
    try:
        figures = json.loads(path.read_text()).get("figures", {})
    except (OSError, ValueError, AttributeError) as error:
        fail(f"cannot read {path}: {error}")
    if not isinstance(figures.get("power_mw"), (int, float)):
        fail(f"no power_mw figure in {path}")
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table", type=Path, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--odb", type=Path, help="the routed database, for cell areas and clock nets")
    parser.add_argument("--lef", type=Path, nargs="*", default=[], help="cell LEFs, for areas without the database")
    parser.add_argument("--report", type=Path,
                        help="the run's report.json, to compare the total (default: beside the power folder)")
    parser.add_argument("--json", type=Path, help="write the groups to this file")
    args = parser.parse_args()

    rows = read_table(args.table)
    report = args.report or args.table.resolve().parent.parent / "report.json"
    figures = report_figures(report) if args.report or report.is_file() else None

    # cell areas and clock nets
    database = read_odb(args.odb) if args.odb else None
    areas = read_lef_areas(args.lef) if args.lef else None
    if database is not None:
        missing = sorted(set(database) - set(rows))
        extra = sorted(set(rows) - set(database))
        if missing or extra:
            fail(f"{len(missing)} instances of {args.odb} are not in the table (first {missing[:1]}), "
                 f"{len(extra)} rows are not in the database (first {extra[:1]})")
        for name, (cell, values) in rows.items():
            if database[name][0] != cell:
                fail(f"{name} is {cell} in the table and {database[name][0]} in {args.odb}")

    # groups
    sums = {}
    for name, (cell, values) in rows.items():
        clock = database[name][2] if database else False
        key = classify(name, cell, clock)
        if database:
            area = database[name][1]
        elif areas is not None:
            if cell not in areas:
                fail(f"no LEF macro for {cell}")
            area = areas[cell]
        else:
            area = None
        for label in (key[0], key):
            entry = sums.setdefault(label, {"cells": 0, "area_um2": 0.0 if area is not None else None,
                                            **{f"{part}_mw": 0.0 for part in COMPONENTS}})
            entry["cells"] += 1
            if area is not None:
                entry["area_um2"] += area
            for part, value in zip(COMPONENTS, values):
                entry[f"{part}_mw"] += value * 1e3

    total = {f"{part}_mw": sum(sums[group][f"{part}_mw"] for group in GROUPS if group in sums) for part in COMPONENTS}
    table_total = sum(values[3] for cell, values in rows.values()) * 1e3
    if not math.isclose(total["total_mw"], table_total, rel_tol=1e-9):
        fail(f"the groups add to {total['total_mw']:.6f} mW and the rows to {table_total:.6f} mW")
    if total["total_mw"] <= 0:
        fail(f"{args.table} adds to no power at all")

    # printed table
    print(f"power by group, {args.table}, {len(rows)} instances")
    print(f"{'group':<32} {'cells':>7} {'um2':>9} {'internal':>9} {'switching':>9} {'leakage':>9} {'total mW':>9} {'share':>6}")

    def line(label, entry, indent):
        area = "-" if entry["area_um2"] is None else f"{entry['area_um2']:.1f}"
        print(f"{' ' * indent + label:<32} {entry['cells']:>7} {area:>9} {entry['internal_mw']:>9.3f} "
              f"{entry['switching_mw']:>9.3f} {entry['leakage_mw']:>9.3f} {entry['total_mw']:>9.3f} "
              f"{100 * entry['total_mw'] / total['total_mw']:>5.1f}%")

    for group in GROUPS:
        if group not in sums:
            print(f"{group:<32} {0:>7}")
            continue
        line(group, sums[group], 0)
        subgroups = [key for key in sums if isinstance(key, tuple) and key[0] == group]
        if len(subgroups) > 1 or subgroups[0][1] != group:
            for key in sorted(subgroups, key=lambda key: -sums[key]["total_mw"]):
                line(key[1], sums[key], 2)
    cells = sum(sums[group]["cells"] for group in GROUPS if group in sums)
    area = None if areas is None and database is None else sum(sums[group]["area_um2"] for group in GROUPS if group in sums)
    line("total", {"cells": cells, "area_um2": area, **total}, 0)

    # the sign-off's own total
    if figures is None:
        print(f"no report.json at {report}, so the total is not compared")
    else:
        parts = [f"{label} {figures[f'{label}_power_mw']:.3f}" for label in ("clock", "sequential", "combinational", "macro")
                 if isinstance(figures.get(f"{label}_power_mw"), (int, float))]
        print(f"sign-off {report}: {figures['power_mw']:.3f} mW" + (f" ({', '.join(parts)} mW)" if parts else ""))
        if not math.isclose(figures["power_mw"], total["total_mw"], rel_tol=1e-4):
            fail(f"the table adds to {total['total_mw']:.3f} mW and the report states {figures['power_mw']:.3f} mW")

    if args.json:
        document = {
            "table": str(args.table),
            "instances": len(rows),
            "total": {"cells": cells, "area_um2": area, **total},
            "groups": {group: {**sums[group], "parts": {key[1]: sums[key] for key in sums
                                                        if isinstance(key, tuple) and key[0] == group}}
                       for group in GROUPS if group in sums},
            "signoff_power_mw": figures["power_mw"] if figures else None,
        }
        args.json.write_text(json.dumps(document, indent=2) + "\n")
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
