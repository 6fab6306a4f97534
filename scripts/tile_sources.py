#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
EPSILON = 1e-6
RAILS = ("VDD", "VSS")


def fail(text):
    sys.exit(f"tile_sources: FAIL, {text}")


# TCL AND MAKE READERS
def tcl_commands(path):
    text = Path(path).read_text().replace("\\\n", " ")
    commands = []
    for line in text.splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = re.findall(r"\{[^{}]*\}|\S+", line)
        commands.append([word.strip("{}") for word in words])
    return commands


def options(words):
    found = {}
    index = 1
    while index < len(words):
        word = words[index]
        if word.startswith("-") and not re.match(r"-?\d", word):
            has_value = index + 1 < len(words) and not re.match(r"-[a-z_]", words[index + 1])
            found[word[1:]] = words[index + 1] if has_value else True
            index += 2 if has_value else 1
        else:
            index += 1
    return found


def make_value(path, key):
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\s*export\s+%s\s*[:?]?=\s*(.*?)\s*$" % key, line)
        if match:
            return [float(value) for value in match.group(1).split()]
    fail(f"{path} sets no {key}")


def tcl_number(path, name):
    for words in tcl_commands(path):
        if words[:2] == ["set", name] and len(words) == 3:
            return float(words[2])
    fail(f"{path} sets no {name}")


def rtl_parameter(path, name):
    match = re.search(r"parameter\s+(?:int\s+)?%s\s*=\s*(\d+)" % name, Path(path).read_text())
    if match is None:
        fail(f"{path} has no parameter {name}")
    return int(match.group(1))


# GRID
class Grid:
    def __init__(self, path):
        self.path = path
        self.grids = {}
        self.stripes = {}
        self.connects = {}
        for words in tcl_commands(path):
            settings = options(words)
            if words[0] == "define_pdn_grid":
                self.grids[settings["name"]] = settings
            elif words[0] == "add_pdn_stripe" and "followpins" not in settings:
                key = (settings["grid"], settings["layer"])
                self.stripes[key] = {name: float(settings[name])
                                     for name in ("width", "spacing", "pitch", "offset")}
            elif words[0] == "add_pdn_connect":
                self.connects.setdefault(settings["grid"], []).append(settings["layers"].split())

    def core_grid(self):
        names = [name for name, settings in self.grids.items() if "macro" not in settings]
        if len(names) != 1:
            fail(f"{self.path} has {len(names)} core grids, not one")
        return names[0]

    def macro_grid(self, cell):
        for name, settings in self.grids.items():
            if "macro" in settings and cell in str(settings.get("cells", "")).split():
                return name
        fail(f"{self.path} has no macro grid for {cell}")

    def stripe(self, grid, layer):
        if (grid, layer) not in self.stripes:
            fail(f"{self.path} has no {layer} straps in grid {grid}")
        return self.stripes[(grid, layer)]

    def first_rail(self, grid):
        # The grid generator puts the ground strap of each pair first unless
        # the grid says otherwise.
        starts = str(self.grids[grid].get("starts_with", "GROUND")).upper()
        return ("VDD", "VSS") if starts == "POWER" else ("VSS", "VDD")


def strap_centres(stripe, low, high, first_rail):
    centres = {rail: [] for rail in RAILS}
    half = stripe["width"] / 2
    step = stripe["width"] + stripe["spacing"]
    count = math.floor((high - low) / stripe["pitch"]) + 1
    for index in range(count):
        base = low + stripe["offset"] + index * stripe["pitch"]
        for position, rail in enumerate(first_rail):
            centre = base + position * step
            if centre - half >= low - EPSILON and centre + half <= high + EPSILON:
                centres[rail].append(round(centre, 4))
    return centres


# TILE PLACEMENT
def tile_origins(count, core, tile_width, tile_height, tile_step):
    if count == 0 or count % 4:
        fail(f"{count} tiles, not a multiple of four")
    core_west, core_south, core_east, core_north = core
    row_groups = count // 4
    tile_pitch = math.ceil(tile_height / tile_step - EPSILON) * tile_step
    slots = 2 * row_groups
    tile_south = math.floor((core_north - (slots - 1) * tile_pitch - tile_height) / tile_step
                            + EPSILON) * tile_step
    placed = []
    for index in range(count):
        column_group, row_group = divmod(index, row_groups)
        slot = (column_group // 2) * row_groups + row_group
        y = tile_south + slot * tile_pitch
        if column_group % 2 == 0:
            placed.append((index, core_west, y, "MY"))
        else:
            placed.append((index, core_east - tile_width, y, "R0"))
    return placed, tile_pitch


# LANDING POINTS
# Crossings in the tile's own coordinates. A top strap counts only where its
# whole width lies on the tile strap, so that a full via fits.
def landings(tile_straps, top_straps, top_width, strap_span, origin_y):
    low, high = strap_span
    points = {}
    for rail in RAILS:
        rows = []
        for centre in top_straps[rail]:
            y = round(centre - origin_y, 4)
            if y - top_width / 2 >= low - EPSILON and y + top_width / 2 <= high + EPSILON:
                rows.append(y)
        points[rail] = tuple((x, y) for x in tile_straps[rail] for y in rows)
    return points


def widest_span(rows, strap_span):
    # A strap end is fed from one side only, so it counts as twice its length.
    low, high = strap_span
    if not rows:
        return math.inf
    rows = sorted(rows)
    gaps = [2 * (rows[0] - low), 2 * (high - rows[-1])]
    gaps += [upper - lower for lower, upper in zip(rows, rows[1:])]
    return max(gaps)


def main():
    parser = argparse.ArgumentParser(
        description="landing points of the top's straps on the tile's supply straps")
    parser.add_argument("--out", default=str(ROOT / "signoff/det_tile_sources.toml"))
    args = parser.parse_args()

    node_pdn = ROOT / "flow/node_pdn.tcl"
    tile_pdn = ROOT / "flow/pdn.tcl"
    node_config = ROOT / "flow/det_node/config.mk"
    tile_config = ROOT / "flow/det_tile/config.mk"
    node_floorplan = ROOT / "flow/node_floorplan.tcl"
    node_rtl = ROOT / "rtl/det_node.sv"

    # GRIDS
    top = Grid(node_pdn)
    tile = Grid(tile_pdn)
    tile_grid = tile.core_grid()
    tile_pin_layer = tile.grids[tile_grid].get("pins")
    if not isinstance(tile_pin_layer, str):
        fail(f"{tile_pdn} gives the tile no supply pin layer")
    connects = [layers for layers in top.connects.get(top.macro_grid("det_tile"), [])
                if layers[0] == tile_pin_layer]
    if len(connects) != 1:
        fail(f"{node_pdn} does not connect the tile's {tile_pin_layer} pins to one layer above")
    top_layer = connects[0][1]
    top_grid = top.core_grid()
    top_stripe = top.stripe(top_grid, top_layer)
    tile_stripe = tile.stripe(tile_grid, tile_pin_layer)

    # OUTLINES
    node_core = make_value(node_config, "CORE_AREA")
    tile_die = make_value(tile_config, "DIE_AREA")
    tile_core = make_value(tile_config, "CORE_AREA")
    tile_width, tile_height = tile_die[2] - tile_die[0], tile_die[3] - tile_die[1]
    tile_count = rtl_parameter(node_rtl, "NUM_TILES")
    placed, tile_pitch = tile_origins(tile_count, node_core, tile_width, tile_height,
                                      tcl_number(node_floorplan, "tile_step"))

    # Vertical tile straps, horizontal top straps. Only x is mirrored in the
    # west column, so the tile's strap x positions hold for both columns.
    tile_straps = strap_centres(tile_stripe, tile_core[0], tile_core[2], tile.first_rail(tile_grid))
    top_straps = strap_centres(top_stripe, node_core[1], node_core[3], top.first_rail(top_grid))
    strap_span = (tile_core[1], tile_core[3])

    sets = {}
    for index, x, y, orientation in placed:
        points = landings(tile_straps, top_straps, top_stripe["width"], strap_span, y)
        sets.setdefault(tuple(points[rail] for rail in RAILS), []).append(index)
        print(f"tile_sources: tile {index:02d} at ({x:.3f}, {y:.3f}) {orientation}, "
              + ", ".join(f"{rail} {len(points[rail])}" for rail in RAILS))

    # Every tile should see the same points. If they differ, the tile is fed
    # at the set with the widest unfed span along a strap, because the drop
    # grows with the square of that span.
    if len(sets) == 1:
        chosen = next(iter(sets))
        reason = f"the same for all {tile_count} tiles"
    else:
        def worst(item):
            return max(widest_span({y for _, y in rail}, strap_span) for rail in item[0])
        chosen, tiles = max(sets.items(), key=worst)
        reason = (f"{len(sets)} different sets over {tile_count} tiles; the worst, of tiles "
                  + " ".join(f"{index:02d}" for index in tiles) + f", widest span {worst((chosen, tiles)):.3f} um")
        print(f"tile_sources: WARNING, tile pitch {tile_pitch:.3f} um and {top_layer} pitch "
              f"{top_stripe['pitch']:.3f} um give {len(sets)} different landing sets")
    for rail, points in zip(RAILS, chosen):
        if not points:
            fail(f"no {top_layer} strap of {rail} lands on the tile")
        rows = sorted({y for _, y in points})
        print(f"tile_sources: {rail} {len(points)} points, {len({x for x, _ in points})} straps x "
              f"{len(rows)} rows at y " + " ".join(f"{y:.3f}" for y in rows)
              + f", widest span {widest_span(rows, strap_span):.3f} um")
    print(f"tile_sources: {reason}")

    lines = ["# Generated by scripts/tile_sources.py (make tile-sources) from flow/node_pdn.tcl, "
             "flow/pdn.tcl and the top's floorplan.",
             f"# {top_layer} straps of the top landing on the tile's {tile_pin_layer} straps, {reason}.",
             "[power]"]
    for rail, points in zip(RAILS, chosen):
        lines.append(f"sources.{rail} = [" + ", ".join(
            f'["{tile_pin_layer}", {x:.3f}, {y:.3f}]' for x, y in points) + "]")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"tile_sources: wrote {args.out}")


if __name__ == "__main__":
    main()
