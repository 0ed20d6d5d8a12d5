include = "signoff/tbims_lane.limits.toml"

# the 140 MHz speed grade: the layout of tbims_lane, with the core clock at 7.143 ns in func and mbist
design = "designs/tbims_lane_140.json"

# the layout flow's build folder; -D build=FOLDER reads another run
[vars]
build = "build"

[files]
synth = "$build/tbims_lane/synth/tbims_lane.v"
def = "$build/tbims_lane/final/tbims_lane.def"
gds = "$build/tbims_lane/final/tbims_lane.gds"

# the GDS carries its density fill, drawn by flow/fill.py once the layout is streamed
[decks]
density = true

# the collision-corrupting model stands in for the kit's behavioural one
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/tbims_sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tbims_lane/func.sdc"]
vars = { CORE_PERIOD = "7.143" }

[[mode]]
name = "shift"
sdc = ["constraints/tbims_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tbims_lane/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tbims_lane/mbist.sdc"]
vars = { CORE_PERIOD = "7.143" }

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

# the core reset is asserted asynchronously and released by the lane's own synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "mbist"]
reason = "asynchronous core reset, released through the lane's two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "in test mode the tester drives the reset pin and the synchronizer is bypassed"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches that close each scan segment and cross the gated branch, added by the scan stitching"
