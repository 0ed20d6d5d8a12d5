# checks of the top's netlist with its four lanes: MBIST through the TAP, the four-state reset check and
# flat timing; included after flow/flow.mk

NETLIST_CHECKS = $(BUILD)/netlist
FLAT = $(BUILD)/flat$(GRADE_NAME)

# netlists and parasitics of the latest stage of each level
# The final netlist is taken where the level has one, else a netlist is written from its latest database.
# The databases are no prerequisites, so that a check never starts the layout flow.
netlist_database = $(lastword $(wildcard $(addprefix $(call results,$(1))/,3_place.odb 4_cts.odb 5_1_grt.odb \
	5_route.odb 6_final.odb)))
flow_output = $(firstword $(wildcard $(BUILD)/$(1)/final/$(1).$(2) $(call results,$(1))/6_final.$(2)))
CHECK_LANE_DATABASE ?= $(call netlist_database,tbims_lane)
CHECK_TOP_DATABASE ?= $(call netlist_database,tbims)
CHECK_LANE_NETLIST ?= $(or $(call flow_output,tbims_lane,v),$(NETLIST_CHECKS)/tbims_lane.v)
CHECK_TOP_NETLIST ?= $(or $(call flow_output,tbims,v),$(NETLIST_CHECKS)/tbims.v)
CHECK_LANE_SPEF ?= $(or $(call flow_output,tbims_lane,spef),$(BUILD)/tbims_lane/final/tbims_lane.spef)
CHECK_TOP_SPEF ?= $(or $(call flow_output,tbims,spef),$(BUILD)/tbims/final/tbims.spef)

.PHONY: $(NETLIST_CHECKS)/tbims_lane.v $(NETLIST_CHECKS)/tbims.v
$(NETLIST_CHECKS)/tbims_lane.v: netlist_source = $(CHECK_LANE_DATABASE)
$(NETLIST_CHECKS)/tbims.v: netlist_source = $(CHECK_TOP_DATABASE)
$(NETLIST_CHECKS)/tbims_lane.v $(NETLIST_CHECKS)/tbims.v:
	@test -n "$(netlist_source)" || { echo "netlist checks: no database for $(@F), run the flow first"; exit 1; }
	mkdir -p $(@D)
	DATABASE=$(netlist_source) NETLIST=$@ $(LAYOUT_RUN) flow/write_netlist.tcl > $(@:.v=.log) 2>&1 \
	  || (tail -20 $(@:.v=.log); false)

# kit cells from the PDK's Verilog, SRAMs from the bench models, which take the injected faults
NETLIST_MODELS = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/,sg13g2_udp.v sg13g2_stdcell.v) \
	tb/models/tbims_sram_fault_pkg.sv tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
	tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv

# gate_run: bench, top module, folder, run name, plusargs, expected outcome (pass or fail), line to show
# Every run is made and printed; a run whose outcome differs is listed in the folder's 'failed' file.
define gate_run
	@log=$(3)/$(4).log; start=$$SECONDS; \
	$(SIM4) -f $(3)/files.f $(1) --top $(2) --timescale 1ns/1ps $(SIM4_GATE_LEVEL) $(5) > $$log 2>&1; status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	outcome=fail; [ $$status = 0 ] && [ "$$verdict" = "BENCH PASS" ] && outcome=pass; \
	printf '%-22s %-5s %-38s %4ds  %s\n' $(4) "$(6):" "$${verdict:-no verdict, exit $$status}" \
	  $$((SECONDS - start)) "$$(grep -h -m1 '$(7)' $$log)"; \
	[ $$outcome = $(6) ] || echo $(4) >> $(3)/failed
endef

define newline


endef

gate_files = @mkdir -p $(1); rm -f $(1)/failed; printf '%s\n' $(NETLIST_MODELS) $(2) > $(1)/files.f
gate_verdict = @! test -s $(1)/failed || { echo "unexpected outcome: $$(cat $(1)/failed)"; false; }

.PHONY: netlist-mbist netlist-xcheck flat-timing

# MBIST through the TAP on all 12 macros, clean and with one stuck-at fault in a lane bank and in a
# working-set SRAM; the last run holds a faulty macro to the clean result and must fail
NETLIST_MBIST = $(NETLIST_CHECKS)/mbist
MBIST_BENCH = tests/netlist/tbims_netlist_mbist_tb.sv
MBIST_FAULT_LANE = +fault=u_lane2.u_bank1.u_macro.read_word +fault_address=0A5 +fault_bit=17 +fault_value=0
MBIST_FAULT_WORKSET = '+fault=u_datapath.g_ws[2].u_sram.u_macro' +fault_address=13C +fault_bit=40 +fault_value=1

netlist-mbist: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	$(call gate_files,$(NETLIST_MBIST),$^)
	$(call gate_run,$(MBIST_BENCH),tbims_netlist_mbist_tb,$(NETLIST_MBIST),clean,+expected_fails=000,pass,MBIST_STATUS)
	$(call gate_run,$(MBIST_BENCH),tbims_netlist_mbist_tb,$(NETLIST_MBIST),lane2_bank1,$(MBIST_FAULT_LANE) \
	  +expected_fails=020,pass,MBIST_STATUS)
	$(call gate_run,$(MBIST_BENCH),tbims_netlist_mbist_tb,$(NETLIST_MBIST),workset2,$(MBIST_FAULT_WORKSET) \
	  +expected_fails=400,pass,MBIST_STATUS)
	$(call gate_run,$(MBIST_BENCH),tbims_netlist_mbist_tb,$(NETLIST_MBIST),lane2_bank1_as_clean,$(MBIST_FAULT_LANE) \
	  +expected_fails=000,fail,ERROR)
	$(call gate_verdict,$(NETLIST_MBIST))

# four states from an unknown start: with every reset applied no control output may stay unknown, and
# each reset left out must show
NETLIST_XCHECK = $(NETLIST_CHECKS)/xcheck
XCHECK_BENCH = tb/tbims_xcheck_tb.sv

netlist-xcheck: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	$(call gate_files,$(NETLIST_XCHECK),$^)
	$(call gate_run,$(XCHECK_BENCH),tbims_xcheck_tb,$(NETLIST_XCHECK),all_resets,+case=tests/cases/xcheck_all_resets.hex,pass,scan_out)
	$(foreach case,no_core_reset no_register_reset no_tap_reset,\
	  $(call gate_run,$(XCHECK_BENCH),tbims_xcheck_tb,$(NETLIST_XCHECK),$(case),+case=tests/cases/xcheck_$(case).hex,fail,ERROR)$(newline))
	$(call gate_verdict,$(NETLIST_XCHECK))

# flat timing: both levels' netlists linked, the lane's parasitics read under each of its instances and
# the top's constraints of each mode, one session for every mode and corner
# Each corner reads the level's parasitics of that corner, as sign-off's; CHECK_TOP_SPEF_slow and the like
# take others.
FLAT_CORNERS = slow fast
$(foreach corner,$(FLAT_CORNERS),$(eval CHECK_LANE_SPEF_$(corner) ?= $(BUILD)/tbims_lane/final/tbims_lane_$(corner).spef))
$(foreach corner,$(FLAT_CORNERS),$(eval CHECK_TOP_SPEF_$(corner) ?= $(BUILD)/tbims/final/tbims_$(corner).spef))
flat_spef = $(or $(CHECK_$(1)_SPEF_$(2)),$(CHECK_$(1)_SPEF))

flat-timing: $(CHECK_LANE_NETLIST) $(CHECK_TOP_NETLIST)
	@$(foreach corner,$(FLAT_CORNERS),$(foreach level,LANE TOP,test -s $(call flat_spef,$(level),$(corner)) || \
	  { echo "flat timing: no SPEF at $(call flat_spef,$(level),$(corner)), route the level or set CHECK_$(level)_SPEF"; \
	  exit 1; };))
	mkdir -p $(FLAT)
	rm -f $(FLAT)/summary.txt
	$(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),\
	  LEFS="$(LAYOUT_LEFS)" LIBS="$(call corner_libs,$(corner),$(LANE_SRAM) $(TOP_SRAM))" \
	  LANE_NETLIST=$(CHECK_LANE_NETLIST) TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  LANE_SPEF=$(call flat_spef,LANE,$(corner)) TOP_SPEF=$(call flat_spef,TOP,$(corner)) \
	  SDC=constraints/tbims/$(mode).sdc CORE_PERIOD=$(GRADE_PERIOD) MODE=$(mode) CORNER=$(corner) REPORT=$(FLAT)/$(mode)_$(corner).rpt \
	  $(LAYOUT_RUN) tests/netlist/flat_timing.tcl > $(FLAT)/$(mode)_$(corner).log 2>&1 \
	  || (tail -20 $(FLAT)/$(mode)_$(corner).log; false)$(newline)))
	$(foreach mode,$(MODES),$(foreach corner,$(FLAT_CORNERS),grep -h '^flat ' $(FLAT)/$(mode)_$(corner).log \
	  >> $(FLAT)/summary.txt$(newline)))
	@cat $(FLAT)/summary.txt
	@awk '$$6 < 0 || $$11 < 0 || $$15 > 0 || $$17 > 0 { failed = 1 } END { exit failed }' $(FLAT)/summary.txt \
	  || { echo "flat timing: negative slack, or a driver without parasitics"; false; }
