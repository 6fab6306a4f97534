import argparse
import hashlib
import json
import os
import sys
from pathlib import Path


def fail(message):
    print(f"liberty_check: FAIL, {message}")
    sys.exit(1)


def checksum(path):
    digest = hashlib.sha256()
    try:
        with open(path, "rb") as data:
            for block in iter(lambda: data.read(1 << 20), b""):
                digest.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return digest.hexdigest()


def report(path):
    try:
        inputs = json.load(open(path))["inputs"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"no sign-off inputs in {path}: {error}")
    return Path(os.path.abspath(path)).parent, inputs


def inside(path, folder, what):
    if Path(os.path.abspath(path)).parent.parent != folder:
        fail(f"{what} ({path}) is not an output of the sign-off run in {folder}")


# The two views are only comparable when they come from one layout of each
# level: the top's sign-off run must have read this Liberty and merged the
# tile GDS that the tile's sign-off run exported its netlist and parasitics
# from.
parser = argparse.ArgumentParser()
parser.add_argument("--corner", required=True)
parser.add_argument("--top-report", required=True)
parser.add_argument("--tile-report", required=True)
parser.add_argument("--top-netlist", required=True)
parser.add_argument("--top-spef", required=True)
parser.add_argument("--tile-netlist", required=True)
parser.add_argument("--tile-spef", required=True)
parser.add_argument("--tile-lib", required=True)
args = parser.parse_args()

top_dir, top_inputs = report(args.top_report)
tile_dir, tile_inputs = report(args.tile_report)
inside(args.top_netlist, top_dir, "the top's netlist")
inside(args.top_spef, top_dir, "the top's parasitics")
inside(args.tile_netlist, tile_dir, "the tile's netlist")
inside(args.tile_spef, tile_dir, "the tile's parasitics")

gds = "build/det_tile/final.gds"
if tile_inputs.get(gds) is None or tile_inputs.get(gds) != top_inputs.get(gds):
    fail(f"the tile's sign-off run and the top's read different tile layouts ({gds})")

view = f"build/det_tile/det_tile_{args.corner.lower()}.lib"
if top_inputs.get(view) is None:
    fail(f"the top's sign-off run read no {view}")
if checksum(args.tile_lib) != top_inputs[view]:
    fail(f"{args.tile_lib} is not the {view} that the top's sign-off run read")


print(f"liberty_check {args.corner}: inputs from the sign-off runs of one layout of each level")
