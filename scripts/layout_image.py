#!/usr/bin/env python3
# Autoharp-NAT layout picture

import argparse
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser(description="Draw a placed or routed DEF of autoharp_nat as a PNG.")
parser.add_argument("def_file")
parser.add_argument("png_file")
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
lef_files = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
]

# Read the DEF with the platform's layer map
print(f"Reading {arguments.def_file}")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.def_file, options)
top = layout.top_cell()

# Draw the die, cells and macros on layers of their own
# The reader keeps no outline for LEF cells, so every box is rebuilt from the SIZE of its LEF macro.
sizes = {}
for name in lef_files:
    with open(os.path.join(platform, name)) as stream:
        for macro, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", stream.read(), re.M | re.S):
            sizes[macro] = db.DBox(0, 0, float(width), float(height))
die_layer = layout.layer(db.LayerInfo(237, 0, "DIE"))
cell_layer = layout.layer(db.LayerInfo(238, 0, "CELLS"))
macro_layer = layout.layer(db.LayerInfo(236, 0, "MACROS"))
top.shapes(die_layer).insert(top.dbbox())
counts = {"cells": 0, "macros": 0}
for instance in top.each_inst():
    name = instance.cell.name
    if name not in sizes or name.startswith(("TAPCELL", "FILLER")):
        continue
    kind = "macros" if name.startswith("fakeram") else "cells"
    layer = macro_layer if kind == "macros" else cell_layer
    top.shapes(layer).insert(sizes[name].transformed(instance.dcplx_trans))
    counts[kind] += 1
print(f"Drawing {counts['cells']} cells and {counts['macros']} macros")

# Choose the layers to draw, from the bottom up
styles = [
    ("237/0", "#808080", "#ffffff", 0),  # die
    ("238/0", "#999999", "#b8b8b8", 0),  # cells
    ("236/0", "#1c4587", "#6d9eeb", 0),  # macros
    ("PLACEMENT_BLK", "#b03030", "#b03030", 2),
    ("80/0", "#c27ba0", "#c27ba0", 1),  # M8 mesh
    ("90/0", "#3d85c6", "#3d85c6", 1),  # M9 mesh and supply pins
    ("40/251", "#cc0000", "#cc0000", 0),  # M4 pins
    ("50/251", "#cc0000", "#cc0000", 0),  # M5 pins
]

view = lay.LayoutView()
view.show_layout(layout, False)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("cell-box-visible", "false")
view.clear_layers()
for source, frame, fill, pattern in styles:
    node = lay.LayerProperties()
    node.source = source
    node.frame_color = int(frame[1:], 16)
    node.fill_color = int(fill[1:], 16)
    node.dither_pattern = pattern
    node.transparent = pattern != 0
    view.insert_layer(view.end_layers(), node)
view.max_hier()
view.zoom_fit()

# Write the picture at the die's aspect
box = top.dbbox()
height = max(1, round(arguments.width * box.height() / box.width()))
view.save_image(arguments.png_file, arguments.width, height)
print(f"Wrote {arguments.png_file} ({arguments.width} x {height} px)")
if not os.path.exists(arguments.png_file):
    sys.exit(1)
