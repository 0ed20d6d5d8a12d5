include = "signoff/tbims_lane.limits.toml"
design = "designs/tbims_lane.json"

[files]
synth = "build/tbims_lane/synth/tbims_lane.v"
def = "build/tbims_lane/final/tbims_lane.def"
gds = "build/tbims_lane/final/tbims_lane.gds"

# the collision-corrupting model stands in for the kit's behavioural one
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/tbims_sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tbims_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbims_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tbims_lane/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tbims_lane/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# partition budgets: the top takes 0.6 of the period outside every port, and
# 0.3 after the lockup latch that closes each scan segment, as derived in the
# Constraints page, section Lane partition budgets
[[timing.port]]
name = "scan_out*"
output_pct = [0, 30]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_pct = [0, 60]
output_pct = [0, 60]
driver = "sg13g2_buf_4"
load_ff = 10
