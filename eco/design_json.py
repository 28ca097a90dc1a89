#!/usr/bin/env python3
"""Writes the design files of release 1.4.1's patched copy for sign-off, at both speed grades."""

import argparse
import json
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(PROJECT / "scripts"))
from grade_design import GRADES, grade  # noqa: E402

# the runs of release 1.4's design.json; the metal configurations add the
# rest as extra benches
PLUSARGS = [
    "+test=acquire",
    "+test=noise",
    "+test=relock",
    "+test=neg128",
    "+test=rotswitch",
    "+test=regs",
    "+test=resets",
    "+test=workload",
    "+test=evflags",
    "+test=evclear",
    "+test=evsaturate",
    "+test=evresets",
]


def rooted(design, root):
    def under(path):
        return f"{root}/{path}"

    design = json.loads(json.dumps(design))
    design["files"] = [under(path) for path in design["files"]]
    design["inc"] = [under(path) for path in design["inc"]]
    design["model"] = under(design["model"])
    design["flow"]["config"] = under(design["flow"]["config"])
    design["flow"]["sdc"] = [under(path) for path in design["flow"]["sdc"]]

    bench = design["bench"]
    bench["files"] = [under(path) for path in bench["files"]]
    bench["inc"] = [under(path) for path in bench["inc"]]
    bench["data"] = [under(path) for path in bench["data"]]
    bench["defines"]["CASE_DIR"] = json.dumps(under("tests/cases"))
    bench["plusargs"] = list(PLUSARGS)
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("copy", help="the patched copy, relative to the project's root")
    parser.add_argument("out", type=Path, help="folder for design.json and the grades' files")
    args = parser.parse_args()
    root = args.copy.rstrip("/")
    design = rooted(json.loads((PROJECT / root / "design.json").read_text()), root)

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "design.json").write_text(json.dumps(design, indent=2) + "\n")
    for name, period_ns in GRADES.items():
        target = args.out / f"design_{name}.json"
        target.write_text(json.dumps(grade(design, period_ns), indent=2) + "\n")
        print(f"{target}: core_clk at {period_ns:.3f} ns")


if __name__ == "__main__":
    main()
