#!/usr/bin/env python3
import argparse
import json

# DESIGN DESCRIPTION OF A PATCHED COPY
# The RTL, bench, model and specification paths of design.json are rewritten
# to point into the copy, so that the sign-off command reads the patched files
# while it runs from the project's root. The flow's configuration and
# constraints are not patched and keep their paths.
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

with open(args.output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
