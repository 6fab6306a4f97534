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
parser.add_argument("--views", required=True)
parser.add_argument("--view-source", required=True)
parser.add_argument("--view-spef", required=True)
parser.add_argument("--level", nargs=5, action="append", required=True,
                    metavar=("NAME", "BUILD", "RESULTS", "SIGNOFF", "CONFIG"))
args = parser.parse_args()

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
    try:
        modes = tomllib.load(open(ROOT / config, "rb")).get("mode", [])
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config}: {error}")
    if not modes:
        fail(f"{config} names no mode")
    constraint_dir = level_dir / "constraints"
    constraint_dir.mkdir(exist_ok=True)
    files = {}
    for mode in modes:
        for sdc in mode["sdc"]:
            files.setdefault(sdc, []).append(mode["name"])
    for sdc, names in files.items():
        source = need(ROOT / sdc, f"constraint file of {name}")
        sourced = re.findall(r"^\s*source\s+(\S+)", source.read_text(), re.M)
        note = f"read in the {' and '.join(names)} mode{'s' if len(names) > 1 else ''}, in the order that levels.{name}.modes gives"
        if sourced:
            note += f"; it sources {', '.join(sourced)}, which is not handed off"
        add(copy(source, constraint_dir / source.name), name, "sdc", sdc, note, modes=names)
    levels[name]["modes"] = {mode["name"]: [Path(sdc).name for sdc in mode["sdc"]] for mode in modes}

# TILE ABSTRACT
# Each view was written in a session with one corner loaded, from the tile's
# SDC without its set_driving_cell lines.
views = Path(args.views)
read_by_top = reports.get("det_node", {}).get("inputs", {})
signed = {f"det_tile_{corner.lower()}.lib": f"build/det_tile/det_tile_{corner.lower()}.lib" for corner in CORNERS}
signed["det_tile.lef"] = "build/det_tile/det_tile.lef"

if not (views / "sdc").is_dir():
    fail(f"no view constraints in {views}/sdc")
for view_sdc in sorted((views / "sdc").glob("*.sdc")):
    if re.search(r"^\s*set_driving_cell\b", view_sdc.read_text(), re.M):
        fail(f"{shown(view_sdc)} still sets a driving cell")
    add(view_sdc, "det_tile", "view_sdc", shown(view_sdc),
        "constraints that the tile's views were written from, without set_driving_cell")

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
    if recorded is None:
        note += "; no sign-off run of the top has read a view of this name"
    elif recorded == checksum(view):
        note += "; equal to the view that the top's sign-off run read"
    else:
        note += "; differs from the view that the top's sign-off run read"
    add(view, "det_tile", "lef" if corner is None else "liberty", source, note, corner=corner)

for log in sorted(views.glob("views_*.log")):
    add(log, "det_tile", "log", shown(log), "log of the session that wrote one corner's view")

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
print(f"handoff: {len(VIEWS)} files at commit {commit[:7]}"
      f"{'' if not changed else f' with {len(changed)} changed files'}, listed in {shown(OUT / 'manifest.json')}")
