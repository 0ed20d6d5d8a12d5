# reset-skew runs of the register port and the TAP's status crossing, included by the top Makefile

PYTHON ?= python3
BUILD ?= build
CROSSINGS = $(BUILD)/crossings
CROSSINGS_BAD_COMMIT ?= 81e2eb2
CROSSINGS_SECONDS ?= 600
CROSSINGS_MODELS = register_reset core_reset tap_status
CROSSINGS_BENCH = tests/crossings/tbims_crossings_tb.sv
CROSSINGS_SIM_OPTIONS = --timescale 1ns/1ps $(call sim4_threads,1)

CROSSINGS_SIM_MODELS = tb/models/tbims_sram_fault_pkg.sv tb/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv \
	tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/models/sg13g2_slgcp_1.sv
CROSSINGS_RTL = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
	designs/tbims.json)

# lines that each model must print on the RTL before the mend
CROSSINGS_EXPECT_register_reset = 'tau_ratio_to_control: CONTROL reads 00000001' \
	'sat_count_to_lane_enable: LANE_ENABLE reads 00000005'
CROSSINGS_EXPECT_core_reset = 'read_data_low_half_first: TAU_RATIO acknowledged with' \
	'state_stays_wait: reg_ack stays high after reg_req fell' 'ack_stays_low: no reg_ack for the read' \
	'read_data_mixed: TAU_RATIO acknowledged with'
CROSSINGS_EXPECT_tap_status = 'fail_first_[0-9]_edges_ahead: MBIST_STATUS 01000000000000 mixes' \
	'done_first_[0-9]_edges_ahead: MBIST_STATUS 00000000100000 mixes'

# crossings_run: run name, file list, model, extra options, outcome
# The outcome is a shell test on $status (the simulator's exit), $verdict and $log.
define crossings_run
	@log=$(CROSSINGS)/$(1).log; start=$$(date +%s); \
	timeout $(CROSSINGS_SECONDS) $(SIM4) -f $(2) $(CROSSINGS_BENCH) --top tbims_crossings_tb $(CROSSINGS_SIM_OPTIONS) \
	  $(4) +model=$(3) > $$log 2>&1; status=$$?; \
	verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	[ $$status = 124 ] && verdict="stopped after $(CROSSINGS_SECONDS) s"; \
	echo "$(1): $${verdict:-no verdict}, exit $$status, $$(( $$(date +%s) - start )) s"; \
	grep -h '^PROBE\|^CASE\|^MODEL' $$log | sed 's/^/  /'; \
	grep -h -m12 '^ERROR\|rror:' $$log | grep -v 'crossing model .* failed' | sed 's/^/  /'; \
	$(5) || { echo "$(1): unexpected outcome, see $$log"; exit 1; }
endef

crossings_passes = [ $$status = 0 ] && [ "$$verdict" = "BENCH PASS" ]
crossings_fails = [ $$status != 0 ] && [[ "$$verdict" == "BENCH FAIL"* ]] && \
	for pattern in $(CROSSINGS_EXPECT_$(1)); do \
	  grep -q -- "$$pattern" $$log || { echo "$(1): no line matches '$$pattern'"; exit 1; }; \
	done

.PHONY: crossings crossings-bad crossings-old $(addprefix crossings-,$(CROSSINGS_MODELS)) \
	$(addprefix crossings-bad-,$(CROSSINGS_MODELS))

crossings: $(addprefix crossings-,$(CROSSINGS_MODELS))

$(CROSSINGS)/current.f: designs/tbims.json
	mkdir -p $(@D)
	printf '%s\n' $(CROSSINGS_SIM_MODELS) $(CROSSINGS_RTL) > $@

$(addprefix crossings-,$(CROSSINGS_MODELS)): crossings-%: $(CROSSINGS)/current.f
	$(call crossings_run,$*,$(CROSSINGS)/current.f,$*,,$(crossings_passes))

# The RTL before the mend, from the history with its modules renamed old_*. Each model must fail on
# it alone.
crossings-old:
	mkdir -p $(CROSSINGS)
	$(PYTHON) tests/lockstep/old_rtl.py $(CROSSINGS)/old --commit $(CROSSINGS_BAD_COMMIT)
	printf '%s\n' $(CROSSINGS_SIM_MODELS) > $(CROSSINGS)/old.f
	cat $(CROSSINGS)/old/tbims.f >> $(CROSSINGS)/old.f

crossings-bad: $(addprefix crossings-bad-,$(CROSSINGS_MODELS))

$(addprefix crossings-bad-,$(CROSSINGS_MODELS)): crossings-bad-%: crossings-old
	$(call crossings_run,bad_$*,$(CROSSINGS)/old.f,$*,+define+CROSSINGS_DESIGN=old_tbims,$(call crossings_fails,$*))
