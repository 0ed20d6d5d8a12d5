# lockstep runs of the current RTL against a release, included by the top Makefile

PYTHON ?= python3
BUILD ?= build
LOCKSTEP = $(BUILD)/lockstep
LOCKSTEP_COMMIT ?= 70b010c
# The register port and the TAP were mended after the release. The release is run with the mended files, so
# that the lockstep compares the power measures alone.
LOCKSTEP_MEND ?= 4432a61
LOCKSTEP_MEND_FILES = rtl/top/tbims.sv rtl/top/tbims_reg_front.sv rtl/top/tbims_regs.sv rtl/top/tbims_tap.sv
LOCKSTEP_SEED ?= 1
LOCKSTEP_LANE_CYCLES ?= 1000000
LOCKSTEP_TOP_CYCLES ?= 1000000
LOCKSTEP_SECONDS ?= 900
LOCKSTEP_THREADS ?= 1

# Each run is pinned to one thread, because more threads did not shorten it. No SDF file is given.
LOCKSTEP_SIM_OPTIONS = --timescale 1ns/1ps $(call sim4_threads,$(LOCKSTEP_THREADS))

LOCKSTEP_MODELS = tb/models/tbims_sram_fault_pkg.sv tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
	tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/models/sg13g2_slgcp_1.sv
lockstep_design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
LOCKSTEP_LANE_RTL = $(call lockstep_design_files,designs/tbims_lane.json)
LOCKSTEP_TOP_RTL = $(call lockstep_design_files,designs/tbims.json)
LOCKSTEP_BAD = $(LOCKSTEP)/bad
LOCKSTEP_BAD_CASES = forward gate bank

# lockstep_run: bench, top module, run name, current RTL files, file list of the release, cycles, outcome
# The outcome is a shell test on $status (the simulator's exit), $verdict and $log.
define lockstep_run
	@log=$(LOCKSTEP)/$(3).log; start=$$(date +%s); \
	printf '%s\n' $(LOCKSTEP_MODELS) $(4) > $(LOCKSTEP)/$(3).f && cat $(5) >> $(LOCKSTEP)/$(3).f || exit 1; \
	timeout $(LOCKSTEP_SECONDS) $(SIM4) -f $(LOCKSTEP)/$(3).f $(1) --top $(2) $(LOCKSTEP_SIM_OPTIONS) \
	  +cycles=$(6) +seed=$(LOCKSTEP_SEED) > $$log 2>&1; status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	[ $$status = 124 ] && verdict="stopped after $(LOCKSTEP_SECONDS) s"; \
	echo "$(3): $${verdict:-no verdict}, exit $$status, $$(( $$(date +%s) - start )) s, seed $(LOCKSTEP_SEED)"; \
	grep -h -m1 '^LOCKSTEP DIFFERENCE' $$log; grep -h '^FIGURE\|^REACHED' $$log; \
	grep -h -m5 'ERROR\|error' $$log | grep -v '^ERROR: .*lockstep run failed'; \
	$(7) || { echo "$(3): unexpected outcome, see $$log"; exit 1; }
endef

lockstep_passes = [ $$status = 0 ] && [ "$$verdict" = "BENCH PASS" ]
lockstep_differs = [ $$status != 0 ] && grep -q '^LOCKSTEP DIFFERENCE' $$log

.PHONY: lockstep lockstep-lane lockstep-top lockstep-bad lockstep-release $(addprefix lockstep-bad-,$(LOCKSTEP_BAD_CASES))

lockstep: lockstep-lane lockstep-top lockstep-bad

# the release's RTL from the history, renamed so that both designs compile in one run
lockstep-release:
	mkdir -p $(LOCKSTEP)
	$(PYTHON) tests/lockstep/old_rtl.py $(LOCKSTEP)/old --commit $(LOCKSTEP_COMMIT) \
	  --mend $(LOCKSTEP_MEND) --mend-files $(LOCKSTEP_MEND_FILES)

lockstep-lane: lockstep-release
	$(call lockstep_run,tests/lockstep/tbims_lane_lockstep_tb.sv,tbims_lane_lockstep_tb,lane,$(LOCKSTEP_LANE_RTL),\
	  $(LOCKSTEP)/old/tbims_lane.f,$(LOCKSTEP_LANE_CYCLES),$(lockstep_passes))

lockstep-top: lockstep-release
	$(call lockstep_run,tests/lockstep/tbims_lockstep_tb.sv,tbims_lockstep_tb,top,$(LOCKSTEP_TOP_RTL),\
	  $(LOCKSTEP)/old/tbims.f,$(LOCKSTEP_TOP_CYCLES),$(lockstep_passes))

# Copies of the lane's RTL with one wrong power measure each: one term of the read skip taken without its
# valid, so that an event skips its read behind a cycle without an event and counts from stale read data,
# the collar's gate opened a cycle early, so that a port B compare sees the data of the cycle before, and
# the bank compare of the one-ahead term inverted, which only adds reads: the lane bench counts each bank's
# reads against release 1.4's less the reads whose data its forwarding path replaced.
# Each run must stop at a difference; a failure to compile or to apply the patch fails the target.
lockstep-bad: $(addprefix lockstep-bad-,$(LOCKSTEP_BAD_CASES))

$(addprefix lockstep-bad-,$(LOCKSTEP_BAD_CASES)): lockstep-bad-%: lockstep-release
	rm -rf $(LOCKSTEP_BAD)-$*
	mkdir -p $(LOCKSTEP_BAD)-$*
	cp --parents $(LOCKSTEP_LANE_RTL) $(LOCKSTEP_BAD)-$*/
	patch -p1 --no-backup-if-mismatch -d $(LOCKSTEP_BAD)-$* < tests/cases/lockstep_bad_$*.patch
	$(call lockstep_run,tests/lockstep/tbims_lane_lockstep_tb.sv,tbims_lane_lockstep_tb,bad_$*,\
	  $(addprefix $(LOCKSTEP_BAD)-$*/,$(LOCKSTEP_LANE_RTL)),$(LOCKSTEP)/old/tbims_lane.f,$(LOCKSTEP_LANE_CYCLES),\
	  $(lockstep_differs))
