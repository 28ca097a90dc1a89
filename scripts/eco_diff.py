#!/usr/bin/env python3
"""Registers that a functional change adds, removes or changes, from two synthesized netlists.

Every register, clock gate and memory of either netlist is cut: its outputs become
inputs of a combinational copy and its inputs become outputs. Yosys then proves each
output of the start netlist's copy equal to the same output of the changed one.
"""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_netlist import Netlist, liberty_directions, liberty_files  # noqa: E402


def escape(name):
    return "\\%s " % name


def cut_copy(netlist, module, inputs, outputs):
    """The netlist with its registers cut, as a module with the given port names."""
    prefix = module + "/"

    def wire(net):
        return net if net.startswith("1'h") else escape(prefix + net)

    lines = ["module %s (%s);" % (module, ", ".join(escape(port) for port in inputs + [o for o, _ in outputs]))]
    for port in inputs:
        lines.append("  input %s;" % escape(port))
    for port, _ in outputs:
        lines.append("  output %s;" % escape(port))
    nets = set()
    for master, pins in netlist.cells.values():
        nets.update(pins.values())
    for bits in netlist.port_bits.values():
        nets.update(bits)
    for net in sorted(nets):
        if not net.startswith("1'h"):
            lines.append("  wire %s;" % wire(net))
    registers = netlist.registers()
    available = set(inputs)
    for name, (master, pins) in netlist.cells.items():
        if name in registers:
            for pin, net in pins.items():
                if netlist.direction(master, pin) == "output":
                    port = "q:%s:%s" % (name, pin)
                    if port in available:
                        lines.append("  assign %s = %s;" % (wire(net), escape(port)))
            continue
        connections = ", ".join(".%s(%s)" % (pin, wire(net)) for pin, net in pins.items())
        lines.append("  %s %s (%s);" % (master, escape(prefix + "cell:" + name), connections))
    for port in netlist.inputs:
        for bit in netlist.port_bits[port]:
            lines.append("  assign %s = %s;" % (wire(bit), escape("port:" + bit)))
    for port, net in outputs:
        lines.append("  assign %s = %s;" % (escape(port), wire(net)))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def register_pins(netlist, direction):
    result = {}
    for name in netlist.registers():
        master, pins = netlist.cells[name]
        for pin, net in pins.items():
            if netlist.direction(master, pin) == direction:
                result["%s:%s" % (name, pin)] = net
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="synthesized netlist of the released design")
    parser.add_argument("changed", help="synthesized netlist of the changed RTL")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--json", required=True, help="where the lists are written")
    parser.add_argument("--expect", help="JSON of the expected lists; the script fails on any difference")
    parser.add_argument("--work", default=None)
    args = parser.parse_args()

    libraries = liberty_files(args.platform)
    directions = liberty_directions(libraries)
    start = Netlist(args.start, directions)
    changed = Netlist(args.changed, directions)

    start_registers = start.registers()
    changed_registers = changed.registers()
    added = sorted(changed_registers - start_registers)
    removed = sorted(start_registers - changed_registers)
    common = start_registers & changed_registers
    mismatched = sorted(name for name in common if start.cells[name][0].split("x")[0] != changed.cells[name][0].split("x")[0])

    # every register output of either netlist is an input of both copies
    inputs = ["port:%s" % bit for port in start.inputs for bit in start.port_bits[port]]
    outputs_seen = set()
    for netlist in (start, changed):
        for key in register_pins(netlist, "output"):
            outputs_seen.add("q:" + key)
    inputs += sorted(outputs_seen)

    start_in = register_pins(start, "input")
    changed_in = register_pins(changed, "input")
    compared = sorted(key for key in start_in if key in changed_in and key.split(":")[0] in common)
    top_outputs = [bit for port in start.outputs for bit in start.port_bits[port]]

    def outputs_of(netlist, pins):
        result = [("d:" + key, netlist.resolve(pins[key])) for key in compared]
        result += [("out:" + bit, netlist.resolve(bit)) for bit in top_outputs]
        return result

    work = Path(args.work or tempfile.mkdtemp(prefix="eco_diff_"))
    work.mkdir(parents=True, exist_ok=True)
    (work / "start.v").write_text(cut_copy(start, "start_cut", inputs, outputs_of(start, start_in)))
    (work / "changed.v").write_text(cut_copy(changed, "changed_cut", inputs, outputs_of(changed, changed_in)))
    reads = " ".join("read_liberty -ignore_miss_func -ignore_miss_dir %s;" % library for library in libraries
                     if "SEQ" not in library.name and "fake" not in library.name)
    script = (reads + " read_verilog %s %s; hierarchy -check; flatten; opt_clean;"
              " equiv_make start_cut changed_cut equiv; hierarchy -top equiv; equiv_struct; equiv_simple;"
              " equiv_induct -seq 1; equiv_status" % (work / "start.v", work / "changed.v"))
    result = subprocess.run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script],
                            capture_output=True, text=True)
    log = (work / "yosys.log").read_text() if (work / "yosys.log").exists() else ""
    if result.returncode != 0:
        print(result.stdout + result.stderr, file=sys.stderr)
        print("FAIL yosys stopped; see %s" % (work / "yosys.log"), file=sys.stderr)
        return 2
    match = re.search(r"Found (\d+) \$equiv cells in equiv:\s*\n\s*Of those cells (\d+) are proven and (\d+) are unproven", log)
    if not match:
        print("FAIL no equivalence summary in %s" % (work / "yosys.log"), file=sys.stderr)
        return 2
    total, proven, unproven = (int(group) for group in match.groups())
    differing = set()
    for line in log.splitlines():
        found = re.match(r"\s*Unproven \$equiv \S+: \\?(\S+) \\?(\S+)", line)
        if found:
            differing.add(found.group(1).split(":")[1] if found.group(1).startswith(("d:", "out:")) else found.group(1))
    changed_regs = sorted({name for name in differing if name in common})
    changed_outputs = sorted(name for name in differing if name not in common)
    if len(differing) < min(unproven, 1):
        print("FAIL %d unproven points but none named in the log" % unproven, file=sys.stderr)
        return 2

    report = {
        "start": str(args.start), "changed": str(args.changed),
        "registers_start": len(start_registers), "registers_changed": len(changed_registers),
        "added": added, "removed": removed, "changed_registers": changed_regs,
        "changed_outputs": changed_outputs, "cell_type_changed": mismatched,
        "compared_points": total, "proven": proven, "unproven": unproven,
    }
    Path(args.json).write_text(json.dumps(report, indent=1) + "\n")
    print("registers: %d in the start netlist, %d in the changed one" % (len(start_registers), len(changed_registers)))
    print("added %d, removed %d, changed %d, outputs changed %d, compared %d points (%d proven)"
          % (len(added), len(removed), len(changed_regs), len(changed_outputs), total, proven))
    for title, names in (("added", added), ("removed", removed), ("changed", changed_regs),
                         ("output changed", changed_outputs), ("cell type changed", mismatched)):
        for name in names:
            print("%s %s" % (title, name))

    if args.expect:
        expected = json.loads(Path(args.expect).read_text())
        failed = False
        for key in ("added", "removed", "changed_registers", "changed_outputs"):
            patterns = expected.get(key, [])
            names = report[key]
            unmatched = [name for name in names if not any(re.fullmatch(pattern, name) for pattern in patterns)]
            unused = [pattern for pattern in patterns if not any(re.fullmatch(pattern, name) for name in names)]
            for name in unmatched:
                print("FAIL %s %s is not expected" % (key, name))
                failed = True
            for pattern in unused:
                print("FAIL %s expects %s, which matches nothing" % (key, pattern))
                failed = True
            if "count_" + key in expected and len(names) != expected["count_" + key]:
                print("FAIL %s: %d, expected %d" % (key, len(names), expected["count_" + key]))
                failed = True
        if failed:
            return 1
        print("PASS the difference is the expected one")
    return 0


if __name__ == "__main__":
    sys.exit(main())
