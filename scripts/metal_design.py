#!/usr/bin/env python3
"""Writes the metal level's design description: design.json with the RTL and
the bench taken from the patched copies under SOURCE."""
import json
import os
import sys

if len(sys.argv) != 4:
    sys.exit("usage: metal_design.py DESIGN_JSON SOURCE_FOLDER OUTPUT")
design_path, source, output = sys.argv[1:]
with open(design_path) as handle:
    design = json.load(handle)


def patched(path):
    copy = os.path.join(source, path)
    if not os.path.isfile(copy):
        sys.exit(f"metal_design: {copy} does not exist")
    return copy


design["files"] = [patched(path) for path in design["files"]]
design["bench"]["files"] = [patched(path) for path in design["bench"]["files"]]
design["flow"]["config"] = "flow/config_metal.mk"
with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
