#!/usr/bin/env python3
"""Scan shift simulation of every chain of a placed or routed painter_psa netlist."""

import argparse
import os
import random
import re
import signal
import subprocess
import sys
import traceback
from collections import Counter, defaultdict
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
if os.environ.get("PLATFORM_DIR"):
    PLATFORM = Path(os.environ["PLATFORM_DIR"])
elif os.environ.get("FLOW_HOME"):
    PLATFORM = Path(os.environ["FLOW_HOME"]) / "platforms/asap7"
else:
    sys.exit("scan shift: neither PLATFORM_DIR nor FLOW_HOME names the platform")
STDCELL = PLATFORM / "verilog/stdcell"
CELL_FILES = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
              "asap7sc7p5t_OA_RVT_TT_201020.v", "asap7sc7p5t_SEQ_RVT_TT_220101.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "empty.v"]
SEQUENTIAL_FILE = "asap7sc7p5t_SEQ_RVT_TT_220101.v"
BENCH = PROJECT / "tests/scan/scan_shift_tb.v"

FLAVOUR = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL|SRAM)$")
PERIOD_NS = 10.0
CLOCK_TO_Q_NS = 0.05
CLOCKS = ("core_clk", "cfg_clk")
RESETS = ("core_rst_n", "cfg_rst_n")
SCAN_ENABLE = "scan_en"

PASS_EXIT = 0
MISMATCH_EXIT = 1
ERROR_EXIT = 2


class Failure(Exception):
    pass


# netlist reader

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)


class Instance:
    def __init__(self, cell, name, cell_span):
        self.cell = cell
        self.name = name
        self.cell_span = cell_span
        self.pins = {}
        self.spans = {}


class Netlist:
    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        blanked = COMMENT.sub(lambda match: re.sub(r"\S", " ", match[0]), self.text)
        self.tokens = [(match[0], match.start(), match.end()) for match in TOKEN.finditer(blanked)]
        self.position = 0
        modules = {}
        while self.position < len(self.tokens):
            word = self.next()
            if word == "module":
                module = self.module()
                modules[module["name"]] = module
        if len(modules) != 1:
            raise Failure(f"{path}: expected one flat module, found {len(modules)}")
        module = next(iter(modules.values()))
        self.top = module["name"]
        self.ports = module["ports"]
        self.instances = module["instances"]
        self.alias = module["alias"]

    def next(self):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path}: ends inside a statement")
        token = self.tokens[self.position][0]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position][0] if self.position < len(self.tokens) else None

    def expect(self, text):
        token = self.next()
        if token != text:
            where = self.text.count("\n", 0, self.tokens[self.position - 1][1]) + 1
            raise Failure(f"{self.path}:{where}: expected '{text}', found '{token}'")

    def name(self):
        token = self.next()
        return token[1:] if token.startswith("\\") else token

    def number(self):
        token = self.next()
        if not token.isdigit():
            raise Failure(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def range(self):
        if self.peek() != "[":
            return None
        self.next()
        msb = self.number()
        self.expect(":")
        lsb = self.number()
        self.expect("]")
        return msb, lsb

    @staticmethod
    def bits(name, span):
        if span is None:
            return [name]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def module(self):
        module = {"name": self.name(), "ports": {}, "instances": {}, "alias": {}}
        self.ranges = {}
        if self.peek() == "#":
            raise Failure(f"{self.path}: module parameters are not read")
        while self.next() != ";":
            pass
        while True:
            word = self.next()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                span = self.range()
                while True:
                    name = self.name()
                    self.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module["ports"][name] = (word, self.bits(name, span))
                    if self.next() == ";":
                        break
            elif word == "assign":
                left = self.expression()
                self.expect("=")
                right = self.expression()
                self.expect(";")
                if len(left) != len(right):
                    raise Failure(f"{self.path}: assignment of unequal widths")
                for target, source in zip(left, right):
                    module["alias"][target] = source
            else:
                self.instance(word, module)
        return module

    def instance(self, cell, module):
        cell_token = self.tokens[self.position - 1]
        if self.peek() == "#":
            raise Failure(f"{self.path}: instance parameters are not read")
        inst = Instance(cell.lstrip("\\"), self.name(), (cell_token[1], cell_token[2]))
        self.expect("(")
        while self.peek() != ")":
            if self.peek() == ",":
                self.next()
                continue
            if self.next() != ".":
                raise Failure(f"{self.path}: {inst.name} connects by position")
            pin = self.name()
            self.expect("(")
            start = self.tokens[self.position][1]
            nets = self.expression() if self.peek() != ")" else []
            end = self.tokens[self.position - 1][2] if nets else start
            self.expect(")")
            inst.pins[pin] = nets
            inst.spans[pin] = (start, end)
        self.next()
        self.expect(";")
        module["instances"][inst.name] = inst

    def expression(self):
        token = self.peek()
        if token == "{":
            self.next()
            nets = []
            while True:
                nets += self.expression()
                if self.next() == "}":
                    return nets
        if "'" in token:
            self.next()
            width, value = token.split("'")
            value = value.lstrip("sS")
            base, digits = value[0].lower(), value[1:].replace("_", "").lower()
            if base == "b":
                bits = digits
            elif base == "h":
                bits = "".join(digit * 4 if digit in "xz" else f"{int(digit, 16):04b}" for digit in digits)
            else:
                bits = f"{int(digits, 8 if base == 'o' else 10):b}"
            width = int(width) if width else len(bits)
            bits = bits.rjust(width, "x" if bits[0] in "xz" else "0")[-width:]
            return [f"1'b{bit}" for bit in bits]
        name = self.name()
        span = self.range() if self.peek() == "[" and self.tokens[self.position + 2][0] == ":" else None
        if span is not None:
            return self.bits(name, span)
        if self.peek() == "[":
            self.next()
            index = self.number()
            self.expect("]")
            return [f"{name}[{index}]"]
        return self.bits(name, self.ranges.get(name))


# kit cell models

class Library:
    def __init__(self):
        self.cells = {}
        for file_name in CELL_FILES:
            path = STDCELL / file_name
            if not path.exists():
                raise Failure(f"no cell models at {path}")
            for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)\bendmodule", path.read_text(), re.S):
                name, body = match[1], match[3]
                directions = {}
                for direction, names in re.findall(r"\b(input|output)\s+([^;]*);", body):
                    for pin in names.split(","):
                        directions[pin.strip()] = direction
                function = re.search(r"// Function(.*?)// Timing", body, re.S)
                kind = "logic"
                if function:
                    gates = [line.strip() for line in function[1].splitlines() if line.strip()]
                    single = re.fullmatch(r"(buf|not) \((\w+), (\w+)\);", gates[0]) if len(gates) == 1 else None
                    if single and len(directions) == 2:
                        kind = single[1]
                if file_name == SEQUENTIAL_FILE:
                    kind = "sequential"
                self.cells[name] = {"pins": directions, "kind": kind}

    def model(self, cell):
        match = FLAVOUR.match(cell)
        if match and f"{match[1]}_ASAP7_75t_R" in self.cells:
            return f"{match[1]}_ASAP7_75t_R"
        return None

    # The kit's Verilog of a memory can differ from its LEF, so pins come from the LEF.
    @staticmethod
    def macro(cell):
        path = PLATFORM / "lef" / f"{cell}.lef"
        if not path.exists():
            return None
        directions = {}
        for pin, direction in re.findall(r"\n\s*PIN\s+(\S+).*?DIRECTION\s+(\w+)", path.read_text(), re.S):
            if direction in ("INPUT", "OUTPUT"):
                directions[re.sub(r"\[\d+\]$", "", pin)] = direction.lower()
        return directions


# connectivity

class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.parent = {}
        for target, source in netlist.alias.items():
            self.join(target, source)
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.input_ports = {}
        self.output_ports = defaultdict(list)
        self.kind = {}
        self.model = {}
        self.directions = {}
        self.stubs = {}
        problems = []

        for name, (direction, bits) in netlist.ports.items():
            for bit in bits:
                if direction == "input":
                    self.input_ports[self.net(bit)] = bit
                else:
                    self.output_ports[self.net(bit)].append(bit)

        for inst in netlist.instances.values():
            model = library.model(inst.cell)
            if model:
                directions = library.cells[model]["pins"]
                kind = library.cells[model]["kind"]
            else:
                directions = library.macro(inst.cell)
                kind = "macro"
                if directions is None:
                    if any(inst.pins.values()):
                        problems.append(f"no model for cell {inst.cell} ({inst.name})")
                        continue
                    directions = {}
                    kind = "physical"
                    self.stubs[inst.cell] = {}
            self.kind[inst.name] = kind
            self.model[inst.name] = model or inst.cell
            self.directions[inst.name] = directions
            for pin, nets in inst.pins.items():
                if pin not in directions:
                    problems.append(f"{inst.name}: {inst.cell} has no pin {pin}")
                    continue
                for net in nets:
                    if net.startswith("1'b"):
                        continue
                    if directions[pin] == "output":
                        self.drivers[self.net(net)].append((inst.name, pin))
                    else:
                        self.loads[self.net(net)].append((inst.name, pin))
                if kind == "macro":
                    widths = self.stubs.setdefault(inst.cell, {})
                    widths[pin] = max(widths.get(pin, 1), len(nets))
        if problems:
            raise Failure("; ".join(problems[:10]))

    def join(self, first, second):
        first, second = self.net(first), self.net(second)
        if first != second:
            self.parent[first] = second

    def net(self, name):
        while name in self.parent:
            name = self.parent[name]
        return name

    def pin_net(self, inst, pin):
        nets = self.netlist.instances[inst].pins.get(pin, [])
        return self.net(nets[0]) if len(nets) == 1 else None

    def base(self, inst):
        match = FLAVOUR.match(self.model[inst])
        return match[1] if match else self.model[inst]

    def is_scan_flop(self, inst):
        return self.kind[inst] == "sequential" and "SI" in self.directions[inst]

    def is_clock_gate(self, inst):
        return self.kind[inst] == "sequential" and "GCLK" in self.directions[inst]

    def through(self, inst):
        pins = self.directions[inst]
        return next(pin for pin, direction in pins.items() if direction == "input"), \
            next(pin for pin, direction in pins.items() if direction == "output")

    # Walk back through buffers, inverters and, for clocks, clock gates.
    def source(self, net, gates=False):
        inversions = 0
        for _ in range(256):
            if net in self.input_ports:
                return self.input_ports[net], inversions
            if len(self.drivers[net]) != 1:
                return None, inversions
            inst, pin = self.drivers[net][0]
            kind = self.kind[inst]
            if kind in ("buf", "not"):
                net = self.pin_net(inst, self.through(inst)[0])
                inversions += kind == "not"
            elif gates and self.is_clock_gate(inst) and pin == "GCLK":
                net = self.pin_net(inst, "CLK")
            else:
                return f"{inst} ({self.netlist.instances[inst].cell})", inversions
            if net is None:
                return None, inversions
        return None, inversions

    # Scan inputs and scan outputs reached from a net through buffers and inverters.
    def successors(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inversions = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.loads[net]:
                kind = self.kind[inst]
                if kind in ("buf", "not"):
                    output = self.pin_net(inst, self.through(inst)[1])
                    if output is not None:
                        pending.append((output, inversions + (kind == "not")))
                elif pin == "SI" and self.is_scan_flop(inst):
                    found.append((inst, inversions))
            for port in self.output_ports.get(net, []):
                if port.startswith("scan_out["):
                    found.append((port, inversions))
        return found


# structure checks

SPARE_FLOP = re.compile(r"^spare_c\d+_dff_\d+$")

def check_cells(design):
    problems = []
    counts = Counter()
    for inst, kind in design.kind.items():
        if kind != "sequential":
            continue
        pins = design.directions[inst]
        if {"SETN", "RESETN"} & set(pins):
            problems.append(f"{inst} ({design.netlist.instances[inst].cell}) has an asynchronous set or reset")
        elif design.is_scan_flop(inst) and design.base(inst).startswith("SDFH"):
            counts["scan flops"] += 1
        elif design.is_clock_gate(inst):
            counts["clock gates"] += 1
        elif SPARE_FLOP.match(inst):
            # a spare flip-flop, clock and data tied low, is on no chain
            counts["spare flops"] += 1
        else:
            problems.append(f"{inst} ({design.netlist.instances[inst].cell}) is not a rising-edge scan flop")
    print(f"cells: {counts['scan flops']} scan flops, {counts['clock gates']} clock gates, "
          f"{sum(kind == 'macro' for kind in design.kind.values())} macros")
    return problems


def check_enables(design):
    problems = []
    pins = [(inst, "SE") for inst in design.kind if design.is_scan_flop(inst) or design.is_clock_gate(inst)]
    for inst, pin in pins:
        net = design.pin_net(inst, pin)
        source, inversions = design.source(net) if net else (None, 0)
        if source != SCAN_ENABLE or inversions % 2:
            problems.append(f"{inst}/{pin} is driven from {source}" + (" inverted" if inversions % 2 else ""))
    print(f"scan enable: {len(pins) - len(problems)} of {len(pins)} SE pins on {SCAN_ENABLE}")
    return problems


def check_clocks(design):
    problems = []
    clock_of = {}
    for inst in design.kind:
        if not (design.is_scan_flop(inst) or design.is_clock_gate(inst)):
            continue
        net = design.pin_net(inst, "CLK")
        source, inversions = design.source(net, gates=True) if net else (None, 0)
        if source not in CLOCKS:
            problems.append(f"{inst}/CLK is driven from {source}")
        elif inversions % 2:
            problems.append(f"{inst}/CLK is an inverted {source}")
        else:
            clock_of[inst] = source
    counts = Counter(clock for inst, clock in clock_of.items() if design.is_scan_flop(inst))
    print("clocks: " + ", ".join(f"{count} scan flops on {clock}" for clock, count in sorted(counts.items())))
    return problems, clock_of


# A reset is followed through the flops that only register it (synchronizer
# stages and the like) and must then reach only data pins, clock gate enables,
# memories and outputs.
def check_resets(design):
    problems = []
    roles = {"D": "data", "ENA": "enable", "SI": "scan link"}
    for port in RESETS:
        net = design.net(port)
        if net not in design.input_ports:
            problems.append(f"no reset port {port}")
            continue
        ends = Counter()
        pending = [(net, 0, False)]
        seen = set()
        while pending:
            state = pending.pop()
            if state in seen:
                continue
            seen.add(state)
            net, stage, logic = state
            ends["output"] += len(design.output_ports.get(net, []))
            for inst, pin in design.loads[net]:
                kind = design.kind[inst]
                if kind in ("buf", "not", "logic"):
                    for output, direction in design.directions[inst].items():
                        if direction == "output" and design.pin_net(inst, output):
                            pending.append((design.pin_net(inst, output), stage, logic or kind == "logic"))
                elif kind == "macro":
                    ends["memory"] += 1
                elif design.is_scan_flop(inst) and pin == "D" and not logic:
                    ends["register stage"] += 1
                    if design.pin_net(inst, "QN"):
                        pending.append((design.pin_net(inst, "QN"), stage + 1, False))
                elif pin in ("D", "ENA") or (pin == "SI" and stage > 0 and not logic):
                    ends[roles[pin]] += 1
                else:
                    problems.append(f"{port} reaches {inst}/{pin}")
        print(f"reset {port}: reaches " + ", ".join(f"{count} {role}" for role, count in sorted(ends.items()) if count))
    return problems


# chains

def trace(design, chains):
    results = []
    used = {}
    for chain in range(chains):
        start = design.net(f"scan_in[{chain}]")
        flops = []
        inversions = 0
        net = start
        problem = None
        if start not in design.input_ports:
            problem = f"no port scan_in[{chain}]"
        while problem is None:
            found = design.successors(net)
            if len(found) != 1:
                names = ", ".join(name for name, _ in found) or "nothing"
                problem = f"after {flops[-1] if flops else f'scan_in[{chain}]'} the chain reaches {names}"
                break
            target, path_inversions = found[0]
            inversions += path_inversions
            if target.startswith("scan_out["):
                if target != f"scan_out[{chain}]":
                    problem = f"ends on {target}"
                elif not flops:
                    problem = "holds no flop"
                break
            if target in used:
                problem = f"reaches {target} again, already in chain {used[target]}"
                break
            used[target] = chain
            flops.append(target)
            inversions += 1
            net = design.pin_net(target, "QN")
            if net is None:
                problem = f"{target}/QN is open"
        results.append({"chain": chain, "flops": flops, "parity": inversions % 2, "problem": problem})
    return results, used


# simulation

def simulation_netlist(design, run, edits):
    netlist = design.netlist
    changes = list(edits)
    wrappers = {}
    for inst in netlist.instances.values():
        model = design.model[inst.name]
        if design.is_scan_flop(inst.name):
            wrapper = f"{design.base(inst.name)}_ASAP7_75t_shift"
            wrappers[wrapper] = model
            changes.append((inst.cell_span, wrapper))
        elif model != inst.cell:
            changes.append((inst.cell_span, model))
    text = netlist.text
    for (start, end), replacement in sorted(changes, reverse=True):
        text = text[:start] + replacement + text[end:]
    (run / "netlist.v").write_text(text)

    # Scan flops get a clock-to-output delay in their wrappers, so that no flop
    # behind a deeper branch of the zero-delay clock tree can capture its
    # neighbour's new state at the same edge.
    lines = ["`timescale 1ns/10ps", ""]
    for wrapper, model in sorted(wrappers.items()):
        pins = design.library.cells[model]["pins"]
        outputs = [pin for pin, direction in pins.items() if direction == "output"]
        inputs = [pin for pin, direction in pins.items() if direction == "input"]
        lines.append(f"module {wrapper} ({', '.join(outputs + inputs)});")
        lines.append(f"  output {', '.join(outputs)};")
        lines.append(f"  input {', '.join(inputs)};")
        lines.append(f"  wire {', '.join(f'{pin}_state' for pin in outputs)};")
        connections = ", ".join([f".{pin}({pin}_state)" for pin in outputs] + [f".{pin}({pin})" for pin in inputs])
        lines.append(f"  {model} kit ({connections});")
        for pin in outputs:
            lines.append(f"  assign #{CLOCK_TO_Q_NS} {pin} = {pin}_state;")
        lines.append("endmodule")
        lines.append("")

    # memories and physical cells
    for cell, widths in sorted(design.stubs.items()):
        directions = design.library.macro(cell) or {}
        lines.append(f"module {cell} ({', '.join(widths)});" if widths else f"module {cell};")
        for pin, width in widths.items():
            vector = f"[{width - 1}:0] " if width > 1 else ""
            lines.append(f"  {directions[pin]} {vector}{pin};")
            if directions[pin] == "output":
                lines.append(f"  assign {pin} = {{{width}{{1'bx}}}};")
        lines.append("endmodule")
        lines.append("")
    (run / "cells.v").write_text("\n".join(lines))


def bench_instance(design):
    connect = {}
    for clock in CLOCKS:
        connect[clock] = "clock"
    connect[SCAN_ENABLE] = "scan_enable"
    lines = [f"  {design.netlist.top} dut ("]
    entries = []
    for name, (direction, bits) in design.netlist.ports.items():
        if name in connect:
            entries.append(f"    .{name}({connect[name]})")
        elif name in ("scan_in", "scan_out"):
            signal = "scan_data" if name == "scan_in" else "scan_result"
            parts = [f"{signal}[{bit[len(name) + 1:-1]}]" for bit in bits]
            entries.append(f"    .{name}({{{', '.join(parts)}}})")
        elif direction == "input":
            entries.append(f"    .{name}({len(bits)}'b0)")
        else:
            entries.append(f"    .{name}()")
    lines.append(",\n".join(entries))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def simulate(design, results, chains, run, edits, cycles, seed, timeout):
    simulation_netlist(design, run, edits)
    (run / "dut.vh").write_text(bench_instance(design))

    generator = random.Random(seed)
    patterns = [[generator.getrandbits(1) for _ in range(cycles)] for _ in range(chains)]
    (run / "response.txt").unlink(missing_ok=True)
    with open(run / "stimulus.mem", "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(chains))) + "\n")

    compile_command = ["iverilog", "-g2005", "-o", "bench.vvp", "-s", "scan_shift_tb",
                       "-P", f"scan_shift_tb.CHAINS={chains}", "-P", f"scan_shift_tb.CYCLES={cycles}",
                       "-P", f"scan_shift_tb.PERIOD={PERIOD_NS}", "-I", str(run), str(BENCH)]
    compile_command += [str(STDCELL / name) for name in CELL_FILES] + ["cells.v", "netlist.v"]
    for step, command in (("compile", compile_command), ("simulation", ["vvp", "-n", "bench.vvp"])):
        # iverilog runs its compiler as a child, so a time-out ends the whole group.
        with open(run / f"{step}.log", "w") as log:
            process = subprocess.Popen(command, cwd=run, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                status = process.wait(timeout=timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                raise Failure(f"{step} timed out after {timeout} s")
        if status != 0:
            raise Failure(f"{step} failed with status {status}, see {run / f'{step}.log'}")

    response = (run / "response.txt").read_text().split()
    if len(response) != cycles or any(len(line) != chains for line in response):
        raise Failure(f"simulation wrote {len(response)} of {cycles} cycles")
    outcome = {}
    for result in results:
        chain, length, parity = result["chain"], len(result["flops"]), result["parity"]
        observed = [line[chains - 1 - chain] for line in response]
        expected = ["x" if cycle < length else str(patterns[chain][cycle - length] ^ parity) for cycle in range(cycles)]
        wrong = [cycle for cycle in range(cycles) if observed[cycle] != expected[cycle]]
        outcome[chain] = {"data": cycles - length, "wrong": wrong}
    return outcome


# broken link

def break_link(design, results):
    picked = [result for result in results if len(result["flops"]) >= 2][:2]
    if len(picked) < 2:
        raise Failure("no two chains to break a link between")
    first, second = (result["flops"][len(result["flops"]) // 2] for result in picked)
    instances = design.netlist.instances
    text = design.netlist.text
    first_si = text[slice(*instances[first].spans["SI"])]
    second_si = text[slice(*instances[second].spans["SI"])]
    print(f"break: SI of {first} (chain {picked[0]['chain']}) and {second} (chain {picked[1]['chain']}) swapped")
    return [(instances[first].spans["SI"], second_si), (instances[second].spans["SI"], first_si)]


def netlist_from_database(database, out):
    netlist = out / f"{database.stem}.v"
    script = out / f"{database.stem}_write.tcl"
    script.write_text(f"read_db {{{database.resolve()}}}\nwrite_verilog {{{netlist.resolve()}}}\n")
    with open(out / f"{database.stem}_write.log", "w") as log:
        status = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", str(script)],
                                stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not netlist.exists():
        raise Failure(f"openroad could not write the netlist of {database}")
    return netlist


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", type=Path, help="Verilog netlist or OpenROAD database")
    parser.add_argument("--out", type=Path, default=PROJECT / "build/scan")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--extra", type=int, default=64, help="cycles shifted beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each of compile and simulation")
    parser.add_argument("--break-link", action="store_true",
                        help="swap the SI nets of two flops of different chains before simulating")
    args = parser.parse_args()

    try:
        if not args.netlist.exists():
            raise Failure(f"no netlist at {args.netlist}")
        args.out.mkdir(parents=True, exist_ok=True)
        path = args.netlist
        if path.suffix == ".odb":
            path = netlist_from_database(path, args.out)
        print(f"netlist: {path}")
        design = Design(Netlist(path), Library())
        widths = {name: len(design.netlist.ports.get(name, ("", []))[1]) for name in ("scan_in", "scan_out")}
        if widths != {"scan_in": args.chains, "scan_out": args.chains}:
            raise Failure(f"expected {args.chains} scan inputs and outputs, found {widths}")

        problems = check_cells(design) + check_enables(design)
        clock_problems, clock_of = check_clocks(design)
        problems += clock_problems + check_resets(design)
        results, used = trace(design, args.chains)
        unchained = [inst for inst in design.kind if design.is_scan_flop(inst) and inst not in used]
        if unchained:
            problems.append(f"{len(unchained)} scan flops are on no chain, {unchained[0]} among them")
        for result in results:
            clocks = {clock_of.get(inst) for inst in result["flops"]}
            result["clock"] = clocks.pop() if len(clocks) == 1 else None
            if result["problem"] is None and result["clock"] is None:
                result["problem"] = "has no single clock"

        name = path.stem + ("_break" if args.break_link else "")
        run = args.out / name
        run.mkdir(parents=True, exist_ok=True)
        with open(run / "chains.txt", "w") as listing:
            for result in results:
                listing.write(f"chain {result['chain']} length {len(result['flops'])} parity {result['parity']}\n")
                listing.writelines(f"  {inst}\n" for inst in result["flops"])
        for problem in problems:
            print(f"FAIL {problem}")
        traced = [result for result in results if result["problem"] is None]
        if args.break_link and (problems or len(traced) < len(results)):
            raise Failure("the unbroken netlist must pass its structure checks first")

        outcome = {}
        if traced:
            edits = break_link(design, traced) if args.break_link else []
            cycles = max(len(result["flops"]) for result in traced) + args.extra
            print(f"simulation: {cycles} cycles at {PERIOD_NS:g} ns, seed {args.seed}, in {run}")
            outcome = simulate(design, traced, len(results), run, edits, cycles, args.seed, args.timeout)
    except Failure as failure:
        print(f"ERROR {failure}")
        print("scan shift: FAIL")
        return ERROR_EXIT

    print(f"{'chain':>5} {'length':>7} {'parity':>6} {'clock':>9} {'data':>6} {'wrong':>6}  result")
    failed = 0
    for result in results:
        chain = result["chain"]
        if chain not in outcome:
            failed += 1
            print(f"{chain:>5} {'-':>7} {'-':>6} {'-':>9} {'-':>6} {'-':>6}  FAIL  {result['problem']}")
            continue
        check = outcome[chain]
        verdict = "PASS" if not check["wrong"] and check["data"] > 0 else "FAIL"
        failed += verdict == "FAIL"
        note = f"  first wrong cycle {check['wrong'][0]}" if check["wrong"] else ""
        print(f"{chain:>5} {len(result['flops']):>7} {result['parity']:>6} {result['clock']:>9} "
              f"{check['data']:>6} {len(check['wrong']):>6}  {verdict}{note}")
    passed = not failed and not problems
    print(f"scan shift: {'PASS' if passed else 'FAIL'} ({len(results) - failed} of {len(results)} chains)")
    if passed:
        return PASS_EXIT
    return ERROR_EXIT if problems or len(traced) < len(results) else MISMATCH_EXIT


# An unexpected error must not look like a caught mismatch.
if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("scan shift: FAIL")
        sys.exit(ERROR_EXIT)
