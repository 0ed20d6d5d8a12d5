# scan chains: traced from the latest database of each level, defined, checked and shifted in simulation

BUILD ?= build
PYTHON ?= python3
HANDOFF ?= $(BUILD)/handoff
LANE_VIEWS ?= $(BUILD)/tbims_lane/views
SCAN = $(BUILD)/scan

# the latest stitched database of a level: placed, with its clock tree, globally routed, routed, final
scan_database = $(lastword $(wildcard $(addprefix $(call results,$(1))/,3_place.odb 4_cts.odb 5_1_grt.odb \
	5_route.odb 6_final.odb)))
LANE_SCAN_DATABASE ?= $(call scan_database,tbims_lane)
TOP_SCAN_DATABASE ?= $(call scan_database,tbims)
scan_built = $(if $(filter %/3_place.odb,$(1)),0,1)
scan_routed = $(if $(filter %/5_route.odb %/6_final.odb,$(1)),1,0)

# traces and netlists, both from the same database
$(SCAN)/tbims_lane.trace: $(LANE_SCAN_DATABASE) flow/scan_trace.tcl
$(SCAN)/tbims.trace: $(TOP_SCAN_DATABASE) flow/scan_trace.tcl
$(SCAN)/tbims_lane.v: $(SCAN)/tbims_lane.trace ;
$(SCAN)/tbims.v: $(SCAN)/tbims.trace ;
$(SCAN)/tbims_lane.trace $(SCAN)/tbims.trace:
	mkdir -p $(@D)
	DATABASE=$< TRACE=$@ NETLIST=$(@:.trace=.v) $(LAYOUT_RUN) flow/scan_trace.tcl > $(@:.trace=.log) 2>&1 \
	  || (tail -20 $(@:.trace=.log); false)
	grep 'scan trace' $(@:.trace=.log)

# chain definitions: the lane's own, and the hand-off one of the top with the lanes' segments in it
$(SCAN)/tbims_lane.scandef: $(SCAN)/tbims_lane.trace flow/scan_def.py
	$(PYTHON) flow/scan_def.py tbims_lane $< --source $(LANE_SCAN_DATABASE) --out $@ --lengths $(SCAN)/tbims_lane.lengths

$(HANDOFF)/tbims.scandef: $(SCAN)/tbims.trace $(SCAN)/tbims_lane.trace flow/scan_def.py
	$(PYTHON) flow/scan_def.py tbims $< --block tbims_lane=$(SCAN)/tbims_lane.trace \
	  --source $(TOP_SCAN_DATABASE) --source $(LANE_SCAN_DATABASE) --out $@ --lengths $(SCAN)/tbims.lengths

.PHONY: scan-def scan-check scan-sim
scan-def: $(HANDOFF)/tbims.scandef $(SCAN)/tbims_lane.scandef

# The bad cases must fail: one chain runs through a lane segment two flops longer than the others, 22% over,
# and the lane's first closing latch is gated by reg_clk instead of the core clock.
scan-check: scan-def
	$(PYTHON) tests/scan/check_chains.py $(SCAN)/tbims_lane.scandef --chains 4 --balanced
	$(PYTHON) tests/scan/check_chains.py $(HANDOFF)/tbims.scandef --chains 16 --exclude 'u_tap*'
	! $(PYTHON) tests/scan/check_chains.py tests/cases/scan_unbalanced.scandef --chains 16 --exclude 'u_tap*'
	sed 's/\(latch scan_lockup_0_end [^ ]*\) clk[^ ]*$$/\1 reg_clk/' $(SCAN)/tbims_lane.scandef > $(SCAN)/latch_gated_wrong.scandef
	! $(PYTHON) tests/scan/check_chains.py $(SCAN)/latch_gated_wrong.scandef --chains 4 --balanced \
	  > $(SCAN)/latch_gated_wrong.log
	grep -q 'MISS latch scan_lockup_0_end is gated by reg_clk' $(SCAN)/latch_gated_wrong.log

# shift-mode delays of each level at a corner, from the same database as its netlist
SCAN_LANE_LIBS = $(if $(wildcard $(LANE_VIEWS)/tbims_lane_slow.lib),$(LANE_VIEWS),$(BUILD)/tbims_lane/abstract)/tbims_lane
$(SCAN)/tbims_lane.slow.sdf $(SCAN)/tbims_lane.fast.sdf: $(SCAN)/tbims_lane.%.sdf: $(LANE_SCAN_DATABASE) flow/scan_sdf.tcl
	DATABASE=$< SDC=constraints/tbims_lane/shift.sdc LIBS="$(call corner_libs,$*,$(LANE_SRAM))" \
	  CLOCK_TREE_BUILT=$(call scan_built,$<) ROUTED=$(call scan_routed,$<) PLATFORM_DIR=$(PLATFORM_DIR) SDF=$@ \
	  $(LAYOUT_RUN) flow/scan_sdf.tcl > $@.log 2>&1 || (tail -20 $@.log; false)
$(SCAN)/tbims.slow.sdf $(SCAN)/tbims.fast.sdf: $(SCAN)/tbims.%.sdf: $(TOP_SCAN_DATABASE) flow/scan_sdf.tcl
	DATABASE=$< SDC=constraints/tbims/shift.sdc LIBS="$(call corner_libs,$*,$(TOP_SRAM)) $(SCAN_LANE_LIBS)_$*.lib" \
	  CLOCK_TREE_BUILT=$(call scan_built,$<) ROUTED=$(call scan_routed,$<) PLATFORM_DIR=$(PLATFORM_DIR) SDF=$@ \
	  $(LAYOUT_RUN) flow/scan_sdf.tcl > $@.log 2>&1 || (tail -20 $@.log; false)

# Shift simulation of every chain on the final netlists once they exist, else on those written with the
# traces; either can be named on the command line (LANE_NETLIST, TOP_NETLIST). The timed runs take the
# delays of the traced databases.
LANE_NETLIST ?= $(firstword $(wildcard $(BUILD)/tbims_lane/final/tbims_lane.v) $(SCAN)/tbims_lane.v)
TOP_NETLIST ?= $(firstword $(wildcard $(BUILD)/tbims/final/tbims.v) $(SCAN)/tbims.v)
SCAN_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/,sg13g2_stdcell/verilog/sg13g2_udp.v \
	sg13g2_stdcell/verilog/sg13g2_stdcell.v sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v)
scan_delays = tbims_scan_tb.dut=$(or $(2),$(SCAN)/tbims.$(1).sdf) \
	$(foreach lane,0 1 2 3,tbims_scan_tb.dut.u_lane$(lane)=$(SCAN)/tbims_lane.$(1).sdf)

# scan_shift: bench, netlists, lengths, run name, delays as SCOPE=FILE (none: untimed); passes when the
# bench does and, in a timed run, when no timing check is violated
scan_shift = printf '%s\n' $(SCAN_MODELS) $(2) tests/scan/scan_shift_check.sv tests/scan/$(1).sv > $(SCAN)/$(4).f; \
	$(SIM4) -f $(SCAN)/$(4).f --top $(1) --timescale 1ns/1ps $(if $(5),$(call sim4_timed,$(5)),$(SIM4_GATE_LEVEL)) \
	  +lengths=$(3) > $(SCAN)/$(4).log 2>&1; status=$$?; \
	printf '%-8s %s %s\n' $(4) "$$(grep -h 'SCAN \(PASS\|FAIL\)' $(SCAN)/$(4).log || tail -1 $(SCAN)/$(4).log)" \
	  "$$(grep -ho '$(SIM4_CHECK_COUNT)' $(SCAN)/$(4).log)"; \
	[ $$status = 0 ] && grep -q 'SCAN PASS' $(SCAN)/$(4).log $(if $(5),&& grep -q '$(SIM4_CHECK_CLEAN)' $(SCAN)/$(4).log)

# Delays are taken only once both levels have their clock trees: before that the clock nets are unbuffered.
SCAN_TIMED = $(if $(value sim4_timed),$(if $(filter 0,$(call scan_built,$(LANE_SCAN_DATABASE)) \
	$(call scan_built,$(TOP_SCAN_DATABASE))),,slow fast))

# The broken run ties one scan input of chain 5 low and must fail. The late run takes the fast delays with
# the clock of one working-set SRAM 1 ns later, and must fail on that SRAM's hold checks while every chain
# still shifts.
LATE_SRAM = u_datapath.g_ws[0].u_sram.u_macro
scan-sim: scan-def $(LANE_NETLIST) $(TOP_NETLIST) $(foreach corner,$(SCAN_TIMED),$(SCAN)/tbims.$(corner).sdf $(SCAN)/tbims_lane.$(corner).sdf)
	$(call scan_shift,tbims_lane_scan_tb,$(LANE_NETLIST),$(SCAN)/tbims_lane.lengths,lane)
	$(call scan_shift,tbims_scan_tb,$(LANE_NETLIST) $(TOP_NETLIST),$(SCAN)/tbims.lengths,top)
	$(if $(SCAN_TIMED),,@echo "timed runs left out: they need the clock tree at both levels and sim4_timed")
	$(foreach corner,$(SCAN_TIMED),( $(call scan_shift,tbims_scan_tb,$(SCAN)/tbims_lane.v $(SCAN)/tbims.v,$(SCAN)/tbims.lengths,top_$(corner),$(call scan_delays,$(corner))) ) &&) true
	$(if $(filter fast,$(SCAN_TIMED)),$(PYTHON) tests/scan/delay_clock.py $(SCAN)/tbims.fast.sdf \
	  $(SCAN)/late/tbims.fast.sdf --pin '$(LATE_SRAM).A_CLK' --pin '$(LATE_SRAM).A_BIST_CLK' --delay 1.0)
	$(if $(filter fast,$(SCAN_TIMED)),! ( $(call scan_shift,tbims_scan_tb,$(SCAN)/tbims_lane.v $(SCAN)/tbims.v,$(SCAN)/tbims.lengths,late,$(call scan_delays,fast,$(SCAN)/late/tbims.fast.sdf)) ))
	$(if $(filter fast,$(SCAN_TIMED)),grep -q 'SCAN PASS' $(SCAN)/late.log)
	$(PYTHON) tests/scan/break_chain.py $(TOP_NETLIST) $(SCAN)/broken/tbims.v --definition $(HANDOFF)/tbims.scandef \
	  --chain 5 --bit 80
	! ( $(call scan_shift,tbims_scan_tb,$(LANE_NETLIST) $(SCAN)/broken/tbims.v,$(SCAN)/tbims.lengths,broken) )
	grep -h '^chain 5:' $(SCAN)/broken.log | head -3
