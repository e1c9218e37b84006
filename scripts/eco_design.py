#!/usr/bin/env python3
"""Point the design file of the ECO revision's copy at the copy's own files."""
import json
import os
import sys

folder = sys.argv[1]
path = os.path.join(folder, "design.json")
with open(path) as stream:
    design = json.load(stream)


def inside(name):
    return os.path.join(folder, name)


design["files"] = [inside(name) for name in design["files"]]
bench = design["bench"]
bench["files"] = [inside(name) for name in bench["files"]]
bench["inc"] = [inside(name) for name in bench["inc"]]
bench["data"] = [inside(name) for name in bench["data"]]
cases = inside("tests/cases")
bench["plusargs"] = [f"{args} +case_folder={cases}" for args in bench["plusargs"]]
for key in ("model",):
    if design.get(key):
        design[key] = inside(design[key])
with open(path, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
print(f"eco_design: {path} points at {folder}, {len(bench['plusargs'])} bench runs")
