# idle power of both levels, included after tests/netlist/netlist.mk

IDLE_POWER = $(BUILD)/idle_power
IDLE_CYCLES ?= 2000
IDLE_PERIOD = 8.695
IDLE_MIN_ANNOTATED = 95
IDLE_METHOD_TOLERANCE = 0.1

# Power is computed in OpenROAD's timer, as sign-off computes it. The layout program reads no database that
# OpenROAD wrote, and from sign-off's own activity it gave the lane 9.7% less than sign-off.
POWER_RUN ?= openroad -exit -no_splash -threads $(THREADS)

# inputs of sign-off's power run at the typical corner
# The macros are read from sign-off's own copies of their Liberty, as its power run reads them.
idle_signoff = $(SIGNOFF_OUT)/$(1)
idle_signoff_files = $(addprefix $(call idle_signoff,$(1))/,layout/final.odb parasitics/$(CELL_CORNER_typ).spef \
	power/ports.sdc power/mode.sdc report.json)
idle_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_typ).lib \
	$(sort $(wildcard $(call idle_signoff,$(1))/power/macro*.lib))

IDLE_NETLISTS_tbims_lane = $(BUILD)/tbims_lane/final/tbims_lane.v
IDLE_NETLISTS_tbims = $(BUILD)/tbims_lane/final/tbims_lane.v $(BUILD)/tbims/final/tbims.v
IDLE_BENCH_tbims_lane = tbims_lane_idle_tb
IDLE_BENCH_tbims = tbims_idle_tb

# idle_power_run: level, folder, and VCD with its scope or ACTIVITY=file
idle_power_run = mkdir -p $(2) && { LEVEL=$(1) LIBS="$(call idle_libs,$(1))" \
	DATABASE=$(call idle_signoff,$(1))/layout/final.odb \
	SPEF=$(call idle_signoff,$(1))/parasitics/$(CELL_CORNER_typ).spef \
	PORTS_SDC=$(call idle_signoff,$(1))/power/ports.sdc MODE_SDC=$(call idle_signoff,$(1))/power/mode.sdc \
	CLOCK_PORT=clk CLOCK_PERIOD=$(IDLE_PERIOD) MIN_ANNOTATED=$(IDLE_MIN_ANNOTATED) REPORT=$(2) $(3) \
	$(POWER_RUN) flow/idle_power.tcl > $(2)/power.log 2>&1; }

# idle_level: level
# The design starts from a random two-state power-up, as the chip does, so that registers without a reset
# hold values rather than unknowns through the window.
define idle_level
	@for file in $(IDLE_NETLISTS_$(1)) $(call idle_signoff_files,$(1)); do \
	  test -s $$file || { echo "idle power: no $$file, build and sign off $(1) first"; exit 1; }; done
	@test -n "$(wildcard $(call idle_signoff,$(1))/power/macro*.lib)" || \
	  { echo "idle power: no macro Liberty in $(call idle_signoff,$(1))/power"; exit 1; }
	mkdir -p $(IDLE_POWER)/$(1)
	printf '%s\n' $(NETLIST_MODELS) $(IDLE_NETLISTS_$(1)) > $(IDLE_POWER)/$(1)/files.f
	start=$$SECONDS; \
	$(SIM4) -f $(IDLE_POWER)/$(1)/files.f tests/power/$(IDLE_BENCH_$(1)).sv --top $(IDLE_BENCH_$(1)) \
	  $(SIM4_GATE_LEVEL) $(SIM4_RANDOM_START) $(IDLE_BENCH_$(1)).dut \
	  +vcd=$(IDLE_POWER)/$(1)/idle.vcd +cycles=$(IDLE_CYCLES) > $(IDLE_POWER)/$(1)/sim.log 2>&1 \
	  && grep -qx 'BENCH PASS' $(IDLE_POWER)/$(1)/sim.log \
	  || { tail -20 $(IDLE_POWER)/$(1)/sim.log; echo "idle power: the idle simulation of $(1) failed"; exit 1; }; \
	echo "idle simulation of $(1): $$((SECONDS - start)) s"
	@test -s $(IDLE_POWER)/$(1)/idle.vcd || { echo "idle power: the simulation of $(1) wrote no VCD"; exit 1; }
	start=$$SECONDS; \
	$(call idle_power_run,$(1),$(IDLE_POWER)/$(1),VCD=$(IDLE_POWER)/$(1)/idle.vcd SCOPE=$(IDLE_BENCH_$(1))/dut) \
	  || { tail -20 $(IDLE_POWER)/$(1)/power.log; exit 1; }; \
	echo "idle power of $(1): $$((SECONDS - start)) s"
endef

# whole block, the top's own cells and four lanes
define idle_block
	awk 'FNR == NR && /_mw / { sum[$$1] += 4 * $$2 } FNR != NR && /_mw / { sum[$$1] += $$2 } \
	  /^annotated_pct / { least = (least == "" || $$2 < least) ? $$2 : least } \
	  END { for (part in sum) print part, sum[part]; print "annotated_pct", least }' \
	  $(IDLE_POWER)/tbims_lane/power.txt $(IDLE_POWER)/tbims/power.txt > $(IDLE_POWER)/block.txt
endef

# The method is held to sign-off's figures. The same run on sign-off's own workload activity must give the
# lane's power and the top's own power (the top's figure less four lanes) within IDLE_METHOD_TOLERANCE percent.
signoff_mw = $(PYTHON) -c "import json; print(json.load(open('$(call idle_signoff,$(1))/report.json'))['figures']['power_mw'])"
IDLE_WORKLOAD = $(IDLE_POWER)/workload

define idle_method
	$(call idle_power_run,tbims_lane,$(IDLE_WORKLOAD)/tbims_lane,ACTIVITY=$(call idle_signoff,tbims_lane)/activity/activity.tcl) \
	  || { tail -20 $(IDLE_WORKLOAD)/tbims_lane/power.log; exit 1; }
	$(call idle_power_run,tbims,$(IDLE_WORKLOAD)/tbims,ACTIVITY=$(call idle_signoff,tbims)/activity/activity.tcl) \
	  || { tail -20 $(IDLE_WORKLOAD)/tbims/power.log; exit 1; }
	lane=$$($(call signoff_mw,tbims_lane)) && top=$$($(call signoff_mw,tbims)) || exit 1; \
	awk -v lane=$$lane -v top=$$top -v tolerance=$(IDLE_METHOD_TOLERANCE) \
	  '$$1 == "total_mw" { mine[FNR == NR ? "lane" : "top"] = $$2 } \
	  END { expected["lane"] = lane; expected["top"] = top - 4 * lane; bad = 0; \
	    for (part in expected) { error = 100 * (mine[part] - expected[part]) / expected[part]; \
	      printf "workload, %s: %.4f mW, sign-off %.4f mW, %+.6f%%\n", part, mine[part], expected[part], error; \
	      if (mine[part] == "" || error > tolerance || error < -tolerance) bad = 1 } \
	    exit bad }' $(IDLE_WORKLOAD)/tbims_lane/power.txt $(IDLE_WORKLOAD)/tbims/power.txt \
	  > $(IDLE_WORKLOAD)/agreement.txt; status=$$?; cat $(IDLE_WORKLOAD)/agreement.txt; \
	[ $$status = 0 ] || { echo "idle power: the method differs from sign-off's by more than $(IDLE_METHOD_TOLERANCE)%"; exit 1; }
endef

# summary_row: label, power.txt
summary_row = awk -v label='$(1)' '{ value[$$1] = $$2 } END { printf "%-30s %8.3f %10.3f %7.3f %13.3f %7.3f %8.3f %9.3f %7.3f %8.2f%%\n", \
	label, value["total_mw"], value["sequential_mw"], value["clock_mw"], value["combinational_mw"], value["macro_mw"], \
	value["internal_mw"], value["switching_mw"], value["leakage_mw"], value["annotated_pct"] }' $(2)

# The lane's run must fail on its own VCD read under another scope, and on a VCD that is not there.
IDLE_BAD = $(IDLE_POWER)/bad
define idle_bad
	@test -s $(IDLE_POWER)/tbims_lane/idle.vcd || { echo "idle power: no idle VCD of the lane, run idle-power"; exit 1; }
	rm -rf $(IDLE_BAD)
	! { $(call idle_power_run,tbims_lane,$(IDLE_BAD)/scope,VCD=$(IDLE_POWER)/tbims_lane/idle.vcd SCOPE=$(IDLE_BENCH_tbims)/dut); }
	grep -h 'pins annotated' $(IDLE_BAD)/scope/power.log
	! { $(call idle_power_run,tbims_lane,$(IDLE_BAD)/missing,VCD=$(IDLE_BAD)/missing/idle.vcd SCOPE=$(IDLE_BENCH_tbims_lane)/dut); }
	grep -h 'no VCD at' $(IDLE_BAD)/missing/power.log
endef

.PHONY: idle-power idle-power-bad

idle-power:
	rm -rf $(IDLE_POWER)
	$(call idle_level,tbims_lane)
	$(call idle_level,tbims)
	$(call idle_power_run,tbims_lane,$(IDLE_POWER)/lane_in_top,VCD=$(IDLE_POWER)/tbims/idle.vcd \
	  SCOPE=$(IDLE_BENCH_tbims)/dut/u_lane0) || { tail -20 $(IDLE_POWER)/lane_in_top/power.log; exit 1; }
	$(idle_method)
	$(idle_block)
	{ echo "idle power at $(IDLE_PERIOD) ns, typical corner ($(CELL_CORNER_typ)), $(IDLE_CYCLES) cycles, mW"; \
	  printf '%-30s %8s %10s %7s %13s %7s %8s %9s %7s %9s\n' part total sequential clock combinational macro \
	    internal switching leakage annotated; \
	  $(call summary_row,tbims_lane,$(IDLE_POWER)/tbims_lane/power.txt); \
	  $(call summary_row,tbims own cells,$(IDLE_POWER)/tbims/power.txt); \
	  $(call summary_row,whole block (own + 4 lanes),$(IDLE_POWER)/block.txt); \
	  $(call summary_row,u_lane0 in the top window,$(IDLE_POWER)/lane_in_top/power.txt); \
	  cat $(IDLE_WORKLOAD)/agreement.txt; } > $(IDLE_POWER)/summary.txt
	$(idle_bad)
	@cat $(IDLE_POWER)/summary.txt

idle-power-bad:
	$(idle_bad)
