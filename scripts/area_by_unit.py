#!/usr/bin/env python3
"""Cell area of a flat synthesized netlist by the unit that each cell serves.

A register or macro belongs to the unit named by the first component of its
instance name (u_accum, u_score, ...). A combinational cell belongs to the
units of the registers, macros and output ports that its output reaches
through combinational cells; a cell that reaches several units counts its
area evenly among them. Pin directions come from the Liberty files.
"""
import argparse, gzip, re, sys
from collections import defaultdict

def liberty(paths):
    cells = {}
    for p in paths:
        op = gzip.open if p.endswith('.gz') else open
        with op(p, 'rt') as f:
            text = f.read()
        for m in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = m.group(1)
            start = m.end()
            nxt = text.find('\n  cell (', start)
            body = text[start: nxt if nxt > 0 else len(text)]
            area = re.search(r'\barea\s*:\s*([\d.]+)', body)
            seq = bool(re.search(r'\b(ff|latch|memory)\s*\(', body)) or name.startswith('fake')
            pins = {}
            for pm in re.finditer(r'\b(pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                d = re.search(r'direction\s*:\s*"?(\w+)', body[pm.end():pm.end() + 4000])
                if d and pm.group(2) not in pins:
                    pins[pm.group(2)] = d.group(1)
            cells[name] = (float(area.group(1)) if area else 0.0, seq, pins)
    return cells

def netlist(path):
    text = open(path).read()
    outs = set()
    for m in re.finditer(r'^\s*output\s+(\[\d+:\d+\]\s*)?(\S+);', text, re.M):
        rng, name = m.group(1), m.group(2)
        if rng:
            hi, lo = map(int, re.findall(r'\d+', rng))
            for i in range(min(hi, lo), max(hi, lo) + 1):
                outs.add(f'{name}[{i}]')
        else:
            outs.add(name)
    insts = []
    for m in re.finditer(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);', text, re.M | re.S):
        cell, name, body = m.groups()
        if cell in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        conns = {}
        for pm in re.finditer(r'\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)', body, re.S):
            net = re.sub(r'\s+', '', pm.group(2))
            conns[pm.group(1)] = net
        insts.append((cell, name.lstrip('\\'), conns))
    assigns = re.findall(r'^\s*assign\s+(.*?)\s*=\s*(.*?);', text, re.M)
    return insts, outs, assigns

def unit_of(name, depth):
    parts = re.split(r'\.', name.split('$')[0])
    return '.'.join(parts[:depth]) if len(parts) > 1 else 'top'

def main():
    ap = argparse.ArgumentParser()
    ap.add_argument('netlist')
    ap.add_argument('--liberty', nargs='+', required=True)
    ap.add_argument('--depth', type=int, default=1)
    a = ap.parse_args()
    lib = liberty(a.liberty)
    insts, outs, assigns = netlist(a.netlist)
    driver = {}
    for i, (cell, name, conns) in enumerate(insts):
        if cell not in lib:
            sys.exit(f'no Liberty view of {cell}')
        for pin, net in conns.items():
            d = lib[cell][2].get(pin)
            if d is None:
                sys.exit(f'{cell} has no pin {pin}')
            if d == 'output':
                driver[net] = i
    alias = {}
    for lhs, rhs in assigns:
        alias[re.sub(r'\s+', '', lhs)] = re.sub(r'\s+', '', rhs)
    units = {}
    mask = [0] * len(insts)
    work = []
    def bit(u):
        if u not in units:
            units[u] = len(units)
        return 1 << units[u]
    def mark(net, b):
        seen = 0
        while net not in driver and net in alias and seen < 10:
            net = alias[net]; seen += 1
        j = driver.get(net)
        if j is None or lib[insts[j][0]][1]:
            return
        if mask[j] | b != mask[j]:
            mask[j] |= b
            work.append(j)
    for cell, name, conns in insts:
        if lib[cell][1]:
            b = bit(unit_of(name, a.depth))
            for pin, net in conns.items():
                if lib[cell][2][pin] == 'input':
                    mark(net, b)
    for lhs, rhs in assigns:
        l = re.sub(r'\s+', '', lhs)
        if l in outs or l.split('[')[0] in {o.split('[')[0] for o in outs}:
            mark(re.sub(r'\s+', '', rhs), bit('ports'))
    for o in outs:
        mark(o, bit('ports'))
    while work:
        j = work.pop()
        cell, name, conns = insts[j]
        for pin, net in conns.items():
            if lib[cell][2][pin] == 'input':
                mark(net, mask[j])
    names = {v: k for k, v in units.items()}
    comb = defaultdict(float); seq = defaultdict(float); dead = 0.0
    for j, (cell, name, conns) in enumerate(insts):
        area = lib[cell][0]
        if lib[cell][1]:
            seq[unit_of(name, a.depth)] += area
            continue
        bits = [names[k] for k in range(len(units)) if mask[j] >> k & 1]
        if not bits:
            dead += area
            continue
        for u in bits:
            comb[u] += area / len(bits)
    print(f'{"unit":32s} {"registers/macros":>16s} {"combinational":>14s}')
    for u in sorted(set(comb) | set(seq)):
        print(f'{u:32s} {seq[u]:16.2f} {comb[u]:14.2f}')
    print(f'{"(no load)":32s} {0:16.2f} {dead:14.2f}')
    print(f'{"total":32s} {sum(seq.values()):16.2f} {sum(comb.values()) + dead:14.2f}')

if __name__ == '__main__':
    main()
