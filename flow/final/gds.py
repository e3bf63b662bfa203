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

# Place flipped hardened blocks at their DEF location
#
# The DEF reader places the project's own hardened block at the DEF point
# without the displacement that a flip needs, so a mirrored partition landed
# one partition width or height off. Each such instance is moved until its box
# starts at the DEF point. The kit's cells and SRAMs are placed right.
blocks = {}
for path in gds.split():
    if path.startswith(os.environ.get("PDK_ROOT", "/nonexistent")):
        continue
    probe = pya.Layout()
    probe.read(path)
    for cell in probe.top_cells():
        blocks[cell.name] = True
placements = {}
def_units = 1000
for line in open(def_file):
    units = re.match(r"\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
    if units:
        def_units = int(units.group(1))
    found = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", line)
    if found and found.group(2) in blocks and found.group(2) != top:
        placements.setdefault(found.group(2), []).append((int(found.group(3)), int(found.group(4))))
scale = stream.dbu
for instance in list(stream_top.each_inst()):
    name = instance.cell.name
    if name not in placements or instance.cell.is_empty():
        continue
    box = instance.bbox()
    for x, y in placements[name]:
        target = pya.Point(round(x / def_units / scale), round(y / def_units / scale))
        if instance.trans.disp == pya.Vector(target) and box.p1 != target:
            instance.transform(pya.Trans(target - box.p1))
            print(f"gds: moved a flipped {name} to its DEF point {x / def_units}, {y / def_units} um")
            break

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
