include = ["signoff/tbims_lane.limits.toml", "$build/eco/tbims_lane/frozen.toml"]
design = "$build/eco/src/tbims_lane/designs/tbims_lane_140.json"

# the lane's metal-only ECO (eco/tbims_lane.patch) on its spare cells, built by flow/eco.mk from the
# release layout and signed off at the 140 MHz speed grade; -D build=FOLDER reads another run
[vars]
build = "build"

[files]
synth = "$build/eco/tbims_lane/synth/tbims_lane.v"
def = "$build/eco/tbims_lane/final/tbims_lane.def"
gds = "$build/eco/tbims_lane/final/tbims_lane.gds"

# Cells and their places, pins and outline are those of the release; on every metal and via layer only the
# nets that the ECO's edit touched may differ, and flow/eco.mk lists them in frozen.toml beside the layout.
[frozen]
start = "$build/tbims_lane/final/tbims_lane.def"
keep = ["base_layers", "pins", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO: spare cells already placed in the release are connected and their nets routed again, with no cell added, moved or removed"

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
