import re
import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py [--marks] OUT.png WIDTH DEF LEF...
# --marks draws the spare cells and the revision ties over the rest, each at
# least a 150th of the die wide so that they show at any size.
arguments = sys.argv[1:]
marks = "--marks" in arguments
arguments = [argument for argument in arguments if argument != "--marks"]
output = arguments[0]
width = int(arguments[1])
def_file = arguments[2]
lef_files = arguments[3:]

# MACRO SIZES FROM THE LEF TEXT
sizes = {}
for lef in lef_files:
    text = open(lef).read()
    for name, size_x, size_y in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(size_x), float(size_y))

# READ
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# ONE LAYER PER KIND OF INSTANCE
picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("picture")
layers = {
    "die": picture.layer(1, 0),
    "cells": picture.layer(2, 0),
    "sram": picture.layer(3, 0),
    "tile": picture.layer(4, 0),
    "spare": picture.layer(5, 0),
    "revision": picture.layer(6, 0),
}
cell.shapes(layers["die"]).insert(top.bbox())

# INSTANCES FROM THE DEF TEXT
# The DEF placement point is the lower left corner of the placed outline in
# every orientation, so the outline follows from the LEF size alone.
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
marker = top.dbbox().width() / 150
for name, master, x, y, orient in re.findall(pattern, text):
    if master not in sizes:
        continue
    if marks and (name.startswith("spare_") or name.startswith("u_regs.u_revision.")):
        kind = "spare" if name.startswith("spare_") else "revision"
        centre_x = float(x) / units + sizes[master][0] / 2
        centre_y = float(y) / units + sizes[master][1] / 2
        half = max(marker, sizes[master][0]) / 2
        box = db.DBox(centre_x - half, centre_y - half, centre_x + half, centre_y + half)
        cell.shapes(layers[kind]).insert(box.to_itype(source.dbu))
        continue
    if master.startswith("det_tile"):
        kind = "tile"
    elif master.startswith("fakeram"):
        kind = "sram"
    elif "TAPCELL" in master or "FILLER" in master or "DECAP" in master:
        continue
    else:
        kind = "cells"
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    left = int(float(x) / units / source.dbu)
    bottom = int(float(y) / units / source.dbu)
    box = db.Box(left, bottom, left + int(size_x / source.dbu), bottom + int(size_y / source.dbu))
    cell.shapes(layers[kind]).insert(box)

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()
colors = {1: 0x000000, 2: 0x8fb3d9, 3: 0xc0504d, 4: 0x4f6228, 5: 0xf79646, 6: 0x7030a0}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    number = node.source_layer
    node.fill_color = colors.get(number, 0x808080)
    node.frame_color = 0x000000 if number in (1, 4) else colors.get(number, 0x808080)
    node.dither_pattern = 1 if number == 1 else 0
    iterator.next()
view.max_hier()
view.zoom_fit()

box = top.dbbox()
height = int(width * box.height() / box.width())
view.save_image(output, width, height)
