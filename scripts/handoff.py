import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

import klayout.db

CORNERS = ("SS", "TT", "FF")


def fail(message):
    print(f"handoff: FAIL, {message}")
    sys.exit(1)


def need(path, what):
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"{what} not found ({path})")
    return path


def checksum(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*command):
    result = subprocess.run(["git", *command], cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"git {' '.join(command)}: {result.stderr.strip()}")
    return result.stdout


def shown(path):
    path = Path(os.path.abspath(path))
    try:
        return str(path.relative_to(ROOT))
    except ValueError:
        return str(path)


def add(path, level, kind, source, note, corner=None, modes=None):
    entry = {"file": str(path.relative_to(OUT)), "level": level, "kind": kind}
    if corner is not None:
        entry["corner"] = corner
    if modes is not None:
        entry["modes"] = modes
    entry["sha256"] = checksum(path)
    entry["bytes"] = path.stat().st_size
    entry["source"] = source
    entry["note"] = note
    VIEWS.append(entry)
    return entry


def copy(source, target):
    shutil.copyfile(source, target)
    return target


# A GDS stream carries the time at which it was written, so two streams of
# one layout are compared with the dates of the library and its cells left
# out.
def gds_digest(path):
    digest = hashlib.sha256()
    data = memoryview(path.read_bytes())
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = data[position + 2]
        if length < 4:
            fail(f"{path} has a bad record at byte {position}")
        if kind in (0x01, 0x05):
            digest.update(data[position:position + 4])
        else:
            digest.update(data[position:position + length])
        position += length
        if kind == 0x04:
            break
    return digest.hexdigest()


def gds_cells(path):
    layout = klayout.db.Layout()
    layout.read(str(path))
    cells = {}
    for cell in layout.each_cell():
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        cells[cell.name] = (shapes, cell.child_cells())
    return cells


parser = argparse.ArgumentParser()
parser.add_argument("--root", default=".")
parser.add_argument("--out", required=True)
parser.add_argument("--release", required=True)
parser.add_argument("--views", required=True)
parser.add_argument("--view-source", required=True)
parser.add_argument("--view-spef", required=True)
parser.add_argument("--level", nargs=5, action="append", required=True,
                    metavar=("NAME", "BUILD", "RESULTS", "SIGNOFF", "CONFIG"))
parser.add_argument("--sdc-dir", nargs=2, action="append", required=True, metavar=("NAME", "DIR"))
parser.add_argument("--node-views", required=True)
parser.add_argument("--node-view-source", required=True)
args = parser.parse_args()
args.sdc_dir = dict(args.sdc_dir)

ROOT = Path(os.path.abspath(args.root))
OUT = Path(os.path.abspath(args.out))
VIEWS = []

# SOURCE TREE
commit = git("rev-parse", "HEAD").strip()
changed = [line[3:] for line in git("status", "--porcelain").splitlines() if line.strip()]

# LEVELS
levels = {}
reports = {}
for name, build, results, signoff, config in args.level:
    build, results, signoff = Path(build), Path(results), Path(signoff)
    level_dir = OUT / name
    level_dir.mkdir(parents=True, exist_ok=True)

    gds = need(build / "final.gds", f"final GDS of {name}")
    gds_sum = checksum(gds)
    report_file = signoff / "report.json"
    report = {}
    if report_file.is_file():
        try:
            report = json.load(open(report_file))
        except ValueError as error:
            fail(f"cannot read {report_file}: {error}")
    reports[name] = report
    judged = report.get("inputs", {}).get(shown(gds)) == gds_sum
    levels[name] = {
        "signoff_verdict": report.get("verdict", "no run"),
        "signoff_report": shown(report_file) if report else None,
        "signoff_judged_this_gds": judged,
    }

    # A sign-off run's netlist and parasitics belong to the GDS that it
    # judged. Without such a run, the layout's own outputs stand in, and they
    # must come from the run that wrote this GDS.
    if not judged:
        layout_gds = need(results / "6_final.gds", f"layout GDS of {name}")
        if gds_digest(layout_gds) != gds_digest(gds):
            fail(f"{shown(gds)} is not the layout's last GDS ({shown(layout_gds)}), "
                 "so its netlist and parasitics are unknown")

    add(copy(gds, level_dir / f"{name}.gds"), name, "gds", shown(gds),
        "the GDS that the sign-off run judged" if judged else "the layout's GDS; no sign-off run has judged it")

    # NETLIST
    if judged:
        netlist = need(signoff / "layout" / "final.v", f"sign-off netlist of {name}")
        note = "written by the sign-off run from its routed database"
    else:
        netlist = need(results / "6_final.v", f"final netlist of {name}")
        note = "written by the layout's final stage"
    add(copy(netlist, level_dir / f"{name}.v"), name, "netlist", shown(netlist), note)

    # PARASITICS
    # The sign-off run's corners may share one extraction, which is then
    # named as such rather than as a corner of its own.
    if judged:
        extracted = {}
        for corner in CORNERS:
            spef = need(signoff / "parasitics" / f"{corner}.spef", f"sign-off parasitics of {name} at {corner}")
            spef_sum = checksum(spef)
            if (signoff / "parasitics" / f"{corner}.tcl").is_file():
                note = f"extracted by the sign-off run for {corner}"
            else:
                same = [other for other, value in extracted.items() if value == spef_sum]
                if not same:
                    fail(f"{shown(spef)} has no extraction script and equals no other corner's file")
                note = (f"the sign-off run's file for {corner}, byte for byte its {same[0]} extraction, "
                        "because the kit has one set of RC rules for every corner")
            extracted[corner] = spef_sum
            add(copy(spef, level_dir / f"{name}_{corner}.spef"), name, "spef", shown(spef), note, corner=corner)
        levels[name]["spef"] = {corner: f"{name}_{corner}.spef" for corner in CORNERS}
    else:
        spef = need(results / "6_final.spef", f"layout parasitics of {name}")
        add(copy(spef, level_dir / f"{name}_layout.spef"), name, "spef", shown(spef),
            "the layout's own extraction, made once and not for a named corner; it stands in for "
            "SS, TT and FF until a sign-off run has judged this GDS")
        levels[name]["spef"] = {corner: f"{name}_layout.spef" for corner in CORNERS}

    # CONSTRAINTS
    # Each mode at each corner, with every port budget resolved to a number
    # at the clock ports, so that the files read without the sign-off
    # command's helper. The project's own constraints stay with sign-off.
    try:
        modes = tomllib.load(open(ROOT / config, "rb")).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config}: {error}")
    if not modes:
        fail(f"{config} names no mode")
    sdc_dir = Path(args.sdc_dir[name])
    constraint_dir = level_dir / "constraints"
    constraint_dir.mkdir(exist_ok=True)
    levels[name]["modes"] = {}
    for mode in modes:
        for corner in CORNERS:
            sdc = need(sdc_dir / f"{name}_{mode['name']}_{corner.lower()}.sdc",
                       f"hand-off constraints of {name}, {mode['name']} mode at {corner}")
            text = sdc.read_text()
            if re.search(r"^\s*source\b", text, re.M) or "-reference_pin" in text:
                fail(f"{shown(sdc)} still sources a script or counts from a reference pin")
            machine_path = re.search(r"(?:^|[\s{\[\"])(/[A-Za-z]\S*)", text, re.M)
            if machine_path:
                fail(f"{shown(sdc)} names the path {machine_path.group(1)}")
            note = (f"the {mode['name']} mode at {corner}: {', '.join(mode['sdc'])} as the sign-off run "
                    f"applied them (timing/{mode['name']}/{corner}/effective.sdc), with every port budget "
                    "resolved against the clock ports of the routed layout")
            add(copy(sdc, constraint_dir / sdc.name), name, "sdc", shown(sdc), note,
                corner=corner, modes=[mode["name"]])
            levels[name]["modes"].setdefault(mode["name"], {})[corner] = f"constraints/{sdc.name}"

# TILE ABSTRACT
# Each view was written in a session with one corner loaded, from the tile's
# SDC without its set_driving_cell lines.
views = Path(args.views)
read_by_top = reports.get("det_node", {}).get("inputs", {})
signed = {f"det_tile_{corner.lower()}.lib": f"build/det_tile/det_tile_{corner.lower()}.lib" for corner in CORNERS}
signed["det_tile.lef"] = "build/det_tile/det_tile.lef"

# The constraints that the views were written from source the sign-off
# command's helper, so they stay out of the hand-off, and the notes name
# them.
if not (views / "sdc").is_dir():
    fail(f"no view constraints in {views}/sdc")
view_sdcs = sorted((views / "sdc").glob("*.sdc"))
for view_sdc in view_sdcs:
    if re.search(r"^\s*set_driving_cell\b", view_sdc.read_text(), re.M):
        fail(f"{shown(view_sdc)} still sets a driving cell")
shutil.rmtree(views / "sdc")

lef = need(views / "det_tile.lef", "tile LEF")
for corner in (None,) + CORNERS:
    view = lef if corner is None else need(views / f"det_tile_{corner.lower()}.lib", f"tile Liberty at {corner}")
    source = f"{shown(args.view_source)}, {shown(args.view_spef)}"
    if corner is not None:
        library = re.search(r"^library\s*\(\s*(\S+?)\s*\)", view.read_text(), re.M)
        if library is None or library.group(1) != f"det_tile_{corner.lower()}":
            fail(f"{shown(view)} is not the library det_tile_{corner.lower()}")
    recorded = read_by_top.get(signed[view.name])
    note = "written by flow/tile_views.tcl" + (f" in a session with {corner} alone loaded" if corner else "")
    if corner:
        note += f", from {' and '.join(f'constraints/{sdc.name}' for sdc in view_sdcs)} without set_driving_cell"
    if recorded is None:
        note += "; no sign-off run of the top has read a view of this name"
    elif recorded == checksum(view):
        note += "; equal to the view that the top's sign-off run read"
    else:
        note += "; differs from the view that the top's sign-off run read"
    add(view, "det_tile", "lef" if corner is None else "liberty", source, note, corner=corner)

for log in sorted(views.glob("views_*.log")):
    add(log, "det_tile", "log", shown(log), "log of the session that wrote one corner's view")

# NODE ABSTRACT
# Each Liberty view was written in a session with one corner loaded, from
# the functional mode's hand-off constraints of that corner without a
# driving cell on the clock ports.
node_views = Path(args.node_views)
node_dir = OUT / "det_node"
for view_sdc in sorted(node_views.glob("det_node_views_*.sdc")):
    add(copy(view_sdc, node_dir / view_sdc.name), "det_node", "view_sdc", shown(view_sdc),
        "constraints that the node's Liberty view of this corner was written from")
node_source = f"{shown(args.node_view_source)}, the parasitics of each corner"
lef = need(node_views / "det_node.lef", "node LEF")
add(copy(lef, node_dir / lef.name), "det_node", "lef", node_source,
    "written by flow/node_views.tcl: outline, signal pins, VDD and VSS on the M9 mesh, "
    "obstructions over every layer")
for corner in CORNERS:
    view = need(node_views / f"det_node_{corner.lower()}.lib", f"node Liberty at {corner}")
    library = re.search(r"^library\s*\(\s*(\S+?)\s*\)", view.read_text(), re.M)
    if library is None or library.group(1) != f"det_node_{corner.lower()}":
        fail(f"{shown(view)} is not the library det_node_{corner.lower()}")
    add(copy(view, node_dir / view.name), "det_node", "liberty", node_source,
        f"written by flow/node_views.tcl in a session with {corner} alone loaded", corner=corner)
for log in sorted(node_views.glob("views_*.log")):
    add(copy(log, node_dir / f"node_{log.name}"), "det_node", "log", shown(log),
        "log of the session that wrote one corner's view of the node")

# MERGED GDS
# The top's GDS carries the routed tile in place of its abstract. The SRAM
# has no drawn layout in the platform and stays an empty cell.
tile_cells = gds_cells(OUT / "det_tile" / "det_tile.gds")
node_cells = gds_cells(OUT / "det_node" / "det_node.gds")
if node_cells.get("det_tile") != tile_cells.get("det_tile"):
    fail("the cell det_tile in the top's GDS is not the tile's GDS, so the two levels come from different builds")
if "fakeram7_64x256" not in node_cells:
    fail("the top's GDS has no cell fakeram7_64x256")
shapes, children = node_cells["det_tile"]
for entry in VIEWS:
    if entry["file"] == "det_node/det_node.gds":
        entry["note"] += (f"; cell det_tile holds the tile's layout ({shapes} shapes, {children} child cells), "
                          f"cell fakeram7_64x256 has {node_cells['fakeram7_64x256'][0]} shapes")

# MANIFEST
manifest = {
    "release": args.release,
    "commit": commit,
    "tree_clean": not changed,
    "changed_files": changed,
    "levels": levels,
    "views": VIEWS,
}
with open(OUT / "manifest.json", "w") as out:
    json.dump(manifest, out, indent=2)
    out.write("\n")

for name, level in levels.items():
    print(f"handoff: {name} sign-off {level['signoff_verdict']}, "
          f"{'judged' if level['signoff_judged_this_gds'] else 'not judged'} on this GDS; "
          f"parasitics {', '.join(f'{c} {f}' for c, f in level['spef'].items())}")
print(f"handoff: release {args.release}, {len(VIEWS)} files at commit {commit[:7]}"
      f"{'' if not changed else f' with {len(changed)} changed files'}, listed in {shown(OUT / 'manifest.json')}")
