#!/usr/bin/env python3
"""Read-back of the hand-off views of the routed painter_psa."""

import argparse
import os
import re
import subprocess
import sys
import traceback
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
TCL = PROJECT / "scripts" / "check_handoff.tcl"
CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ("func", "shift")
MACROS = ("fakeram_256x64", "fakeregfile_128x64")

# The timing model must give every port the slack of the routed block to
# within 1 ps. Both are timed without derates and driving cells at the budget
# load, where the model's output tables hold the block's own delays, so they
# agree to the Liberty's rounding. 1 ps is far above that and far below the
# 8 ps hold uncertainty.
MODEL_TOLERANCE_PS = 1.0

# The hand-off SDC holds one reference register for SS and FF, while sign-off
# picks the register nearest the mean at each corner on its own. Port slacks
# from the hand-off views may differ from the block's by the two registers'
# difference in clock arrival, and by 0.05 ps of rounding beyond it.
ROUNDING_PS = 0.05

GRID = 0.0005

PASS_EXIT = 0
FAIL_EXIT = 1
ERROR_EXIT = 2


class Failure(Exception):
    pass


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(f"{'ok  ' if ok else 'FAIL'} {text}", flush=True)
        if not ok:
            self.failures += 1

    def note(self, text):
        print(f"note {text}", flush=True)


def platform():
    if os.environ.get("PLATFORM_DIR"):
        path = Path(os.environ["PLATFORM_DIR"])
    elif os.environ.get("FLOW_HOME"):
        path = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        raise Failure("set FLOW_HOME or PLATFORM_DIR to find the ASAP7 platform")
    if not (path / "lef").is_dir():
        raise Failure(f"no ASAP7 platform at {path}")
    return path


# documents

def rst_table(text, title):
    """Rows of the first simple table after a section title, as lists of cells."""
    start = re.search(rf"^{re.escape(title)}\n[-=~]+\n", text, re.M)
    if not start:
        raise Failure(f"no section '{title}'")
    lines = text[start.end():].splitlines()
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line)]
    if len(rules) < 3:
        raise Failure(f"no table under '{title}'")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        cells = [line[begin:end if index < len(spans) - 1 else None].strip()
                 for index, (begin, end) in enumerate(spans)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1][-1] += " " + cells[-1]
    return rows


def interface_ports():
    ports = {}
    for name, direction, width, clock, edge, description in rst_table(
            (PROJECT / "doc" / "interface.rst").read_text(), "Ports"):
        if direction not in ("in", "out") or edge not in ("north", "south", "west", "east"):
            raise Failure(f"doc/interface.rst: cannot read the row of {name}")
        ports[name] = {"direction": direction, "width": int(width), "clock": clock, "edge": edge,
                       "description": description}
    return ports


def integration_facts():
    rows = {row[0]: row[1] for row in rst_table((PROJECT / "doc" / "integration.rst").read_text(),
                                                "Placement and pins")}
    try:
        die = re.search(r"([\d.]+) x ([\d.]+) um die", rows["Outline"])
        core = re.search(r"([\d.]+) x ([\d.]+) um core", rows["Outline"])
        layers = re.search(r"M(\d+) to M(\d+)", rows["Signal layers"])
        supply = re.search(r"VDD and VSS on (M\d+)", rows["Supplies"])
        return {"die": (float(die[1]), float(die[2])), "core": (float(core[1]), float(core[2])),
                "signal_layers": [f"M{n}" for n in range(int(layers[1]), int(layers[2]) + 1)],
                "supply_layer": supply[1]}
    except (KeyError, TypeError) as error:
        raise Failure(f"doc/integration.rst: cannot read the placement table ({error})")


def port_bits(ports):
    bits = {}
    for name, port in ports.items():
        if port["width"] == 1:
            bits[name] = (name, 0)
        else:
            for bit in range(port["width"]):
                bits[f"{name}[{bit}]"] = (name, bit)
    return bits


# LEF abstract

def read_lef(path):
    lef = {"size": None, "pins": {}, "obs": {}}
    section, pin, layer = None, None, None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE":
            lef["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            section, pin = "pin", words[1]
            lef["pins"][pin] = {"direction": None, "use": None, "shapes": []}
        elif key == "OBS":
            section = "obs"
        elif key == "DIRECTION" and section == "pin":
            lef["pins"][pin]["direction"] = words[1]
        elif key == "USE" and section == "pin":
            lef["pins"][pin]["use"] = words[1]
        elif key == "LAYER":
            layer = words[1]
        elif key == "RECT":
            try:
                box = tuple(float(value) for value in words[1:5])
            except ValueError:
                raise Failure(f"{path}:{number}: cannot read the rectangle")
            if section == "pin":
                lef["pins"][pin]["shapes"].append((layer, box))
            elif section == "obs":
                lef["obs"].setdefault(layer, []).append(box)
        elif key == "END" and len(words) > 1 and section == "pin" and words[1] == pin:
            section = None
        elif key == "END" and len(words) == 1 and section == "obs":
            section = None
    if lef["size"] is None or not lef["pins"]:
        raise Failure(f"{path}: no macro size or no pins")
    return lef


def pin_edge(box, size):
    x0, y0, x1, y1 = box
    width, height = size
    edges = [edge for edge, touches in (("west", x0 <= GRID), ("east", x1 >= width - GRID),
                                        ("south", y0 <= GRID), ("north", y1 >= height - GRID)) if touches]
    return edges[0] if len(edges) == 1 else None


def centre(box):
    return ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)


def check_lef(lef, ports, facts, report):
    width, height = lef["size"]
    die_width, die_height = facts["die"]
    report.check(abs(width - die_width) < GRID and abs(height - die_height) < GRID,
                 f"LEF size {width} x {height} um, integration notes {die_width} x {die_height} um")

    # every port bit a pin on its own edge, on a signal layer
    bits = port_bits(ports)
    signal = {name: pin for name, pin in lef["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    report.check(set(signal) == set(bits),
                 f"{len(signal)} signal pins for {len(bits)} port bits"
                 + (f", missing {sorted(set(bits) - set(signal))[:4]}" if set(bits) - set(signal) else "")
                 + (f", extra {sorted(set(signal) - set(bits))[:4]}" if set(signal) - set(bits) else ""))
    position = {}
    wrong_side, wrong_layer, wrong_direction = [], [], []
    for name, (port, bit) in bits.items():
        pin = signal.get(name)
        if not pin:
            continue
        if len(pin["shapes"]) != 1:
            wrong_side.append(f"{name} ({len(pin['shapes'])} shapes)")
            continue
        layer, box = pin["shapes"][0]
        if pin_edge(box, lef["size"]) != ports[port]["edge"]:
            wrong_side.append(f"{name} ({pin_edge(box, lef['size'])})")
        if layer not in facts["signal_layers"]:
            wrong_layer.append(f"{name} ({layer})")
        if pin["direction"] != {"in": "INPUT", "out": "OUTPUT"}[ports[port]["direction"]]:
            wrong_direction.append(f"{name} ({pin['direction']})")
        position[name] = centre(box)
    report.check(not wrong_side, "every pin on the edge that doc/interface.rst gives"
                 + (f": not {', '.join(wrong_side[:6])}" if wrong_side else ""))
    report.check(not wrong_layer, f"every signal pin on {facts['signal_layers'][0]} to {facts['signal_layers'][-1]}"
                 + (f": not {', '.join(wrong_layer[:6])}" if wrong_layer else ""))
    report.check(not wrong_direction, "every pin's direction as in doc/interface.rst"
                 + (f": not {', '.join(wrong_direction[:6])}" if wrong_direction else ""))

    # lane order on the north and south edges, lane 0 westmost
    lane_ports = {edge: [name for name, port in ports.items() if port["edge"] == edge and port["width"] > 1]
                  for edge in ("north", "south")}
    lanes = min(ports[name]["width"] for names in lane_ports.values() for name in names)
    pitch = facts["core"][0] / lanes
    for edge, names in lane_ports.items():
        for name in names:
            xs = [position.get(f"{name}[{bit}]", (None,))[0] for bit in range(ports[name]["width"])]
            if None in xs:
                report.check(False, f"{name}: a bit without a pin position")
                continue
            backward = [bit for bit in range(1, len(xs)) if xs[bit] <= xs[bit - 1]]
            report.check(not backward, f"{name} on the {edge} edge in bit order west to east"
                         + (f": bit {backward[0]} at {xs[backward[0]]:.3f} um is not east of bit"
                            f" {backward[0] - 1} at {xs[backward[0] - 1]:.3f} um" if backward else ""))

        # A flag bus of one bit a lane sits beside its lane's data: after the
        # lane's last bit and before the next lane's first.
        for flag in names:
            for data in names:
                ratio = ports[data]["width"] // ports[flag]["width"]
                if flag == data or ratio < 2 or ports[data]["width"] % ports[flag]["width"]:
                    continue
                misplaced = []
                for lane in range(ports[flag]["width"]):
                    x = position.get(f"{flag}[{lane}]", (None,))[0]
                    low = position.get(f"{data}[{ratio * lane + ratio - 1}]", (None,))[0]
                    high = position.get(f"{data}[{ratio * (lane + 1)}]", (width,))[0]
                    if None in (x, low) or not low < x < high:
                        misplaced.append(lane)
                report.check(not misplaced, f"{flag}[L] beside lane L of {data} ({ratio} bits a lane)"
                             + (f": not lanes {misplaced[:6]}" if misplaced else ""))

        # one-bit ports of a lane edge sit in the middle, within one lane
        for name, port in ports.items():
            if port["edge"] == edge and port["width"] == 1 and name in position:
                offset = position[name][0] - width / 2
                report.check(abs(offset) <= pitch,
                             f"{name} {offset:+.2f} um from the middle of the {edge} edge (lane pitch {pitch:.2f} um)")

    # supplies and obstructions
    for name, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = lef["pins"].get(name)
        layers = sorted({layer for layer, _ in pin["shapes"]}) if pin else []
        report.check(bool(pin) and pin["use"] == use and layers == [facts["supply_layer"]],
                     f"supply pin {name} ({use}) on {', '.join(layers) or 'nothing'}, "
                     f"integration notes {facts['supply_layer']}")
    margin_x = (die_width - facts["core"][0]) / 2
    margin_y = (die_height - facts["core"][1]) / 2
    open_layers = []
    for layer in facts["signal_layers"]:
        boxes = lef["obs"].get(layer, [])
        if not any(b[0] <= margin_x + GRID and b[1] <= margin_y + GRID and b[2] >= width - margin_x - GRID
                   and b[3] >= height - margin_y - GRID for b in boxes):
            open_layers.append(layer)
    report.check(not open_layers, "obstruction over the core on every signal layer"
                 + (f": not on {', '.join(open_layers)}" if open_layers else ""))
    report.check(facts["supply_layer"] not in lef["obs"],
                 f"no obstruction on {facts['supply_layer']}, which the supply pins describe")


# GDS

def check_gds(path, lef, report):
    try:
        import klayout.db as kdb
    except ImportError:
        raise Failure("the klayout Python module is needed to read the GDS")
    layout = kdb.Layout()
    layout.read(str(path))
    tops = [cell.name for cell in layout.top_cells()]
    report.check(tops == ["painter_psa"], f"GDS top cell {', '.join(tops)}")
    if tops != ["painter_psa"]:
        return
    top = layout.top_cells()[0]
    box = top.dbbox()
    report.check(abs(box.left) < GRID and abs(box.bottom) < GRID and abs(box.right - lef["size"][0]) < GRID
                 and abs(box.top - lef["size"][1]) < GRID,
                 f"GDS outline {box.right - box.left:.3f} x {box.top - box.bottom:.3f} um as the LEF")
    for name in MACROS:
        cell = layout.cell(name)
        if cell is None:
            report.check(False, f"GDS has no cell {name}")
            continue
        shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes())
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
        report.check(placed > 0, f"GDS places {placed} of {name}")
        if shapes == 0:
            report.note(f"{name} is an empty cell in the GDS, since the kit has a LEF abstract of it and no layout")


# sessions

def run(tool, step, environment, log):
    command = [tool, "-no_init", "-no_splash", "-threads", "1", "-exit", str(TCL)]
    result = subprocess.run(command, capture_output=True, text=True, cwd=PROJECT,
                            env={**os.environ, **environment, "PSA_STEP": step})
    log.write_text(result.stdout + result.stderr)
    errors = [line for line in (result.stdout + result.stderr).splitlines()
              if re.match(r"(\[ERROR|Error)", line)]
    if result.returncode != 0 or errors:
        raise Failure(f"{tool} step {step} failed (status {result.returncode}), see {log}: "
                      + "; ".join(errors[:3]))
    warnings = [line for line in result.stdout.splitlines()
                if re.match(r"(\[WARNING|Warning)", line) and "STA-1212" not in line]
    return result.stdout.splitlines(), warnings


SPARE_CLOCK = re.compile(r"^spare_c\d+_dff_\d+/CLK$")


def without_spare_clocks(lines, warnings):
    """check_setup's unclocked-pin warning is dropped where every pin that it
    lists is the tied clock of a spare flip-flop."""
    kept = []
    for warning in warnings:
        match = re.search(r"There are (\d+) unclocked register/latch pins", warning)
        if match and warning in lines:
            listed = []
            for line in lines[lines.index(warning) + 1:]:
                if not line.startswith(" "):
                    break
                listed.append(line.strip())
            if len(listed) == int(match[1]) and all(SPARE_CLOCK.match(pin) for pin in listed):
                continue
        kept.append(warning)
    return kept


def slack(text):
    return float("inf") if text.upper() in ("INF", "1E+30") else float(text)


def read_ports(lines):
    ports, worst = {}, {}
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] == "port":
            ports[words[1]] = (slack(words[2]), slack(words[3]))
        elif len(words) == 3 and words[0] == "worst":
            worst[words[1]] = slack(words[2])
    if not ports or len(worst) != 2:
        raise Failure("a session gave no port slacks")
    return ports, worst


def compare_ports(reference, other, tolerance, label, report):
    """Ports whose slack differs by more than the tolerance, setup and hold."""
    if set(reference) != set(other):
        report.check(False, f"{label}: ports differ ({sorted(set(reference) ^ set(other))[:4]})")
        return
    largest = {"setup": (0.0, None), "hold": (0.0, None)}
    wrong = []
    for name in sorted(reference):
        for index, kind in enumerate(("setup", "hold")):
            a, b = reference[name][index], other[name][index]
            if a == float("inf") or b == float("inf"):
                if a != b:
                    wrong.append(f"{name} {kind} {a} against {b}")
                continue
            if abs(a - b) > largest[kind][0]:
                largest[kind] = (abs(a - b), name)
            if abs(a - b) > tolerance:
                wrong.append(f"{name} {kind} {a:.2f} against {b:.2f} ps")
    timed = sum(1 for value in reference.values() if value[0] != float("inf"))
    report.check(not wrong, f"{label}: {timed} timed ports, largest difference "
                 f"{largest['setup'][0]:.3f} ps setup ({largest['setup'][1]}), "
                 f"{largest['hold'][0]:.3f} ps hold ({largest['hold'][1]}), tolerance {tolerance} ps"
                 + (f"; {len(wrong)} over: {'; '.join(wrong[:4])}" if wrong else ""))


def check_period(name, text, mode, grade, period, report):
    """Header, functional core_clk and latency-free bounds of one grade's SDC at its period."""
    lines = text.splitlines()
    header = f"({grade}), core_clk period {period:g} ps" in (lines[0] if lines else "")
    bounds = [float(value) for value in re.findall(r"^set_max_delay -ignore_clock_latency (\S+) ", text, re.M)]
    clock = re.search(r"^create_clock -name core_clk -period (\S+) ", text, re.M)
    clock_period = float(clock[1]) if clock else None
    wrong = [f"{value:g}" for value in bounds if value != period]
    report.check(header and bounds and not wrong and (mode != "func" or clock_period == period),
                 f"{name}: header {'names' if header else 'does not name'} {grade} at {period:g} ps, core_clk at "
                 f"{f'{clock_period:g} ps' if clock else 'no period'}, "
                 f"{len(bounds)} bounds at {period:g} ps" + (f", not {', '.join(wrong)}" if wrong else ""))


def compare_model(flat, model, ports, label, report):
    """Setup and hold of every synchronous port, the model against the block."""
    bits = port_bits(ports)
    if set(flat) != set(model) or set(flat) - set(bits):
        report.check(False, f"{label}: ports differ ({sorted(set(flat) ^ set(model) | set(flat) - set(bits))[:4]})")
        return
    timed = {name: value for name, value in flat.items() if ports[bits[name][0]]["clock"] != "async"}
    compare_ports(timed, {name: model[name] for name in timed}, MODEL_TOLERANCE_PS, label, report)
    left = sorted({bits[name][0] for name in flat} - {bits[name][0] for name in timed})
    report.note(f"{label}: {', '.join(left)} left out, asynchronous pins bounded by set_max_delay "
                f"-ignore_clock_latency, which a Liberty arc cannot carry")


def reference_offset(lines, handoff_sdc, mode, report):
    """Largest difference in clock arrival between sign-off's reference registers and the hand-off SDC's."""
    arrivals, chosen = {}, {}
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] == "reference":
            arrivals[words[1]] = (float(words[2]), float(words[3]))
        elif len(words) == 3 and words[0] == "chosen":
            chosen[words[1]] = words[2]
    handoff = dict(re.findall(r"-clock (\S+) -reference_pin \[get_pins \{([^}]*)\}\]", handoff_sdc))
    if set(chosen) != set(handoff) or not set(chosen.values()) | set(handoff.values()) <= set(arrivals):
        raise Failure(f"{mode}: reference registers of sign-off ({chosen}) and of the hand-off SDC ({handoff}) "
                      "cannot be compared")
    offsets = {clock: max(abs(a - b) for a, b in zip(arrivals[chosen[clock]], arrivals[handoff[clock]]))
               for clock in handoff}
    report.note(f"{mode}: sign-off's reference registers at SS arrive "
                + ", ".join(f"{offsets[clock]:.2f} ps apart from the hand-off SDC's on {clock}" for clock in offsets))
    return max(offsets.values())


def without(text, commands):
    return "\n".join(line for line in text.splitlines() if not line.startswith(commands)) + "\n"


REFERENCE = re.compile(r" -reference_pin \[get_pins \{([^}]*)\}\]")


def numeric_delays(text, arrivals):
    """Port delays counted from the clock port, with the reference pin's arrival in the value."""
    lines = []
    for line in text.splitlines():
        match = REFERENCE.search(line)
        if not match:
            lines.append(line)
            continue
        rise_max, rise_min = arrivals[match[1]]
        words = REFERENCE.sub("", line).split(" ", 1)
        command, rest = words[0], words[1]
        target = re.search(r" (\[get_ports .*\])$", rest)
        options = rest[:target.start()].split()
        values = [word for index, word in enumerate(options)
                  if re.fullmatch(r"-?[\d.]+", word) and options[index - 1] != "-clock"]
        if len(values) != 1:
            raise Failure(f"cannot read the delay of: {line}")
        value = float(values[0])
        options.remove(values[0])
        sides = [word for word in ("-max", "-min") if word in options] or ["-max", "-min"]
        options = [word for word in options if word not in ("-max", "-min")]
        sign = 1 if command == "set_input_delay" else -1
        for side in sides:
            arrival = rise_max if side == "-max" else rise_min
            lines.append(f"{command} {' '.join(options)} {side} {value + sign * arrival:.4f} {target[1]}")
    return "\n".join(lines) + "\n"


def top_verilog(ports):
    declarations, connections = [], []
    for name, port in ports.items():
        kind = "input" if port["direction"] == "in" else "output"
        bus = f"[{port['width'] - 1}:0] " if port["width"] > 1 else ""
        declarations.append(f"  {kind} {bus}{name};")
        connections.append(f"    .{name}({name})")
    return ("module painter_psa_top (" + ", ".join(ports) + ");\n" + "\n".join(declarations)
            + "\n  painter_psa u_block (\n" + ",\n".join(connections) + "\n  );\nendmodule\n")


# broken copies

def swap_pins(lef_path, work, first="sym_in_data[0]", second="sym_in_data[1]"):
    text = lef_path.read_text()
    blocks = {}
    for name in (first, second):
        match = re.search(rf"  PIN {re.escape(name)}\n.*?    PORT\n(.*?)    END\n", text, re.S)
        if not match:
            raise Failure(f"no pin {name} in {lef_path}")
        blocks[name] = match
    a, b = blocks[first], blocks[second]
    if a.start(1) > b.start(1):
        a, b = b, a
    text = text[:a.start(1)] + b[1] + text[a.end(1):b.start(1)] + a[1] + text[b.end(1):]
    broken = work / "broken.lef"
    broken.write_text(text)
    print(f"broken: pins {first} and {second} swapped in {broken}")
    return broken


def edit_arc(lib_path, work, pin="sym_in_data[5]", added_ps=30.0):
    text = lib_path.read_text()
    match = re.search(rf'pin\("{re.escape(pin)}"\) \{{.*?timing_type : setup_rising;\s*'
                      rf'rise_constraint\(scalar\) \{{\s*values\("(-?[\d.]+)"\)', text, re.S)
    if not match:
        raise Failure(f"no setup arc of {pin} in {lib_path}")
    value = float(match[1])
    text = text[:match.start(1)] + f"{value + added_ps:.5f}" + text[match.end(1):]
    broken = work / lib_path.name.replace(".lib", "_broken.lib")
    broken.write_text(text)
    print(f"broken: setup of {pin} at rise {value:.2f} ps made {value + added_ps:.2f} ps in {broken}")
    return broken


def speed_grade(text):
    match = re.fullmatch(r"(\w+):(\d+(?:\.\d+)?)", text)
    if not match:
        raise argparse.ArgumentTypeError(f"{text} is not GRADE:PERIOD, such as 1g125:889")
    return match[1], float(match[2])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", type=Path, default=PROJECT / "build" / "handoff")
    parser.add_argument("--odb", type=Path, required=True, help="routed database the views came from")
    parser.add_argument("--grades", type=speed_grade, nargs="+", required=True, metavar="GRADE:PERIOD",
                        help="speed grade and its core_clk period in ps, such as 1g125:889")
    parser.add_argument("--work", type=Path, help="default: HANDOFF/check")
    parser.add_argument("--corners", nargs="+", choices=list(CORNERS), default=list(CORNERS))
    parser.add_argument("--jobs", type=int, default=4, help="sessions at a time, one thread each")
    parser.add_argument("--break", dest="breakage", choices=["swap-pins", "edit-arc"],
                        help="check a broken copy of a view, which must fail")
    args = parser.parse_args()
    report = Report()
    try:
        run_checks(args, report)
    except Failure as failure:
        print(f"ERROR {failure}", file=sys.stderr)
        sys.exit(ERROR_EXIT)
    except Exception:
        traceback.print_exc()
        sys.exit(ERROR_EXIT)
    if report.failures:
        print(f"hand-off: FAIL ({report.failures} checks)")
        sys.exit(FAIL_EXIT)
    print("hand-off: PASS")


def run_checks(args, report):
    handoff = args.handoff.resolve()
    work = (args.work or handoff / "check").resolve()
    work.mkdir(parents=True, exist_ok=True)
    kit = platform()
    grades = dict(args.grades)
    views = {"gds": "painter_psa.gds", "lef": "painter_psa.lef", "netlist": "painter_psa.v",
             "physical": "painter_psa_physical.v",
             **{f"lib_{corner}": f"painter_psa_{corner}.lib" for corner in CORNERS},
             **{f"lib_{corner}_min": f"painter_psa_{corner}_min.lib" for corner in CORNERS},
             **{f"spef_{corner}": f"painter_psa_{corner}.spef" for corner in CORNERS},
             **{f"sdc_{mode}_{grade}": f"painter_psa_{mode}_{grade}.sdc" for grade in grades for mode in MODES}}
    paths = {key: handoff / name for key, name in views.items()}
    missing = [path.name for path in paths.values() if not path.exists()]
    if missing or not args.odb.exists():
        raise Failure(f"missing {', '.join(missing + ([str(args.odb)] if not args.odb.exists() else []))}")
    if args.breakage == "swap-pins":
        paths["lef"] = swap_pins(paths["lef"], work)
    elif args.breakage == "edit-arc":
        paths["lib_slow"] = edit_arc(paths["lib_slow"], work)

    ports = interface_ports()
    facts = integration_facts()
    common = {"PSA_PLATFORM": str(kit)}
    odb = str(args.odb.resolve())

    # abstract against the interface
    lef = read_lef(paths["lef"])
    check_lef(lef, ports, facts, report)
    check_gds(paths["gds"], lef, report)

    # hand-off SDC is plain SDC at its grade's period
    sdcs = {(grade, mode): paths[f"sdc_{mode}_{grade}"].read_text() for grade in grades for mode in MODES}
    for (grade, mode), text in sdcs.items():
        name = paths[f"sdc_{mode}_{grade}"].name
        code = "\n".join(line for line in text.splitlines() if not line.lstrip().startswith("#"))
        tcl = re.findall(r"^\s*(?:source|set|if|proc|foreach)\b.*|\{\*\}|\[at_mean_arrival|::env", code, re.M)
        report.check(not tcl, f"{name} stands alone" + (f": {tcl[0].strip()}" if tcl else ""))
        check_period(name, text, mode, grade, grades[grade], report)

    # sessions
    # The model is compared with the block at every grade, since one Liberty
    # of each corner serves both.
    (work / "painter_psa_top.v").write_text(top_verilog(ports))
    flat_texts = {grade: without(sdcs[(grade, "func")], ("set_driving_cell", "set_timing_derate"))
                  for grade in grades}
    references = {grade: sorted(set(REFERENCE.findall(text))) for grade, text in flat_texts.items()}

    def flat(grade, corner):
        sdc = work / f"flat_{grade}_{corner}.sdc"
        sdc.write_text(flat_texts[grade])
        return run("openroad", "flat", {**common, "PSA_CORNER": corner, "PSA_ODB": odb,
                                         "PSA_SPEF": str(paths[f"spef_{corner}"]), "PSA_SDC": str(sdc),
                                         "PSA_REFERENCES": " ".join(references[grade])},
                   work / f"flat_{grade}_{corner}.log")

    def model(grade, corner, lines):
        arrivals = {}
        for line in lines:
            words = line.split()
            if len(words) == 4 and words[0] == "reference":
                arrivals[words[1]] = (float(words[2]), float(words[3]))
        if set(arrivals) != set(references[grade]):
            raise Failure(f"no clock arrival at {sorted(set(references[grade]) - set(arrivals))}")
        sdc = work / f"model_{grade}_{corner}.sdc"
        sdc.write_text(numeric_delays(flat_texts[grade], arrivals))
        return run("openroad", "model", {**common, "PSA_LEF": str(paths["lef"]),
                                          "PSA_LIB": str(paths[f"lib_{corner}"]),
                                          "PSA_LIB_MIN": str(paths[f"lib_{corner}_min"]),
                                          "PSA_TOP": str(work / "painter_psa_top.v"), "PSA_SDC": str(sdc)},
                   work / f"model_{grade}_{corner}.log")

    # The block reads the project SDC at the grade's period, as sign-off does.
    def block(grade, mode):
        handoff_pins = sorted(set(REFERENCE.findall(sdcs[(grade, mode)])))
        return run("openroad", "block", {**common, "PSA_CORNER": "slow", "PSA_ODB": odb,
                                          "PSA_SPEF": str(paths["spef_slow"]),
                                          "PSA_SDC": str(PROJECT / "constraints" / f"{mode}.sdc"),
                                          "PSA_CORE_PERIOD_PS": f"{grades[grade]:g}",
                                          "PSA_WRITTEN": str(work / f"block_{mode}_{grade}.sdc"),
                                          "PSA_REFERENCES": " ".join(handoff_pins)},
                   work / f"block_{mode}_{grade}.log")

    def netlist(grade, mode):
        handoff_pins = sorted(set(REFERENCE.findall(sdcs[(grade, mode)])))
        return run("sta", "netlist", {**common, "PSA_CORNER": "slow", "PSA_VERILOG": str(paths["netlist"]),
                                       "PSA_SPEF": str(paths["spef_slow"]),
                                       "PSA_SDC": str(paths[f"sdc_{mode}_{grade}"]),
                                       "PSA_REFERENCES": " ".join(handoff_pins)},
                   work / f"netlist_{mode}_{grade}.log")

    corners = [(grade, corner) for grade in grades for corner in args.corners]
    modes = [(grade, mode) for grade in grades for mode in MODES]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        flats = {key: pool.submit(flat, *key) for key in corners}
        blocks = {key: pool.submit(block, *key) for key in modes}
        netlists = {key: pool.submit(netlist, *key) for key in modes}
        physical = pool.submit(run, "openroad", "physical", {**common, "PSA_VERILOG": str(paths["physical"])},
                               work / "physical.log")
        flats = {key: future.result() for key, future in flats.items()}
        models = {key: pool.submit(model, *key, flats[key][0]) for key in corners}
        models = {key: future.result() for key, future in models.items()}
        blocks = {key: future.result() for key, future in blocks.items()}
        netlists = {key: future.result() for key, future in netlists.items()}
        physical = physical.result()

    for grade, period in grades.items():
        # timing model against the routed block
        for corner in args.corners:
            lines, warnings = models[(grade, corner)]
            label = f"{CORNERS[corner]} at {period:g} ps ({grade})"
            master = next((line.split()[1:] for line in lines if line.startswith("master ")), None)
            liberty = next((line.split()[1] for line in lines if line.startswith("liberty ")), None)
            report.check(master is not None and master[:2] == ["painter_psa", "BLOCK"]
                         and abs(float(master[2]) - lef["size"][0]) < GRID
                         and liberty == f"painter_psa_{corner}/painter_psa",
                         f"{label}: LEF and Liberty of painter_psa link in a top of their own"
                         + (f" ({' '.join(master)}, {liberty})" if master else ""))
            report.check(not warnings, f"{label}: model session without warnings"
                         + (f": {warnings[0]}" if warnings else ""))
            compare_model(read_ports(flats[(grade, corner)][0])[0], read_ports(lines)[0], ports,
                          f"{CORNERS[corner]}: Liberty against the routed block at {period:g} ps ({grade})",
                          report)

        # netlist, SPEF and SDC at SS against the block's own timing
        for mode in MODES:
            label = f"{mode} at {period:g} ps ({grade})"
            block_lines = blocks[(grade, mode)][0]
            netlist_lines, netlist_warnings = netlists[(grade, mode)]
            netlist_warnings = without_spare_clocks(netlist_lines, netlist_warnings)
            block_ports, block_worst = read_ports(block_lines)
            netlist_ports, netlist_worst = read_ports(netlist_lines)
            tolerance = ROUNDING_PS + reference_offset(block_lines, sdcs[(grade, mode)], label, report)
            found = [line.split() for line in netlist_lines if line.startswith("found ")]
            report.check(found and all(words[1] == "1" for words in found),
                         f"{label}: {len(found)} reference pins found in the hand-off netlist"
                         + "".join(f", not {words[2]}" for words in found if words[1] != "1"))
            report.check(not netlist_warnings, f"{label}: netlist, SPEF and SDC load in OpenSTA without warnings"
                         + (f": {netlist_warnings[0]}" if netlist_warnings else ""))
            for side in ("setup", "hold"):
                a, b = block_worst[side], netlist_worst[side]
                report.check(abs(a - b) <= tolerance,
                             f"{label}: worst {side} at SS {b:.2f} ps from the hand-off views, "
                             f"{a:.2f} ps from the block")
            compare_ports(block_ports, netlist_ports, round(tolerance, 3), f"{label}: hand-off views against the block",
                          report)
            unconstrained = [line for line in netlist_lines if "nconstrained" in line or "no clock" in line.lower()]
            report.check(not unconstrained, f"{label}: check_setup clean on the hand-off views"
                         + (f": {unconstrained[0]}" if unconstrained else ""))

    # physical netlist
    lines = physical[0]
    count = next((int(line.split()[1]) for line in lines if line.startswith("instances ")), None)
    expected = next((int(line.split()[1]) for line in blocks[modes[0]][0] if line.startswith("instances ")), None)
    supplies = next((int(line.split()[2]) for line in lines if line.startswith("supply ports ")), 0)
    open_pins = next((int(line.split()[3]) for line in lines if line.startswith("open supply pins ")), None)
    report.check(count is not None and count == expected and supplies == 2 and open_pins == 0,
                 f"physical netlist links on the kit's LEF: {count} instances, {expected} in the database, "
                 f"{supplies} supply ports, {open_pins} cell supply pins left open")


if __name__ == "__main__":
    main()
