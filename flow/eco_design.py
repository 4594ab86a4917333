#!/usr/bin/env python3
# =============================================================================
# eco_design.py  Design description of a patched source copy
# =============================================================================

import json
import sys

if len(sys.argv) != 3:
    sys.exit("usage: eco_design.py PATCHED_DESIGN_JSON COPY_FOLDER")

path, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(path))


def moved(name):
    return f"{folder}/{name}"


# Sources, bench, cases and model come from the copy; the specification,
# the flow and the constraints are the project's own.
design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design.get("inc") or []]
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench.get("inc") or []]
bench["data"] = [moved(name) for name in bench.get("data") or []]
bench["defines"] = (bench.get("defines") or []) + [f'CHN_CASES="{folder}/tests/cases/"']
design["model"] = moved(design["model"])
json.dump(design, sys.stdout, indent=1)
print()
