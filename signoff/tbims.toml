include = "signoff/tbims.limits.toml"
design = "designs/tbims.json"

[files]
synth = "build/tbims/synth/tbims.v"
def = "build/tbims/final/tbims.def"
gds = "build/tbims/final/tbims.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/tbims_sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/tbims_sram_fault_pkg.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

[[mode]]
name = "func"
sdc = ["constraints/tbims/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tbims/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tbims/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tbims/mbist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# test modes: the functional ports keep their functional budgets, well inside the tester's period
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10
