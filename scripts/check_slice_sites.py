#!/usr/bin/env python3
"""Slice registers of a placed or routed painter_psa against their planned sites."""

import argparse
import math
import random
import re
import subprocess
import sys
import tempfile
from pathlib import Path

LIMIT_UM = 1.0
SHARE = 0.98


def plain(name):
    return name.replace("\\", "")


def def_from_odb(odb, folder):
    path = Path(folder) / "design.def"
    script = Path(folder) / "write.tcl"
    script.write_text(f"read_db {odb}\nwrite_def {path}\n")
    result = subprocess.run(["openroad", "-exit", "-no_splash", "-threads", "1", str(script)],
                            capture_output=True, text=True)
    if result.returncode != 0 or not path.exists():
        sys.exit(f"FAIL: could not read {odb}\n{result.stdout}{result.stderr}")
    return path


def read_components(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
    section = re.search(r"\nCOMPONENTS\s+\d+\s*;(.*?)\nEND COMPONENTS", text, re.S)
    if not section:
        sys.exit(f"FAIL: {path} has no COMPONENTS section")
    places = {}
    for entry in section[1].split(";"):
        match = re.search(r"-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry, re.S)
        if match:
            places[plain(match[1])] = (int(match[2]) / units, int(match[3]) / units)
    return places


def read_sites(path):
    sites = {}
    for line in Path(path).read_text().splitlines()[1:]:
        name, x, y = line.split("\t")
        sites[plain(name)] = (float(x), float(y))
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="placed or routed .def or .odb")
    parser.add_argument("--sites", default="build/flow/floorplan/slice_sites.tsv")
    parser.add_argument("--move", type=int, default=0,
                        help="move this many slice registers by 2 um in a copy first, to see the check fail")
    args = parser.parse_args()

    if not Path(args.sites).exists():
        sys.exit(f"FAIL: no planned sites in {args.sites}")
    sites = read_sites(args.sites)
    if not sites:
        sys.exit("FAIL: the planned-site file lists no register")

    with tempfile.TemporaryDirectory() as folder:
        design = Path(args.design)
        if not design.exists():
            sys.exit(f"FAIL: no design at {design}")
        if design.suffix == ".odb":
            design = def_from_odb(design.resolve(), folder)
        places = read_components(design)

    if args.move:
        for name in random.Random(1).sample(sorted(sites), min(args.move, len(sites))):
            if name in places:
                x, y = places[name]
                places[name] = (x + 2.0, y)

    moved = []
    for name, (x, y) in sites.items():
        if name not in places:
            moved.append((math.inf, name))
            continue
        px, py = places[name]
        distance = math.hypot(px - x, py - y)
        if distance > LIMIT_UM:
            moved.append((distance, name))

    kept = len(sites) - len(moved)
    share = kept / len(sites)
    print(f"slice registers: {len(sites)} planned, {kept} within {LIMIT_UM} um ({100 * share:.2f}%)")
    for distance, name in sorted(moved, reverse=True)[:10]:
        print(f"  {name}: {'missing' if math.isinf(distance) else f'{distance:.2f} um'}")
    if share < SHARE:
        print(f"FAIL: below {100 * SHARE:.0f}%")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
