# ic_regen sign-off configuration
include = "signoff/ic_regen.limits.toml"
patience = 3
design = "designs/ic_regen.json"

[files]
synth = "build/ic_regen/synth.v"
odb = "build/ic_regen/final.odb"
gds = "build/ic_regen/final.gds"

# partition port budgets: half the period on each side, every port registered on both sides
[[timing.port]]
name = "ring_in_*"
input_ns = [0.0, 17.36]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "ring_out_*"
output_ns = [0.0, 17.36]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 4.34]
output_ns = [0.0, 4.34]
driver = "sg13g2_buf_4"
load_ff = 20

[[mode]]
name = "func"
sdc = ["constraints/ic_regen.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ic_regen.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# the top's alignment memory, needed only to build the bench around the partition
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement, so the RTL ties scan_out low"

# bits 31:30 of an estimate word name the partition, which the top has already used to route it
[[allow]]
what = "unread_input"
names = ["est_data[30]", "est_data[31]"]
reason = "the partition field of an estimate word is read by the top's router, not by the partition"

# ring to core handshake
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

# the kit's extra DRC rules run on one core and take most of an hour at this size;
# they stay out, as they do in a release run of a design over 10,000 cells
[decks]
extra_rules = false
