#!/usr/bin/env python3
# Autoharp-NAT GDS stream

import argparse
import os
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser(description="Stream a routed DEF of autoharp_nat to GDS with the platform's cells merged in.")
parser.add_argument("def_file")
parser.add_argument("gds_file")
parser.add_argument("--top", default="autoharp_nat")
arguments = parser.parse_args()

platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
lef_files = [
    "lef/asap7_tech_1x_201209.lef",
    "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "lef/asap7sc7p5t_28_R_1x_220121a.lef",
    "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "lef/fakeram_256x128.lef",
]
gds_files = [
    "gds/asap7sc7p5t_28_L_220121a.gds",
    "gds/asap7sc7p5t_28_R_220121a.gds",
    "gds/asap7sc7p5t_28_SL_220121a.gds",
]
# The platform ships no layout for the SRAM, so its cell stays empty and sign-off takes it as a black box.
allowed_empty = re.compile(r"fakeram_.*")

# Read the DEF with the platform's layer map
# The .lyt names its technology LEF relative to the DEF's folder, and a DEF read from
# elsewhere then loses its vias with a warning only. Every LEF is given by full path.
print(f"Reading {arguments.def_file}")
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout/asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = [os.path.join(platform, name) for name in lef_files]
options.lefdef_config.read_lef_with_def = False
layout = db.Layout()
layout.read(arguments.def_file, options)
if not layout.has_cell(arguments.top):
    sys.exit(f"ERROR {arguments.def_file} has no cell {arguments.top}")
top_index = layout.cell(arguments.top).cell_index()

# Empty the cells that the LEFs drew, keeping the vias
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the platform's cell libraries
for name in gds_files:
    print(f"Merging {name}")
    layout.read(os.path.join(platform, name))

# Copy the block alone into the output, with cells kept as instances
output = db.Layout()
output.dbu = layout.dbu
output.create_cell(arguments.top).copy_tree(layout.cell(arguments.top))

# Check for empty and orphan cells
errors = 0
for cell in output.each_cell():
    if cell.is_empty():
        if allowed_empty.match(cell.name):
            print(f"Kept {cell.name} empty, since the platform has no layout for it")
        else:
            print(f"ERROR {cell.name} has no layout in the platform's GDS")
            errors += 1
    if cell.name != arguments.top and cell.parent_cells() == 0:
        print(f"ERROR {cell.name} is an orphan cell")
        errors += 1

# Write the GDS
output.write(arguments.gds_file)
size = os.path.getsize(arguments.gds_file)
print(f"Wrote {arguments.gds_file} ({size / 1e6:.1f} MB, {output.cells()} cells)")
sys.exit(1 if errors else 0)
