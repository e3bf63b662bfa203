# ic_regen sign-off configuration
include = "signoff/ic_regen.limits.toml"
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
