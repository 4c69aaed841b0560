# ---------------------------------------------------------------------------
# patch_picture.py  Picture of a metal-only patch, drawn from the DEF
# ---------------------------------------------------------------------------
# Runs in KLayout (klayout -zz -r). The cells of the patch area are drawn as
# outlines, the used spares filled, and the rerouted and new nets on their
# layers, each net named at its first segment.
import os
import re
import sys

import pya

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from patch_report import read_sections, shapes_of  # noqa: E402

def_file = def_file    # noqa: F821 (set by -rd)
lef_files = lef_files.split()    # noqa: F821
nets_file = nets_file    # noqa: F821
edits_file = edits_file    # noqa: F821
png_file = png_file    # noqa: F821
margin_um = 6.0

# ---------------------------------------------------------------------------
# Inputs
# ---------------------------------------------------------------------------
sizes = {}
widths = {}
for path in lef_files:
    macro = None
    layer = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif words[0] == "SIZE" and macro:
            sizes[macro] = (float(words[1]), float(words[3]))
        elif words[0] == "LAYER" and macro is None:
            layer = words[1]
        elif words[0] == "WIDTH" and layer and macro is None and layer not in widths:
            widths[layer] = float(words[1])

sections, nets = read_sections(def_file)
units = 1000.0
for line in open(def_file):
    match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if match:
        units = float(match.group(1))
        break

places = {}
for line in sections["COMPONENTS"]:
    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
    if match:
        name, master, x, y, orient = match.groups()
        places[name] = (master, int(x) / units, int(y) / units, orient)

touched = [line.strip() for line in open(nets_file) if line.strip()]
used = set()
for line in open(edits_file):
    words = re.sub(r"#.*", "", line).split()
    if len(words) == 4 and words[0] == "spare":
        used.add(words[1])

# ---------------------------------------------------------------------------
# Drawing
# ---------------------------------------------------------------------------
layout = pya.Layout()
layout.dbu = 1.0 / units
top = layout.create_cell("patch")
cell_layer = layout.layer(1, 0, "cells")
spare_layer = layout.layer(2, 0, "used spares")
text_layer = layout.layer(3, 0, "names")
metal = {name: layout.layer(10 + index, 0, name) for index, name in
         enumerate(["M1", "V1", "M2", "V2", "M3", "V3", "M4"])}

box = None
for name in touched:
    for shape in shapes_of(nets[name], {}):
        if shape[1] in ("wire", "via"):
            x, y = int(shape[2]), int(shape[3])
            point = pya.Box(x, y, x, y)
            box = point if box is None else box + point
margin = int(margin_um * units)
box = box.enlarged(margin, margin)

for name, (master, x, y, orient) in places.items():
    if master not in sizes:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cell_box = pya.Box(int(x * units), int(y * units), int((x + width) * units), int((y + height) * units))
    if not cell_box.overlaps(box):
        continue
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        continue
    top.shapes(cell_layer).insert(pya.Path([pya.Point(cell_box.left, cell_box.bottom),
                                            pya.Point(cell_box.right, cell_box.bottom),
                                            pya.Point(cell_box.right, cell_box.top),
                                            pya.Point(cell_box.left, cell_box.top),
                                            pya.Point(cell_box.left, cell_box.bottom)], 6))
    if name in used:
        top.shapes(spare_layer).insert(cell_box)
        top.shapes(text_layer).insert(pya.Text(name, cell_box.left, cell_box.top + 200))

for name in touched:
    labelled = False
    for shape in shapes_of(nets[name], {}):
        layer, kind = shape[0], shape[1]
        if layer not in metal:
            continue
        if kind == "wire":
            half = int(widths.get(layer, 0.018) * units / 2)
            x1, y1, x2, y2 = (int(value) for value in shape[2:6])
            top.shapes(metal[layer]).insert(pya.Box(min(x1, x2) - half, min(y1, y2) - half,
                                                    max(x1, x2) + half, max(y1, y2) + half))
            if not labelled and (x1 != x2 or y1 != y2):
                top.shapes(text_layer).insert(pya.Text(name, (x1 + x2) // 2, (y1 + y2) // 2 + 150))
                labelled = True
        elif kind == "via":
            x, y = int(shape[2]), int(shape[3])
            top.shapes(metal[layer]).insert(pya.Box(x - 20, y - 20, x + 20, y + 20))

gds_file = os.path.splitext(png_file)[0] + ".gds"
layout.write(gds_file)
view = pya.LayoutView()
view.load_layout(gds_file, True)
view.max_hier()
colors = {"cells": 0xb0b0b0, "used spares": 0xff2020, "names": 0x000000,
          "M1": 0x8080ff, "V1": 0x404040, "M2": 0x2090ff, "V2": 0x404040,
          "M3": 0x20b020, "V3": 0x404040, "M4": 0xe08000}
names = {"%d/%d" % (layout.get_info(i).layer, layout.get_info(i).datatype): layout.get_info(i).name
         for i in layout.layer_indexes()}
walker = view.begin_layers()
while not walker.at_end():
    node = walker.current()
    name = names.get("%d/%d" % (node.source_layer, node.source_datatype), "")
    color = colors.get(name, 0x000000)
    node.fill_color = color
    node.frame_color = color
    node.dither_pattern = 0 if name in ("used spares", "M2", "M3", "M4", "V1", "V2", "V3") else 1
    walker.next()
view.set_config("background-color", "#ffffff")
view.set_config("text-font", "1")
view.set_config("default-text-size", "0.6")
view.zoom_box(pya.DBox(box.left / units, box.bottom / units, box.right / units, box.top / units))
view.save_image(png_file, 1200, 1200)
print("picture: %d nets, %d used spares, area %.1f x %.1f um, written to %s"
      % (len(touched), len(used), box.width() / units, box.height() / units, png_file))
