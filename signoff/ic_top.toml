# ic_top sign-off configuration
include = "signoff/ic_top.limits.toml"
patience = 3
design = "designs/ic_top.json"

# the top's and the partition's results; -D top=FOLDER or -D regen=FOLDER judges kept copies
[vars]
top = "build/ic_top"
regen = "build/ic_regen"

[files]
synth = "$top/synth.v"
odb = "$top/final.odb"
gds = "$top/final.gds"

# scan ports in functional mode, then every port in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.34]
output_ns = [0.0, 4.34]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/ic_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ic_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# the partition's views; -D regen=FOLDER judges the top against a kept copy of them
[[macro]]
name = "ic_regen"
lef = "$regen/views/ic_regen.lef"
gds = "$regen/final.gds"
lib = { slow = "$regen/views/ic_regen_slow.lib", typical = "$regen/views/ic_regen_typ.lib", fast = "$regen/views/ic_regen_fast.lib" }

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, so the RTL ties scan_out low"

# the kit's extra DRC rules run on one core and take most of an hour at this size;
# they stay out, as they do in a release run of a design over 10,000 cells
[decks]
extra_rules = false

# ring to core handshake of the top's own ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.cross_req", "u_ring_regs.cross_ack"]
reason = "request into the core domain and acknowledge back into the ring domain, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.cross_write", "u_ring_node.cross_address", "u_ring_node.cross_write_data"]
reason = "held from before the request rises until after the acknowledge, and taken only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_regs.cross_read_data"]
reason = "held from before the acknowledge rises until the next request, and taken only on the synchronized acknowledge"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.held", "u_core_reset.meta"]
modes = ["func"]
reason = "asserted asynchronously and released through the core domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.held", "u_ring_reset.meta"]
modes = ["func"]
reason = "asserted asynchronously and released through the ring domain's two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.held"]
modes = ["func"]
reason = "the synchronized core reset enters the ring domain through a two-flop synchronizer of its own"

# test mode hands the resets to the pins
[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in mode shift test_mode takes both resets past their synchronizers straight to the registers' reset pins, and the tester holds them released through shift and capture, so no reset edge meets a clock edge"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "ring_rst_n"]
to = ["u_regen*.core_rst_n", "u_regen*.ring_rst_n"]
modes = ["func"]
reason = "each partition releases both raw resets through its own two-flop synchronizers, which its own sign-off checks"
