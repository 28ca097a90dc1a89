#!/usr/bin/env python3
"""The patched copy's design.json with its paths taken from the project's root, for sign-off."""

import json
import sys

design = json.load(open(sys.argv[1]))
root = sys.argv[2].rstrip("/")


def rooted(path):
    return "%s/%s" % (root, path)


design["files"] = [rooted(path) for path in design["files"]]
design["inc"] = [rooted(path) for path in design["inc"]]
bench = design["bench"]
bench["files"] = [rooted(path) for path in bench["files"]]
bench["inc"] = [rooted(path) for path in bench["inc"]]
bench["data"] = [rooted(path) for path in bench["data"]]
bench["defines"]["CASE_DIR"] = '"%s"' % rooted("tests/cases")
design["model"] = rooted(design["model"])
design["flow"]["config"] = rooted(design["flow"]["config"])
design["flow"]["sdc"] = [rooted(path) for path in design["flow"]["sdc"]]
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
