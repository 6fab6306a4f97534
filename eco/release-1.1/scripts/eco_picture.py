import re
import sys

import klayout.db as db
import klayout.lay as lay

# usage: eco_picture.py OUT.png WIDTH DEF ECO_REPORT X0 Y0 X1 Y1 LEF...
# The cells that the ECO added are red, the others blue, in a window of the
# routed node (um). The wires of the nets that the ECO added or changed are
# drawn over them, M2 and M4 green, M3 and M5 orange.
output = sys.argv[1]
width = int(sys.argv[2])
def_file = sys.argv[3]
eco_report = sys.argv[4]
window = db.DBox(*(float(value) for value in sys.argv[5:9]))
lef_files = sys.argv[9:]

# CELLS AND NETS OF THE ECO
report = open(eco_report).read()
new_cells = set(re.findall(r"^cell (\S+) ", report, re.M))
eco_nets = set(re.findall(r"^net (\S+)$", report, re.M))
if not new_cells or not eco_nets:
    sys.exit(f"eco_picture: {eco_report} lists no cells or no nets")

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
options.lefdef_config.net_property_name = "net"
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell("picture")
layers = {
    "window": picture.layer(1, 0),
    "cells": picture.layer(2, 0),
    "eco": picture.layer(3, 0),
    "even": picture.layer(4, 0),
    "odd": picture.layer(5, 0),
}
cell.shapes(layers["window"]).insert(window)

# INSTANCES FROM THE DEF TEXT
text = open(def_file).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
pattern = r"-\s+(\S+)\s+(\S+)\s+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)"
found = 0
for name, master, x, y, orient in re.findall(pattern, text):
    if master not in sizes or "TAPCELL" in master or "FILLER" in master:
        continue
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = db.DBox(float(x) / units, float(y) / units, float(x) / units + size_x, float(y) / units + size_y)
    if not box.overlaps(window):
        continue
    kind = "eco" if name.replace("\\", "") in {cell.replace("\\", "") for cell in new_cells} else "cells"
    found += kind == "eco"
    cell.shapes(layers[kind]).insert(box & window)
if found != len(new_cells):
    sys.exit(f"eco_picture: {found} of {len(new_cells)} new cells lie in the window")

# WIRES OF THE ECO'S NETS
names = {"M2": "even", "M4": "even", "M3": "odd", "M5": "odd"}
for layer_index in source.layer_indexes():
    info = source.get_info(layer_index)
    kind = names.get(info.name)
    if kind is None:
        continue
    shapes = top.begin_shapes_rec(layer_index)
    while not shapes.at_end():
        shape = shapes.shape()
        net = dict(source.properties(shape.prop_id)).get("net") if shape.prop_id else None
        if net is not None and str(net).replace("\\", "") in eco_nets:
            box = shape.dbbox().transformed(shapes.dtrans())
            if box.overlaps(window):
                cell.shapes(layers[kind]).insert(box & window)
        shapes.next()

# DRAW
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(picture, False)
view.set_config("cell-box-visible", "false")
view.set_config("text-visible", "false")
view.add_missing_layers()
colors = {1: 0x000000, 2: 0xc6d6ea, 3: 0xd62728, 4: 0x2ca02c, 5: 0xff7f0e}
iterator = view.begin_layers()
while not iterator.at_end():
    node = iterator.current()
    number = node.source_layer
    node.fill_color = colors.get(number, 0x808080)
    node.frame_color = colors.get(number, 0x808080)
    node.dither_pattern = 1 if number == 1 else 0
    iterator.next()
view.max_hier()
view.zoom_box(window)
height = int(width * window.height() / window.width())
view.save_image(output, width, height)
