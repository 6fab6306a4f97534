import re
import sys

import klayout.db as db
import klayout.lay as lay

# usage: layout_picture.py OUT.png WIDTH DEF LEF...
output = sys.argv[1]
width = int(sys.argv[2])
def_file = sys.argv[3]
lef_files = sys.argv[4:]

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
}
cell.shapes(layers["die"]).insert(top.bbox())

# INSTANCES FROM THE DEF TEXT
# The DEF placement point is the lower left corner of the placed outline in
# every orientation, so the outline follows from the LEF size alone.
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = r"-\s+\S+\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
for master, x, y, orient in re.findall(pattern, text):
    if master not in sizes:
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
colors = {1: 0x000000, 2: 0x8fb3d9, 3: 0xc0504d, 4: 0x4f6228}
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
