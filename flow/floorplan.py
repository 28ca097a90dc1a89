#!/usr/bin/env python3
"""Outline and placement plan of painter_psa from the synthesized cell area."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

STAT = "reports/asap7/painter_psa/base/synth_stat.txt"

UTILIZATION = 0.52
ASPECT = 4.0
ROW = 0.27
SITE = 0.054
M4_PITCH = 0.048
MARGIN = 1.08
HALO = 2.0
NORTH_ROW = 4.0
SOUTH_ROW = 2.2
WEST_END_SHARE = 45.0 / 240.0
LANES = 32
SCORE_MACRO = "fakeram_256x64"
RING_MACRO = "fakeregfile_128x64"
FLOP_WIDTH = 1.35
TILE_REGISTERS = 108

# Core outline fixed at RTL freeze. The synthesis of the frozen RTL gave
# 4,685.7 um2 of cells and 1,825.8 um2 of memories, which fill 52% of it.
# --unfrozen derives the outline from the current synthesis instead.
FROZEN_CORE = (227.34, 55.08)


def platform():
    if os.environ.get("PLATFORM_DIR"):
        path = Path(os.environ["PLATFORM_DIR"])
    elif os.environ.get("FLOW_HOME"):
        path = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7"
    else:
        sys.exit("floorplan: set FLOW_HOME or PLATFORM_DIR to find the ASAP7 platform")
    if not (path / "lef").is_dir():
        sys.exit(f"floorplan: no ASAP7 platform at {path}")
    return path


def candidates():
    text = (Path(__file__).resolve().parent.parent / "rtl" / "painter_psa.sv").read_text()
    return int(re.search(r"parameter\s+int\s+CANDIDATES\s*=\s*(\d+)", text)[1])


def snap(value, step):
    return round(round(value / step) * step, 3)


def snap_down(value, step):
    return round(math.floor(value / step + 1e-9) * step, 3)


def on_pin_track(value):
    # memory pins sit 0.060 + 0.288 k above the macro origin and the M4 tracks
    # 0.012 + 0.048 n above the die's, so a macro on a 0.048 step of the die
    # has every pin centred on a track
    return round(math.ceil((MARGIN + value) / M4_PITCH - 1e-9) * M4_PITCH - MARGIN, 3)


def macro_size(name):
    text = (platform() / "lef" / f"{name}.lef").read_text()
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups()
    return float(width), float(height)


def read_stat(build):
    counts = {"cells": 0, "flops": 0, "clock_gates": 0, "macros": 0, "buffers": 0}
    cell_area = 0.0
    macro_area = 0.0
    for line in (build / STAT).read_text().splitlines():
        if "Chip area" in line:
            break
        match = re.match(r"\s+(\d+)\s+(\d[\d.Ee+-]*)\s+(\S+)$", line)
        if not match:
            continue
        count, area, cell = int(match[1]), float(match[2]), match[3]
        if cell == "cells":
            continue
        counts["cells"] += count
        if cell.startswith("fake"):
            counts["macros"] += count
            macro_area += count * math.prod(macro_size(cell))
            continue
        cell_area += area
        if re.match(r"(DFF|SDF)", cell):
            counts["flops"] += count
        elif cell.startswith("ICG"):
            counts["clock_gates"] += count
        elif cell.startswith("BUF"):
            counts["buffers"] += count
    counts["logic"] = counts["cells"] - counts["flops"] - counts["clock_gates"] - counts["macros"]
    return counts, cell_area, macro_area


def write_count(build):
    counts, cell_area, macro_area = read_stat(build)
    lines = [
        f"cells {counts['cells']}",
        f"logic_cells {counts['logic']}",
        f"buffers {counts['buffers']}",
        f"flops {counts['flops']}",
        f"clock_gates {counts['clock_gates']}",
        f"macros {counts['macros']}",
        f"cell_area_um2 {cell_area:.1f}",
        f"macro_area_um2 {macro_area:.1f}",
    ]
    (build / "SYNTH_COUNT.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))


def outline(core_area):
    # die of aspect 4 whose core, inset by the margin, holds the target area
    die_height = (10 * MARGIN + math.sqrt(100 * MARGIN**2 - 16 * (4 * MARGIN**2 - core_area))) / 8
    core_height = snap(die_height - 2 * MARGIN, ROW)
    core_width = snap(core_area / core_height, SITE)
    return core_width, core_height


def plan(build, unfrozen):
    counts, cell_area, macro_area = read_stat(build)
    if unfrozen:
        core_width, core_height = outline((cell_area + macro_area) / UTILIZATION)
    else:
        core_width, core_height = FROZEN_CORE
    die_width = round(core_width + 2 * MARGIN, 3)
    die_height = round(core_height + 2 * MARGIN, 3)

    # score memory upright in the middle of the strip, above the south row,
    # with its pins facing west towards the score window logic
    score_width, score_height = macro_size(SCORE_MACRO)
    score_x = snap(core_width / 2 - score_width / 2, SITE)
    score_y = on_pin_track(SOUTH_ROW + HALO)

    # rings upright in the middle band, pins towards their own lanes
    ring_width, ring_height = macro_size(RING_MACRO)
    band_low = SOUTH_ROW
    band_high = core_height - NORTH_ROW
    ring_y = on_pin_track((band_low + band_high) / 2 - ring_height / 2)
    quarter = core_width / 4
    ring_x = [
        quarter / 2 - ring_width / 2,
        quarter + HALO,
        3 * quarter - HALO - ring_width,
        3.5 * quarter - ring_width / 2,
    ]
    ring_orient = ["MY", "MY", "R0", "R0"]
    rings = [(snap(x, SITE), ring_y, o) for x, o in zip(ring_x, ring_orient)]

    score_east = score_x + score_width + HALO
    score_west = score_x - HALO
    for index in (1, 2):
        x = rings[index][0]
        if x + ring_width + HALO > score_west and x - HALO < score_east:
            if ring_y - HALO < score_y + score_height + HALO:
                raise SystemExit(f"ring {index} overlaps the score memory")

    # candidate tiles from the west end to the east edge, slices above the rings
    count = candidates()
    west_end = snap(core_width * WEST_END_SHARE, SITE)
    tile_width = (core_width - west_end) / count
    # four spare sites beside each register leave room for taps and logic
    tile_columns = int(tile_width // (FLOP_WIDTH + 4 * SITE))
    tile_rows = math.ceil(TILE_REGISTERS / tile_columns)
    tile_top = snap_down(core_height - NORTH_ROW - 2 * ROW, ROW)
    tile_bottom = round(tile_top - tile_rows * ROW, 3)
    if tile_bottom < max(ring_y + ring_height, score_y + score_height) + HALO:
        raise SystemExit("candidate slices do not fit between the memories and the north row")

    lane_pitch = core_width / LANES
    lane_columns = int(lane_pitch // FLOP_WIDTH)
    if lane_columns < 4:
        raise SystemExit("lane column too narrow for four registers")

    outline = build / "floorplan"
    outline.mkdir(parents=True, exist_ok=True)
    origin = MARGIN
    (outline / "outline.mk").write_text(
        f"export DIE_AREA = 0 0 {die_width} {die_height}\n"
        f"export CORE_AREA = {origin} {origin} {round(origin + core_width, 3)} {round(origin + core_height, 3)}\n"
    )

    settings = {
        "die_width": die_width,
        "die_height": die_height,
        "core_x": origin,
        "core_y": origin,
        "core_width": core_width,
        "core_height": core_height,
        "row": ROW,
        "site": SITE,
        "halo": HALO,
        "lanes": LANES,
        "lane_pitch": round(lane_pitch, 4),
        "lane_columns": 4,
        "north_row": NORTH_ROW,
        "south_row": SOUTH_ROW,
        "west_end": west_end,
        "score_x": round(origin + score_x, 3),
        "score_y": round(origin + score_y, 3),
        "score_orient": "R0",
        "candidates": count,
        "tile_width": round(tile_width, 4),
        "tile_columns": tile_columns,
        "tile_top": round(origin + tile_top, 3),
        "tile_bottom": round(origin + tile_bottom, 3),
    }
    for index, (x, y, orient) in enumerate(rings):
        settings[f"ring{index}_x"] = round(origin + x, 3)
        settings[f"ring{index}_y"] = round(origin + y, 3)
        settings[f"ring{index}_orient"] = orient
    lines = [f"set ::plan({key}) {value}" for key, value in settings.items()]
    (outline / "plan.tcl").write_text("\n".join(lines) + "\n")

    used = cell_area + macro_area
    print(f"cell area {cell_area:.1f} um2, macro area {macro_area:.1f} um2")
    print(f"core {core_width} x {core_height} um, die {die_width} x {die_height} um")
    print(f"utilization {100 * used / (core_width * core_height):.1f}%")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("step", choices=["count", "outline"])
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--unfrozen", action="store_true")
    args = parser.parse_args()
    if args.step == "count":
        write_count(args.build)
    else:
        plan(args.build, args.unfrozen)


if __name__ == "__main__":
    main()
