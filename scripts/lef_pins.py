#!/usr/bin/env python3
"""Outline and pin shapes of a LEF abstract, written as a table or compared with one."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_handoff import Failure, read_lef  # noqa: E402


def rows(lef):
    width, height = lef["size"]
    table = [f"size\t{width:.3f}\t{height:.3f}"]
    for name in sorted(lef["pins"]):
        pin = lef["pins"][name]
        for layer, box in sorted(pin["shapes"]):
            corners = "\t".join(f"{value:.3f}" for value in box)
            table.append(f"pin\t{name}\t{pin['direction']}\t{pin['use']}\t{layer}\t{corners}")
    return table


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--against", type=Path, help="table of the release to compare with")
    parser.add_argument("--source", help="where the LEF came from, for the table's first line")
    parser.add_argument("--break-pins", action="store_true",
                        help="swap sym_in_data[0] and sym_in_data[1] first, to see the comparison fail")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
    except (Failure, OSError) as error:
        print(f"FAIL {error}")
        return 2
    if args.break_pins:
        pins = lef["pins"]
        pins["sym_in_data[0]"], pins["sym_in_data[1]"] = pins["sym_in_data[1]"], pins["sym_in_data[0]"]
    table = rows(lef)

    if args.against is None:
        print(f"# written by scripts/lef_pins.py from {args.source or Path(args.lef).name}")
        print("\n".join(table))
        return 0

    try:
        lines = args.against.read_text().splitlines()
    except OSError as error:
        print(f"FAIL {error}")
        return 2
    reference = [line for line in lines if line and not line.startswith("#")]
    if not reference or not reference[0].startswith("size\t"):
        print(f"FAIL {args.against}: no size line")
        return 2
    missing = sorted(set(reference) - set(table))
    extra = sorted(set(table) - set(reference))
    for line in missing[:20]:
        print(f"FAIL only in {args.against.name}: {line}")
    for line in extra[:20]:
        print(f"FAIL only in {Path(args.lef).name}: {line}")
    pins = len({line.split(chr(9))[1] for line in reference[1:]})
    if missing or extra:
        print(f"FAIL {len(missing)} lines of {len(reference)} differ from {args.against.name}")
        return 1
    print(f"PASS outline and {pins} pins ({len(reference) - 1} shapes) equal {args.against.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
