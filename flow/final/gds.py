# GDS stream-out
#
# Run as: klayout -b -r gds.py -rd def_file=FILE -rd top=NAME -rd lefs="..." -rd gds="..." -rd out=FILE
# with the platform's layer technology in -rd lyt=FILE.

import os
import re
import sys

import pya

# Read the DEF with the LEF views and the platform's layer map
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.map_file = os.path.join(os.path.dirname(lyt), "sg13g2.map")
layout = pya.Layout()
layout.read(def_file, options)
top_cell = layout.cell(top)
if top_cell is None:
    print(f"gds: no cell {top} in the DEF")
    sys.exit(1)

# Empty the LEF views, keeping the vias and the top cell
for cell in layout.each_cell():
    if cell.cell_index() != top_cell.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()

# Merge the cell layouts
for path in gds.split():
    print(f"gds: reading {path}")
    layout.read(path)

# Copy the design's tree alone
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(top)
stream_top.copy_tree(layout.cell(top))

# Check that every cell has a layout
#
# The kit's SRAM views hold a few empty bit-cell helper cells, which are allowed.
allowed_empty = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")
errors = 0
for cell in stream.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        print(f"gds: Error: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"gds: Error: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

stream.write(out)
print(f"gds: wrote {out} with {stream.cells()} cells")
