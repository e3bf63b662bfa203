# Partition macros, halos and pins
import sys

from layout import Layout, number, track_start

layout = Layout(sys.argv[1])
core = layout.core
um = layout.um

bank_master = "RM_IHPSG13_1P_512x64_c2_bm_bist"
queue_master = "RM_IHPSG13_2P_256x32_c2_bm_bist"
soft0 = layout.macro(bank_master, "u_soft0")
soft1 = layout.macro(bank_master, "u_soft1")
soft2 = layout.macro(bank_master, "u_soft2")
queue = layout.macro(queue_master, "u_queue")

pin_halo = number("PIN_HALO")
side_halo = number("SIDE_HALO")
gap = um(number("MACRO_GAP"))
bank_width = soft0.getMaster().getWidth()
bank_height = soft0.getMaster().getHeight()

# Put banks 0 and 1 on the north edge, pins facing south
layout.place(soft0, core[0], core[3] - bank_height, "R0")
layout.place(soft1, core[0] + bank_width + gap, core[3] - bank_height, "R0")

# Put bank 2 and the queue on the south edge, pins facing north
layout.place(soft2, core[0], core[1], "MX")
layout.place(queue, core[0] + bank_width + gap, core[1], "MX")

# Keep cells off the pin edges and the sides that face logic
layout.halo(soft0, (0, pin_halo, side_halo, 0))
layout.halo(soft1, (side_halo, pin_halo, side_halo, 0))
layout.halo(soft2, (0, 0, side_halo, pin_halo))
layout.halo(queue, (side_halo, 0, side_halo, pin_halo))

# Put each macro's read data registers beside its pins
for macro in (soft0, soft1, soft2, queue):
    layout.capture_registers(macro, pin_halo, int(number("CAPTURE_ROWS")))

# Block the gaps between abutting banks
layout.blockage(core[0] + bank_width, core[3] - bank_height,
                core[0] + bank_width + gap, core[3])
layout.blockage(core[0] + bank_width, core[1],
                core[0] + bank_width + gap, core[1] + queue.getBBox().getDY())

# Place every signal pin in one field at the east end of the south edge
pins = layout.bterms([
    r"job_valid", r"job_data\[\d+\]", r"job_afull",
    r"est_valid", r"est_data\[\d+\]",
    r"chip_start", r"frame_start",
    r"strm_valid", r"strm_a0_i\[\d+\]", r"strm_a0_q\[\d+\]",
    r"strm_a1_i\[\d+\]", r"strm_a1_q\[\d+\]",
    r"core_clk", r"core_rst_n", r"ring_clk", r"ring_rst_n",
    r"scan_en", r"test_mode", r"scan_in\[\d+\]", r"scan_out\[\d+\]",
    r"ring_in_valid", r"ring_in_data\[\d+\]",
    r"ring_out_valid", r"ring_out_data\[\d+\]",
    r".*",
])
pitch = number("PIN_PITCH")
field_end = core[2] / layout.dbu - number("PIN_CORNER")
start = track_start(field_end - (len(pins) - 1) * pitch, 0.48)
queue_east = queue.getBBox().xMax() / layout.dbu + side_halo
if start < queue_east:
    sys.exit(f"Error: the pin field starts at {start:.1f} um, west of the queue's halo")
layout.pin_row(pins, "south", start, ["Metal2", "Metal4"], pitch)

missing = layout.unplaced_pins()
if missing:
    sys.exit(f"Error: unplaced pins {' '.join(missing)}")

layout.write(sys.argv[2])
