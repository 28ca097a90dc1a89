"""Structural Verilog netlists of Yosys's mapped output, as the ECO scripts read them."""

import gzip
import re
from pathlib import Path

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)")
TIES = {"1'h0": "TIELO", "1'h1": "TIEHI", "1'b0": "TIELO", "1'b1": "TIEHI"}


def liberty_directions(paths):
    """Pin directions of every cell in the Liberty files."""
    directions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    pin = None
    return directions


class Netlist:
    """One flat module: instances with their pin connections, ports and assigns."""

    def __init__(self, path, directions):
        self.path = Path(path)
        self.directions = directions
        self.cells = {}
        self.inputs = []
        self.outputs = []
        self.assigns = []
        self._parse(self.path.read_text())
        self._index()

    @staticmethod
    def _name(text):
        text = text.strip()
        if text.startswith("\\"):
            return text[1:].split()[0] if " " in text else text[1:]
        return text

    def _bits(self, text):
        text = text.strip()
        if text.startswith("{"):
            parts = [part for part in re.split(r",(?![^\[]*\])", text[1:-1])]
            bits = []
            for part in parts:
                bits.extend(self._bits(part))
            return bits
        if text.startswith("\\"):
            base, _, rest = text[1:].partition(" ")
            rest = rest.strip()
            if not rest:
                text = base
            else:
                text = base + rest
                match = re.match(r"^(.+)\[(\d+)\]$", text)
                if match and match.group(1) == base:
                    return [text]
        match = re.match(r"^(\d+)'([hb])([0-9a-fA-Fx]+)$", text)
        if match:
            width = int(match.group(1))
            value = int(match.group(3), 16 if match.group(2) == "h" else 2)
            return ["1'h%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
        if text in self.widths:
            if self.widths[text] is None:
                return [text]
            high, low = self.widths[text]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (text, bit) for bit in range(high, low + step, step)]
        match = re.match(r"^(.+)\[(\d+)\]$", text)
        if match and match.group(1) in self.widths:
            return [text]
        match = re.match(r"^(.+)\[(\d+):(\d+)\]$", text)
        if match and match.group(1) in self.widths:
            high, low = int(match.group(2)), int(match.group(3))
            step = -1 if high >= low else 1
            return ["%s[%d]" % (match.group(1), bit) for bit in range(high, low + step, step)]
        return [text]

    def _parse(self, text):
        text = re.sub(r"\(\*.*?\*\)", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        self.widths = {}
        statements = [statement.strip() for statement in text.split(";")]
        for statement in statements:
            match = re.match(r"^(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$.]+)$", statement)
            if match:
                name = self._name(match.group(5))
                width = (int(match.group(3)), int(match.group(4))) if match.group(2) else None
                self.widths[name] = width
                if match.group(1) == "input":
                    self.inputs.append(name)
                elif match.group(1) == "output":
                    self.outputs.append(name)
        for statement in statements:
            if statement.startswith("module") or statement.startswith("endmodule"):
                continue
            match = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, flags=re.S)
            if match:
                left = self._bits(match.group(1))
                right = self._bits(match.group(2))
                self.assigns.extend(zip(left, right))
                continue
            match = re.match(r"^(\w+)\s+(\\\S+|[\w$.]+)\s*\((.*)\)$", statement, flags=re.S)
            if match and match.group(1) not in ("input", "output", "wire", "module"):
                master = match.group(1)
                name = self._name(match.group(2))
                pins = {}
                for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", match.group(3), flags=re.S):
                    bits = self._bits(net) if net else []
                    if len(bits) == 1:
                        pins[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            pins["%s[%d]" % (pin, index)] = bit
                self.cells[name] = (master, pins)

    def _index(self):
        self.port_bits = {}
        for port in self.inputs + self.outputs:
            self.port_bits[port] = self._bits(port)
        self.driver = {}
        for port in self.inputs:
            for bit in self.port_bits[port]:
                self.driver[bit] = ("port", bit)
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.direction(master, pin) == "output":
                    self.driver[net] = (name, pin)
        self.alias = {}
        for left, right in self.assigns:
            self.alias[left] = right

    def direction(self, master, pin):
        pins = self.directions.get(master)
        pin = pin.split("[")[0]
        if pins is None:
            raise KeyError("no Liberty cell %s" % master)
        if pin not in pins:
            raise KeyError("no pin %s on %s" % (pin, master))
        return pins[pin]

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def registers(self):
        return {name for name, (master, _) in self.cells.items() if SEQUENTIAL.match(master)}


def liberty_files(platform, corner="SS"):
    lib = Path(platform) / "lib" / "NLDM"
    files = sorted(lib.glob("asap7sc7p5t_*_LVT_%s_nldm_*.lib*" % corner))
    files += sorted(lib.glob("asap7sc7p5t_*_SLVT_%s_nldm_*.lib*" % corner))
    files += [lib / "fakeram_256x64.lib", lib / "fakeregfile_128x64.lib"]
    return files
