#!/usr/bin/env python3
"""The cells and connections that a functional ECO adds to a released database.

Added registers come with their fan-in cones, copied from the changed netlist up to
the registers and ports that the released design already has. Changed registers are
patched at their D pins by a rule written in Verilog, whose ports name the registers'
pins that it reads and drives. The result is a JSON file for the ECO stage.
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


def clean(name):
    return re.sub(r"[^A-Za-z0-9_]", "_", name).strip("_")


class Patch:
    def __init__(self, prefix):
        self.prefix = prefix
        self.cells = []
        self.names = set()

    def cell_name(self, name):
        result = self.prefix + clean(name)
        while result in self.names:
            result += "_"
        self.names.add(result)
        return result


def copy_cones(start, changed, added, patch):
    """Cells of the added registers and their fan-in, with boundary references."""
    start_registers = start.registers()
    copied = {}
    references = {}

    def reference(net):
        net = changed.resolve(net)
        if net in references:
            return references[net]
        if net.startswith("1'h"):
            ref = "const:" + net[-1]
        else:
            driver = changed.driver.get(net)
            if driver is None:
                raise SystemExit("FAIL %s has no driver in the changed netlist" % net)
            name, pin = driver
            if name == "port":
                port = re.sub(r"\[\d+\]$", "", pin)
                if port == "core_clk":
                    ref = "clock:core_clk"
                elif port == "scan_en":
                    ref = "scan_en"
                else:
                    ref = "port:" + pin
            elif name in added:
                ref = "new:" + patch.prefix + clean(net)
            elif name in start_registers:
                ref = "reg:%s:%s" % (name, pin)
            else:
                ref = "new:" + patch.prefix + clean(net)
                copy_cell(name)
        references[net] = ref
        return ref

    def copy_cell(name):
        if name in copied:
            return
        master, pins = changed.cells[name]
        entry = {"name": name if name in added else patch.cell_name(name), "master": master,
                 "register": name in added, "pins": {}}
        copied[name] = entry
        patch.cells.append(entry)
        for pin, net in pins.items():
            if changed.direction(master, pin) == "output":
                entry["pins"][pin] = "new:" + patch.prefix + clean(changed.resolve(net))
            else:
                entry["pins"][pin] = reference(net)

    for name in sorted(added):
        copy_cell(name)
    return copied


def synthesize_rule(rule, platform, dont_use, work):
    """The rule's module mapped to the kit's cells by Yosys and ABC, as the flow maps."""
    libraries = [str(path) for path in liberty_files(platform) if "fake" not in path.name]
    mapped = work / "rule_mapped.v"
    lib_args = " ".join("-liberty %s" % library for library in libraries)
    dont = " ".join("-dont_use %s" % cell for cell in dont_use)
    reads = " ".join("read_liberty -lib %s;" % library for library in libraries)
    script = (f"{reads} read_verilog -sv {rule}; synth -flatten -top {Path(rule).stem}; "
              f"dfflibmap {lib_args} {dont}; abc {lib_args} {dont}; opt_clean; "
              f"hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L; "
              f"splitnets -ports; opt_clean; write_verilog -noattr -noexpr {mapped}")
    result = subprocess.run(["yosys", "-q", "-l", str(work / "rule.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise SystemExit("FAIL the rule did not synthesize:\n" + result.stdout + result.stderr)
    return mapped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("changed")
    parser.add_argument("--diff", required=True, help="the comparison's JSON")
    parser.add_argument("--rule", required=True, help="Verilog of the changed registers' patch")
    parser.add_argument("--map", required=True, help="JSON naming the register pin behind each rule port")
    parser.add_argument("--prefix", default="events_")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--dont-use", default="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*")
    parser.add_argument("--work", default=None)
    parser.add_argument("--json", required=True)
    args = parser.parse_args()

    work = Path(args.work or tempfile.mkdtemp(prefix="eco_patch_"))
    work.mkdir(parents=True, exist_ok=True)
    libraries = liberty_files(args.platform)
    directions = liberty_directions(libraries)
    start = Netlist(args.start, directions)
    changed = Netlist(args.changed, directions)
    diff = json.loads(Path(args.diff).read_text())
    if diff["removed"]:
        raise SystemExit("FAIL the change removes registers: %s" % ", ".join(diff["removed"]))
    added = set(diff["added"])
    patch = Patch(args.prefix)
    copy_cones(start, changed, added, patch)

    # the rule, with each port bound to a register pin of either netlist
    mapping = json.loads(Path(args.map).read_text())
    mapped = synthesize_rule(args.rule, args.platform, args.dont_use.split(), work)
    rule = Netlist(mapped, directions)
    registers = start.registers() | added

    def register(pattern):
        found = [name for name in registers if re.fullmatch(pattern, name)]
        if len(found) != 1:
            raise SystemExit("FAIL %s matches %d registers" % (pattern, len(found)))
        return found[0]

    bound = {}
    rewire = []
    for port, entry in mapping.items():
        for bit in range(entry.get("width", 1)):
            port_bit = "%s[%d]" % (port, bit) if "width" in entry else port
            name = register(entry["register"].replace("{bit}", str(bit)))
            pin = entry["pin"]
            if entry["role"] == "read":
                bound[port_bit] = "reg:%s:%s" % (name, pin)
            elif entry["role"] == "old":
                bound[port_bit] = "net:%s:%s" % (name, pin)
            elif entry["role"] == "drive":
                net = "new:%s%s" % (args.prefix, clean("rule_" + port_bit))
                bound[port_bit] = net
                rewire.append({"inst": name, "pin": pin, "net": net})
            else:
                raise SystemExit("FAIL %s: unknown role %s" % (port, entry["role"]))
    for port in rule.inputs + rule.outputs:
        for bit in rule.port_bits[port]:
            if bit not in bound:
                raise SystemExit("FAIL rule port %s is not in the map" % bit)

    def rule_reference(net):
        net = rule.resolve(net)
        if net in bound:
            return bound[net]
        if net.startswith("1'h"):
            return "const:" + net[-1]
        return "new:%s%s" % (args.prefix, clean("rule_" + net))

    for name, (master, pins) in sorted(rule.cells.items()):
        patch.cells.append({"name": patch.cell_name("rule_" + name), "master": master, "register": False,
                            "pins": {pin: rule_reference(net) for pin, net in pins.items()}})
    # an output bit that the rule passes straight through needs no cell
    for port in rule.outputs:
        for bit in rule.port_bits[port]:
            source = rule.resolve(bit)
            if source != bit and source in bound:
                raise SystemExit("FAIL rule output %s is a plain copy of %s" % (bit, source))

    result = {"cells": patch.cells, "rewire": rewire,
              "added_registers": sorted(added), "changed_registers": diff["changed_registers"]}
    Path(args.json).write_text(json.dumps(result, indent=1) + "\n")
    masters = {}
    for cell in patch.cells:
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    print("%d cells, %d of them registers; %d pins rewired" % (
        len(patch.cells), sum(cell["register"] for cell in patch.cells), len(rewire)))
    for master, count in sorted(masters.items()):
        print("  %-28s %4d" % (master, count))
    boundary = sorted({ref for cell in patch.cells for ref in cell["pins"].values() if not ref.startswith("new:")})
    print("%d boundary references" % len(boundary))
    for ref in boundary:
        print("  " + ref)
    return 0


if __name__ == "__main__":
    sys.exit(main())
