#!/usr/bin/env python3
"""Floorplan and scan targets of the placed painter_psa and the flow's settings."""

import argparse
import math
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
STAT = "reports/asap7/painter_psa/base/synth_stat.txt"

UTILIZATION = 0.52
UTILIZATION_TOLERANCE = 0.01
ASPECT = 4.0
ASPECT_TOLERANCE = 0.05
HALO = 2.0
GRID = 0.001
M4_PITCH = 0.048
CHAINS = 8
LANES = 32
SCORE_MACRO = "fakeram_256x64"
RING_MACRO = "fakeregfile_128x64"
WEST_PORTS = ("reg_", "scan_", "core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n")
TOP_SIGNAL_LAYER = 7
SUPPLY_LAYER = "M9"

# DEF orientation: the edge of the LEF's west side after the turn
WEST_EDGE_AFTER = {"N": "west", "FN": "east", "S": "east", "FS": "west",
                   "W": "south", "FW": "south", "E": "north", "FE": "north"}


def platform():
    if os.environ.get("PLATFORM_DIR"):
        path = Path(os.environ["PLATFORM_DIR"])
    elif os.environ.get("FLOW_HOME"):
        path = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        sys.exit("check_floorplan: set FLOW_HOME or PLATFORM_DIR to find the ASAP7 platform")
    if not (path / "lef").is_dir():
        sys.exit(f"check_floorplan: no ASAP7 platform at {path}")
    return path


class Design:
    def __init__(self, path):
        text = Path(path).read_text()
        self.units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
        box = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(v) / self.units for v in box.groups()]
        self.rows = []
        for match in re.finditer(r"\nROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)", text):
            x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count_x * step_x) / self.units))
        self.components = {}
        self.unplaced = {}
        section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
        for entry in section[1].split(";"):
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not match:
                continue
            name = match[1].replace("\\", "")
            place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if place:
                self.components[name] = (match[2], int(place[1]) / self.units, int(place[2]) / self.units, place[3])
            else:
                self.unplaced[name] = match[2]
        self.pins = {}
        section = re.search(r"\nPINS\s+\d+\s*;(.*?)\nEND PINS", text, re.S)
        for entry in section[1].split(";\n"):
            name = re.search(r"-\s+(\S+)", entry)
            layer = re.search(r"LAYER\s+(\S+)", entry)
            place = re.search(r"(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            if name:
                self.pins[name[1].replace("\\", "")] = (
                    layer[1] if layer else None,
                    int(place[1]) / self.units if place else None,
                    int(place[2]) / self.units if place else None,
                    "USE POWER" in entry or "USE GROUND" in entry)
        self.nets = {}
        section = re.search(r"\nNETS\s+\d+\s*;(.*?)\nEND NETS", text, re.S)
        if section:
            for entry in section[1].split(";\n"):
                name = re.search(r"-\s+(\S+)", entry)
                if not name:
                    continue
                head = entry.split("+ ROUTED")[0]
                self.nets[name[1].replace("\\", "")] = [
                    (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]


def lef_sizes():
    sizes = {}
    for lef in platform().glob("lef/*.lef"):
        master = None
        for line in lef.read_text().splitlines():
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                master = match[1]
            match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
            if match and master:
                sizes[master] = (float(match[1]), float(match[2]))
    return sizes


def def_from_odb(odb, folder):
    path = Path(folder) / "design.def"
    script = Path(folder) / "write.tcl"
    script.write_text(f"read_db {odb}\nwrite_def {path}\n")
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not path.exists():
        sys.exit(f"FAIL: could not read {odb}\n{result.stdout}{result.stderr}")
    return path


def config_value(name):
    text = (PROJECT / "flow" / "config.mk").read_text()
    match = re.search(rf"^export\s+{name}\s*\??=\s*(\S+)", text, re.M)
    return match[1] if match else None


def synth_area(build, sizes):
    cells = 0.0
    macros = 0.0
    for line in (build / STAT).read_text().splitlines():
        if "Chip area" in line:
            break
        match = re.match(r"\s+(\d+)\s+(\d[\d.Ee+-]*)\s+(\S+)$", line)
        if not match or match[3] == "cells":
            continue
        if match[3].startswith("fake"):
            macros += int(match[1]) * math.prod(sizes[match[3]])
        else:
            cells += float(match[2])
    return cells, macros


def perturb(design, kind):
    if kind == "rotate-score":
        for name, (master, x, y, orient) in design.components.items():
            if master == SCORE_MACRO:
                design.components[name] = (master, x, y, "E")
    elif kind == "move-pin":
        layer, x, y, supply = design.pins["sym_in_data[0]"]
        design.pins["sym_in_data[0]"] = (layer, x, design.die[1], supply)
    elif kind == "bare-scan-in":
        port = next(name for name, terms in design.nets.items() if ("PIN", "scan_in[3]") in terms)
        buffered = next(design.nets[name] for name, terms in design.nets.items()
                        if name != port and any(pin == "Y" and owner.startswith("scan_in_buffer") for owner, pin in terms)
                        and any(pin == "SI" for owner, pin in terms))
        design.nets[port].extend(term for term in buffered if term[1] == "SI")


def pending_keys(path):
    # own-script rows of the open list: a key without a colon, then the reason
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            fields = line.split()
            if fields and ":" not in fields[0]:
                keys.add(fields[0])
    return keys


class Report:
    def __init__(self, pending):
        self.failures = 0
        self.open = 0
        self.pending = pending

    def check(self, ok, text, key=None):
        # A miss under a row of the open list is reported OPEN, and a row
        # whose check passes must be removed.
        if key in self.pending:
            if ok:
                print(f"FAIL {text}, which passes under the open row {key}: remove the row")
                self.failures += 1
            else:
                print(f"OPEN {text} (open row {key})")
                self.open += 1
            return
        print(f"{'ok  ' if ok else 'FAIL'} {text}")
        if not ok:
            self.failures += 1


def macro_box(design, sizes, name):
    master, x, y, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return x, y, x + width, y + height


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed .def or .odb")
    parser.add_argument("--build", type=Path, default=PROJECT / "build" / "flow")
    parser.add_argument("--perturb", choices=["rotate-score", "move-pin", "bare-scan-in"],
                        help="break a copy of the design first, to see the check fail")
    parser.add_argument("--pending", type=Path, default=PROJECT / "signoff" / "pending",
                        help="open list whose own-script rows may stand")
    args = parser.parse_args()

    with tempfile.TemporaryDirectory() as folder:
        path = Path(args.design)
        if not path.exists():
            sys.exit(f"FAIL: no design at {path}")
        if path.suffix == ".odb":
            path = def_from_odb(path.resolve(), folder)
        design = Design(path)
    if args.perturb:
        perturb(design, args.perturb)
    sizes = lef_sizes()
    report = Report(pending_keys(args.pending))

    # outline and utilization
    die_x0, die_y0, die_x1, die_y1 = design.die
    die_width, die_height = die_x1 - die_x0, die_y1 - die_y0
    report.check(abs(die_width / die_height - ASPECT) <= ASPECT_TOLERANCE * ASPECT,
                 f"outline {die_width:.2f} x {die_height:.2f} um, aspect {die_width / die_height:.2f}")
    core_x0 = min(r[0] for r in design.rows)
    core_x1 = max(r[2] for r in design.rows)
    core_y0 = min(r[1] for r in design.rows)
    core_y1 = max(r[1] for r in design.rows) + 0.27
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    if (args.build / STAT).exists():
        cells, macros = synth_area(args.build, sizes)
        start = (cells + macros) / core_area
        report.check(abs(start - UTILIZATION) <= UTILIZATION_TOLERANCE,
                     f"starting utilization {100 * start:.1f}% (synthesized cells and macros over the core)",
                     "starting_utilization")
    else:
        report.check(False, f"no synthesis report under {args.build}")
    placed = sum(math.prod(sizes.get(master, (0, 0))) for master, *_ in design.components.values()
                 if not master.startswith(("FILLER", "DECAP")))
    print(f"     placed utilization {100 * placed / core_area:.1f}%")

    # macros
    macros = {name: c for name, c in design.components.items() if c[0] in (SCORE_MACRO, RING_MACRO)}
    report.check(len(macros) == 5, f"{len(macros)} memories placed")
    boxes = {name: macro_box(design, sizes, name) for name in macros}
    for name, (master, x, y, orient) in sorted(macros.items()):
        on_grid = all(abs(v / GRID - round(v / GRID)) < 1e-6 for v in (x, y))
        report.check(on_grid, f"{name} on the manufacturing grid")
        on_track = abs(y / M4_PITCH - round(y / M4_PITCH)) < 1e-6
        report.check(on_track, f"{name} on a {M4_PITCH} um step, pins on M4 tracks")
        edge = WEST_EDGE_AFTER[orient]
        if master == SCORE_MACRO:
            report.check(orient == "N" and edge == "west", f"{name} upright ({orient}), pins face {edge}")
        else:
            ring = int(re.search(r"g_ring\[(\d)\]", name)[1])
            lanes_centre = core_x0 + (ring + 0.5) * (core_x1 - core_x0) / 4
            x0, _, x1, _ = boxes[name]
            centre = (x0 + x1) / 2
            lane_pitch = (core_x1 - core_x0) / LANES
            facing = edge == ("east" if lanes_centre > centre else "west")
            report.check(orient in ("N", "FN") and (abs(lanes_centre - centre) < lane_pitch or facing),
                         f"{name} upright ({orient}), pins face {edge}, towards lanes {8 * ring} to {8 * ring + 7}")

    # halos
    names = sorted(boxes)
    for index, name in enumerate(names):
        x0, y0, x1, y1 = boxes[name]
        for other in names[index + 1:]:
            a0, b0, a1, b1 = boxes[other]
            clear = a0 >= x1 + HALO or a1 <= x0 - HALO or b0 >= y1 + HALO or b1 <= y0 - HALO
            report.check(clear, f"{name} and {other} at least {HALO} um apart")
    intruders = 0
    for name, (master, x, y, orient) in design.components.items():
        if name in boxes or master not in sizes:
            continue
        width, height = sizes[master]
        for x0, y0, x1, y1 in boxes.values():
            if x < x1 + HALO - 1e-6 and x + width > x0 - HALO + 1e-6 and y < y1 + HALO - 1e-6 and y + height > y0 - HALO + 1e-6:
                intruders += 1
    report.check(intruders == 0, f"{intruders} cells inside a memory's {HALO} um halo")

    # pins
    def edge_of(x, y):
        if abs(y - die_y1) < 0.5:
            return "north"
        if abs(y - die_y0) < 0.5:
            return "south"
        if abs(x - die_x0) < 0.5:
            return "west"
        if abs(x - die_x1) < 0.5:
            return "east"
        return "inside"

    lane_pitch = (core_x1 - core_x0) / LANES
    signal_pins = {n: p for n, p in design.pins.items() if not p[3]}
    wrong = [n for n, (layer, x, y, _) in signal_pins.items() if x is None]
    report.check(not wrong, f"every signal pin placed ({len(wrong)} not)")
    for prefix, edge in (("sym_in_", "north"), ("sym_out_", "south")):
        pins = {n: p for n, p in signal_pins.items() if n.startswith(prefix) and p[1] is not None}
        off = [n for n, p in pins.items() if edge_of(p[1], p[2]) != edge]
        report.check(not off, f"{len(pins)} {prefix}* pins on the {edge} edge{'' if not off else ', not ' + ' '.join(sorted(off)[:4])}")
        data = sorted((int(re.search(r"\[(\d+)\]", n)[1]), p[1]) for n, p in pins.items() if "_data[" in n)
        ordered = all(a[1] < b[1] for a, b in zip(data, data[1:]))
        in_lane = all(core_x0 + (bit // 8) * lane_pitch - 0.1 <= x <= core_x0 + (bit // 8 + 1) * lane_pitch + 0.1
                      for bit, x in data)
        report.check(ordered and in_lane, f"{prefix}data in lane order, lane 0 westmost, each bit in its lane")
        valid = pins.get(f"{prefix}valid")
        middle = (core_x0 + core_x1) / 2
        report.check(valid is not None and abs(valid[1] - middle) <= lane_pitch / 2,
                     f"{prefix}valid at the middle of the {edge} edge")
    starts = {int(re.search(r"\[(\d+)\]", n)[1]): p[1] for n, p in signal_pins.items() if n.startswith("sym_out_start[")}
    report.check(all(core_x0 + lane * lane_pitch - 0.1 <= x <= core_x0 + (lane + 1) * lane_pitch + 0.1
                     for lane, x in starts.items()), "sym_out_start in its lane")
    west = {n: p for n, p in signal_pins.items() if n.startswith(WEST_PORTS)}
    off = [n for n, p in west.items() if p[1] is None or edge_of(p[1], p[2]) != "west"]
    report.check(not off, f"{len(west)} register, clock, reset and scan pins on the west edge"
                 f"{'' if not off else ', not ' + ' '.join(sorted(off)[:4])}")

    # routing layers
    minimum = config_value("MIN_ROUTING_LAYER")
    maximum = config_value("MAX_ROUTING_LAYER")
    report.check(minimum == "M1" and maximum == f"M{TOP_SIGNAL_LAYER}",
                 f"flow routes signals on {minimum} to {maximum}")
    high = [n for n, p in signal_pins.items() if p[0] and int(p[0][1:]) > TOP_SIGNAL_LAYER]
    report.check(not high, f"no signal pin above M{TOP_SIGNAL_LAYER}")
    supplies = {n: p for n, p in design.pins.items() if p[3]}
    report.check(bool(supplies) and all(p[0] == SUPPLY_LAYER for p in supplies.values()),
                 f"supply pins on {SUPPLY_LAYER} ({', '.join(sorted(supplies)) or 'none'})")

    # scan chains
    driver_of = {}
    loads_of = {}
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                continue
            loads_of.setdefault((inst, pin), net)
    qn_net = {inst: net for (inst, pin), net in loads_of.items() if pin == "QN"}
    si_of_net = {}
    for (inst, pin), net in loads_of.items():
        if pin == "SI":
            si_of_net.setdefault(net, []).append(inst)
    report.check(not design.unplaced, f"every cell placed ({len(design.unplaced)} not)")
    flops = {name for name, c in design.components.items() if c[0].startswith("SDFH")}
    flops |= {name for name, master in design.unplaced.items() if master.startswith("SDFH")}
    pins_of_net = design.nets
    clock_input = {"GCLK": "CLK", "Y": "A"}
    net_of = {}
    for net, terminals in pins_of_net.items():
        for terminal in terminals:
            net_of[terminal] = net

    def clock_port(inst):
        net = net_of.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            terminals = pins_of_net[net]
            port = next((pin for owner, pin in terminals if owner == "PIN"), None)
            if port:
                return port
            driver = next(((owner, pin) for owner, pin in terminals if pin in clock_input), None)
            if driver is None:
                return None
            net = net_of.get((driver[0], clock_input[driver[1]]))
        return None

    # Hold and port buffers may sit in a link, so each link is followed
    # through buffers to the scan inputs and ports that it reaches.
    def reached(net):
        found = []
        seen = set()
        todo = [net]
        while todo:
            current = todo.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for owner, pin in pins_of_net.get(current, []):
                if owner == "PIN":
                    found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((owner, pin))
                elif pin == "A" and owner in design.components and design.components[owner][0].startswith(("BUF", "HB")):
                    todo.append(net_of.get((owner, "Y")))
        return found

    chained = 0
    for chain in range(CHAINS):
        net = next((n for n, t in design.nets.items() if ("PIN", f"scan_in[{chain}]") in t), None)
        bare = [owner for owner, pin in pins_of_net.get(net, []) if pin == "SI"]
        report.check(net is not None and not bare, f"chain {chain}: scan_in[{chain}] reaches its first flop through a buffer")
        order = []
        ends = False
        while net is not None and len(order) <= len(flops):
            targets = reached(net)
            scan_inputs = [owner for owner, pin in targets if pin == "SI"]
            if ("PIN", f"scan_out[{chain}]") in targets:
                ends = True
                break
            if len(scan_inputs) != 1:
                break
            order.append(scan_inputs[0])
            net = qn_net.get(scan_inputs[0])
        last = order[-1] if order else ""
        report.check(ends and bool(order) and "meta_q" not in last,
                     f"chain {chain}: {len(order)} flops from scan_in[{chain}] to scan_out[{chain}], last {last}")
        clock = "cfg_clk" if chain == 0 else "core_clk"
        others = [inst for inst in order if clock_port(inst) != clock]
        report.check(not others, f"chain {chain}: every flop clocked by {clock} ({len(others)} not)")
        chained += len(order)
    report.check(chained == len(flops), f"{chained} of {len(flops)} scan flops on a chain")

    if report.failures:
        print(f"FAIL: {report.failures} checks")
    elif report.open:
        print(f"OPEN: {report.open} checks on the open list, the rest pass")
    else:
        print("PASS")
    return 1 if report.failures else 0


if __name__ == "__main__":
    sys.exit(main())
