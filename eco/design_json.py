#!/usr/bin/env python3
"""Writes the patched copy's design.json with its files named from the
project's root: design_json.py COPY_JSON PREFIX OUT_JSON. The bench's data
stays the project's, since the patch leaves the vectors as they are."""

import json
import sys

source, prefix, target = sys.argv[1:4]
with open(source) as handle:
    design = json.load(handle)


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design.get("inc", [])]
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench.get("inc", [])]
for key in ("spec", "model"):
    design[key] = moved(design[key])
with open(target, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
