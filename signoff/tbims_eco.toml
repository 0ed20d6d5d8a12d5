include = ["signoff/tbims.limits.toml", "$build/eco/tbims/frozen.toml"]
design = "$build/eco/src/tbims/designs/tbims_140.json"

# The router's rule check takes one tile of the top close to 30 minutes, the default time-out of a top
# level, and past it with a second top run beside it.
patience = 6

# the top's metal-only ECO (eco/tbims.patch) on its spare cells, built by flow/eco.mk from the release
# layout, with the release's lane, and signed off at the 140 MHz speed grade; -D build=FOLDER reads
# another run
[vars]
build = "build"
# the lane's timing views, as the top's own configuration takes them
lane_views = "build/tbims_lane/views"

[files]
synth = "$build/eco/tbims/synth/tbims.v"
def = "$build/eco/tbims/final/tbims.def"
gds = "$build/eco/tbims/final/tbims.gds"

# Cells and their places, pins and outline are those of the release; on every metal and via layer only the
# nets that the ECO's edit touched may differ, and flow/eco.mk lists them in frozen.toml beside the layout.
[frozen]
start = "$build/tbims/final/tbims.def"
keep = ["base_layers", "pins", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only ECO: spare cells already placed in the release are connected and their nets routed again, with no cell added, moved or removed"

# the GDS carries its density fill, drawn by flow/fill.py once the layout is streamed
[decks]
density = true

# the lane partition, hardened once and placed four times; its own sign-off run comes first
[[macro]]
name = "tbims_lane"
lef = "$lane_views/tbims_lane.lef"
gds = "$build/tbims_lane/final/tbims_lane.gds"
lib = { slow = "$lane_views/tbims_lane_slow.lib", typical = "$lane_views/tbims_lane_typ.lib", fast = "$lane_views/tbims_lane_fast.lib" }
report = "$build/signoff/tbims_lane_140/report.json"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/models/tbims_sram_fault_pkg.sv", "tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
model = ["tb/models/tbims_sram_fault_pkg.sv", "tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv"]

# The scan ports are idle outside the test modes, and the constraints give them 0.4 of the core period
# there, so that the stitched chains are timed in every mode.
[[timing.port]]
name = "scan_in*"
modes = ["func", "mbist"]
input_ns = [0.0, 2.857]

[[timing.port]]
name = "scan_out*"
modes = ["func", "mbist"]
output_ns = [0.0, 2.857]

[[mode]]
name = "func"
sdc = ["constraints/tbims/func.sdc"]
vars = { CORE_PERIOD = "7.143" }

[[mode]]
name = "shift"
sdc = ["constraints/tbims/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tbims/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/tbims/mbist.sdc"]
vars = { CORE_PERIOD = "7.143" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the lanes' scan inputs, tied low in the RTL, are joined to the top's chains then"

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

# crossings between the three clocks; each is a two-flop synchronizer on a
# request, an acknowledge or a slow status bit, with the data held meanwhile
[[crossing]]
scheme = "synchroniser"
from = ["dp_bist_fail_q", "lane_bist_fail_q", "u_mbist.busy", "u_mbist.done", "u_mbist.start_ack", "u_reg_front.request", "u_regs.ack", "u_tap.mbist_request"]
reason = "MBIST status bits into tck, where a copy takes them only once two synchronized samples agree, so neither a change in progress nor a core reset that clears them at slightly different times is captured half done; the register request and acknowledge and the MBIST start request and acknowledge of the four-phase handshakes"

[[crossing]]
scheme = "qualified"
from = ["u_reg_front.address", "u_reg_front.wdata", "u_reg_front.write"]
reason = "loaded with the request and held until the next request, with no reset, so they are stable from before the request rises until after the core has seen it fall, through a reset of either domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rdata"]
to = ["u_reg_front.reg_rdata"]
reason = "loaded only in the access cycle and held until the next access, with no reset, so a core reset does not change it under the register front end, which takes it once the synchronized acknowledge has risen"

# resets: asserted asynchronously, released through a synchronizer of their own domain
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n", "trst_n"]
modes = ["func", "mbist"]
reason = "each reset port releases through its own two-stage synchronizer, and each synchronized reset clears only registers of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n", "trst_n"]
modes = ["shift", "capture"]
reason = "in test mode the tester drives the reset pins and the synchronizers are bypassed"

# chain 0 leaves the register port's flops for lane 0 through a lockup latch on reg_clk
[[crossing]]
scheme = "other"
from = ["scan_lockup_0_lane"]
to = ["u_lane0.scan_in"]
modes = ["func", "mbist", "capture"]
reason = "scan path only: the lane's segment reads scan_in while scan_en is high, in shift mode, where both clocks come from one tester edge and the lockup latch holds the bit over the lane clock's edge; scan_en is low in the other modes"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at changes of clock or clock-tree branch in the scan chains, added by the scan stitching"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "addresses are decoded on bits 15:2 and no writable register field is wider than 24 bits"

# the six supply taps of each rail, where flow/supply_taps.tcl puts them: the middle of each sixth of the
# strip, on the rail's TopMetal2 strap nearest its middle
[power]
sources.VDD = [["TopMetal2", 491.08, 619.56], ["TopMetal2", 1473.24, 619.56], ["TopMetal2", 2455.4, 619.56], ["TopMetal2", 3437.56, 619.56], ["TopMetal2", 4419.72, 619.56], ["TopMetal2", 5401.88, 619.56]]
sources.VSS = [["TopMetal2", 491.08, 595.56], ["TopMetal2", 1473.24, 595.56], ["TopMetal2", 2455.4, 595.56], ["TopMetal2", 3437.56, 595.56], ["TopMetal2", 4419.72, 595.56], ["TopMetal2", 5401.88, 595.56]]
