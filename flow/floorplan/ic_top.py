# Top partitions, SRAMs, channels and pins
import sys

from layout import Layout, number, track_start

layout = Layout(sys.argv[1])
core = layout.core
um = layout.um

partitions = [layout.macro("ic_regen", f"u_regen{index}") for index in range(4)]
part_width = partitions[0].getMaster().getWidth()
part_height = partitions[0].getMaster().getHeight()

# Place the partitions so that their pin fields meet at the centre
layout.place(partitions[0], core[0], core[3] - part_height, "R0")
layout.place(partitions[1], core[2] - part_width, core[3] - part_height, "MY")
layout.place(partitions[2], core[0], core[1], "MX")
layout.place(partitions[3], core[2] - part_width, core[1], "R180")

# Keep the channels for routing and repeaters
#
# Soft blockages keep the global placer out, while repair may still put
# buffers there.
channel_west = core[0] + part_width
channel_east = core[2] - part_width
layout.blockage(channel_west, core[3] - part_height, channel_east, core[3], soft=True)
layout.blockage(channel_west, core[1], channel_east, core[1] + part_height, soft=True)
print(f"channels: {(channel_east - channel_west) / layout.dbu:.1f} um wide")

# Put both alignment SRAMs at the east end of the spine, pins facing south
sram_master = "RM_IHPSG13_2P_512x32_c2_bm_bist"
align0 = layout.macro(sram_master, "u_align0")
align1 = layout.macro(sram_master, "u_align1")
sram_width = align0.getMaster().getWidth()
sram_height = align0.getMaster().getHeight()
gap = um(number("MACRO_GAP"))
spine_top = core[3] - part_height
spine_bottom = core[1] + part_height
east_end = core[2] - um(number("SPINE_EAST_LOGIC"))
layout.place(align1, east_end - sram_width, spine_top - sram_height, "R0")
layout.place(align0, east_end - 2 * sram_width - gap, spine_top - sram_height, "R0")
side_halo = number("SIDE_HALO")
pin_halo = number("PIN_HALO")
layout.halo(align0, (side_halo, pin_halo, 0, 0))
layout.halo(align1, (0, pin_halo, side_halo, 0))
layout.blockage(east_end - sram_width - gap, spine_top - sram_height, east_end - sram_width, spine_top)
for sram in (align0, align1):
    layout.capture_registers(sram, pin_halo, int(number("CAPTURE_ROWS")))
print(f"spine: {(spine_top - spine_bottom) / layout.dbu:.1f} um high, "
      f"{(spine_top - sram_height - um(pin_halo) - spine_bottom) / layout.dbu:.1f} um under the SRAMs' halo")

# Place the pins by edge
pitch = number("PIN_PITCH")
spine_centre = (spine_top + spine_bottom) / 2 / layout.dbu
channel_centre = (channel_west + channel_east) / 2 / layout.dbu

antenna = layout.bterms([r"ant_valid", r"ant_a0_i\[\d+\]", r"ant_a0_q\[\d+\]", r"ant_a1_i\[\d+\]", r"ant_a1_q\[\d+\]"])
side_pitch = number("SIDE_PIN_PITCH")
start = track_start(spine_centre - (len(antenna) - 1) * side_pitch / 2, 0.42)
layout.pin_row(antenna, "west", start, ["Metal3", "Metal5"], side_pitch)

residual = layout.bterms([r"res_valid", r"res_a0_i\[\d+\]", r"res_a0_q\[\d+\]", r"res_a1_i\[\d+\]", r"res_a1_q\[\d+\]"])
start = track_start(spine_centre - (len(residual) - 1) * side_pitch / 2, 0.42)
layout.pin_row(residual, "east", start, ["Metal3", "Metal5"], side_pitch)

# Stack the links on Metal2 and Metal4 at every vertical track
#
# The 100 pins must lie over the 40 um channel, since the partitions block
# every routing layer on either side. One pin a track spread them over 48 um,
# and the outer ones could be reached only across a partition.
links = layout.bterms([r"dec_valid", r"dec_data\[\d+\]", r"dec_ready", r"est_valid", r"est_data\[\d+\]", r"est_ready"])
link_pitch = number("LINK_PIN_PITCH")
start = track_start(channel_centre - (len(links) // 2 - 1) * link_pitch / 2, 0.48)
layout.pin_row(links, "north", start, ["Metal2", "Metal4"], link_pitch, stacked=True)

south = layout.bterms([r"core_clk", r"core_rst_n", r"ring_clk", r"ring_rst_n",
                       r"ring_in_valid", r"ring_in_data\[\d+\]", r"ring_out_valid", r"ring_out_data\[\d+\]",
                       r"scan_en", r"test_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]"])
start = track_start(channel_centre - (len(south) - 1) * pitch / 2, 0.48)
layout.pin_row(south, "south", start, ["Metal2", "Metal4"], pitch)

missing = layout.unplaced_pins()
if missing:
    sys.exit(f"Error: unplaced pins {' '.join(missing)}")

layout.write(sys.argv[2])
