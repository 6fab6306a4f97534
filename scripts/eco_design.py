#!/usr/bin/env python3
import argparse
import json

# DESIGN DESCRIPTION OF A PATCHED COPY
# Every path of design.json is rewritten to point into the copy, so that the
# sign-off command reads the patched RTL, bench, model and specification
# while it runs from the project's root.
parser = argparse.ArgumentParser()
parser.add_argument("design")
parser.add_argument("prefix")
parser.add_argument("output")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)


def moved(path):
    return f"{args.prefix.rstrip('/')}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
for key in ("files", "inc", "data"):
    design["bench"][key] = [moved(path) for path in design["bench"][key]]
for key in ("spec", "model"):
    if design.get(key):
        design[key] = moved(design[key])
design["flow"]["config"] = moved(design["flow"]["config"])
design["flow"]["sdc"] = [moved(path) for path in design["flow"]["sdc"]]

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
