#!/usr/bin/env python3
"""Wires and vias that differ between two DEFs of one block, by layer."""

import argparse
import re
import sys
from collections import Counter, defaultdict

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
VIA = re.compile(r"^VIA(\d)(\d)")


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(2)


def cut_layer(via):
    match = VIA.match(via)
    if not match:
        return None
    return f"V{min(int(match[1]), int(match[2]))}"


def statements(text):
    """Each routing statement of a net: a layer, its points and its via."""
    parts = re.split(r"\+\s*ROUTED|\bNEW\b", text)[1:]
    for part in parts:
        part = part.split("+")[0].strip()
        if not part:
            continue
        tokens = part.split()
        layer = tokens[0]
        points = []
        x = y = None
        for match in POINT.finditer(part):
            x = match[1] if match[1] != "*" else x
            y = match[2] if match[2] != "*" else y
            points.append((x, y))
        tail = POINT.sub(" ", part[len(layer):]).split()
        via = next((token for token in tail if token.startswith("VIA") or token.startswith("V")), None)
        yield layer, tuple(points), via


def routes(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"{path} has no NETS section")
    nets = {}
    for block in text[start:end].split("\n    - ")[1:]:
        name = block.split(None, 1)[0]
        elements = Counter()
        for layer, points, via in statements(block):
            if len(points) > 1 or via is None:
                elements[(layer, points)] += 1
            if via is not None:
                elements[(cut_layer(via) or via, points[-1:])] += 1
        nets[name] = elements
    if not nets:
        fail(f"{path} has no nets")
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the start")
    parser.add_argument("final", help="DEF of the result")
    parser.add_argument("--keep", nargs="*", default=[], help="layers that must not change")
    args = parser.parse_args()

    start = routes(args.start)
    final = routes(args.final)
    removed = Counter()
    added = Counter()
    nets_by_layer = defaultdict(set)
    for name in sorted(set(start) | set(final)):
        before = start.get(name, Counter())
        after = final.get(name, Counter())
        for (layer, _), count in (before - after).items():
            removed[layer] += count
            nets_by_layer[layer].add(name)
        for (layer, _), count in (after - before).items():
            added[layer] += count
            nets_by_layer[layer].add(name)

    changed = sorted({name for names in nets_by_layer.values() for name in names})
    print(f"nets {len(start)} in the start, {len(final)} in the result, {len(changed)} with changed wires or vias")
    print(f"{'layer':6} {'removed':>8} {'added':>8} {'nets':>6}")
    for layer in sorted(nets_by_layer, key=lambda name: (int(re.sub(r'\D', '', name) or 0), name)):
        print(f"{layer:6} {removed[layer]:8d} {added[layer]:8d} {len(nets_by_layer[layer]):6d}")
    failures = [layer for layer in args.keep if layer in nets_by_layer]
    for layer in failures:
        print(f"FAIL {layer} changed on {len(nets_by_layer[layer])} nets: {', '.join(sorted(nets_by_layer[layer])[:5])}")
    if failures:
        sys.exit(1)
    if args.keep:
        print(f"PASS unchanged: {' '.join(args.keep)}")


if __name__ == "__main__":
    main()
