# equivalence of the lane's last CI netlist (placed, scan stitched) with its RTL, included after flow/flow.mk

EQUIV_PROGRAM ?= eqcheck
BUILD ?= build
LANE_EQUIV = $(BUILD)/equiv/tbims_lane
LANE_EQUIV_DATABASE ?= $(LANE_RESULTS)/3_place.odb
LANE_EQUIV_CELL_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
LANE_EQUIV_SRAM_LIB = $(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib

.PHONY: equiv-lane equiv-lane-bad

# netlist of the database, and a copy without scan_out, which the RTL ties low
$(LANE_EQUIV)/in/tbims_lane_placed_noscan.v: $(LANE_EQUIV_DATABASE) flow/write_netlist.tcl
	mkdir -p $(@D)
	DATABASE=$< NETLIST=$(@D)/tbims_lane_placed.v REMOVE_PORTS='scan_out*' TRIMMED_NETLIST=$@ \
	  $(LAYOUT_RUN) flow/write_netlist.tcl > $(@D)/write_netlist.log 2>&1 || (cat $(@D)/write_netlist.log; false)

# reference: flat word-level RTL, the SRAM a box compared at its pins, scan_out left out
$(LANE_EQUIV)/in/tbims_lane_ref.v: $(LANE_FILES) tools/equiv.mk
	mkdir -p $(@D)
	$(SYNTH_PROGRAM) ref --top tbims_lane --lib $(LANE_EQUIV_CELL_LIB) --lib $(LANE_EQUIV_SRAM_LIB) \
	  --blackbox $(LANE_SRAM) --remove-port scan_out --findings $(@D)/tbims_lane_ref_findings.txt \
	  -o $@ $(LANE_FILES) > $(@D)/ref.log 2>&1 || (cat $(@D)/ref.log; false)

# job: $(1) candidate netlist in in/, $(2) report name
# The scan enable and test mode are held low, so scan paths are not proved. The lockup latches have no
# partner in the RTL, which the control rule refuses, so it is off and glitches on clocks and resets go
# unchecked. The synthesis stages are not given as hints because the proof took as long with them.
define lane_equiv_job
input_paths:
  - ['in/tbims_lane_ref.v', 'in/tbims_lane_ref.v.boxes']
  - ['in/$(1)', 'in/tbims_lane_ref.v.boxes']
verilog_design1_top: 'tbims_lane'
verilog_design2_top: 'tbims_lane'
liberty_files:
  - '$(LANE_EQUIV_CELL_LIB)'
  - '$(LANE_EQUIV_SRAM_LIB)'
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0, test_mode: 0}
control_rule: off
threads: $(THREADS)
budget_wall_s: 150
report_json: '$(2).json'
endef

# eqcheck refuses a path through a symbolic link (build/ may be one) and inputs in its own folder, so it
# runs in the resolved folder with the inputs one level below; only exit 0 is a proof
lane_equiv_run = cd "$$(realpath $(LANE_EQUIV))" && $(EQUIV_PROGRAM) --config $(1).yaml > $(1).log 2>&1; \
	status=$$?; grep -h Verdict $(1).log; echo "$(EQUIV_PROGRAM) exit $$status"

equiv-lane: export LANE_EQUIV_JOB = $(call lane_equiv_job,tbims_lane_placed_noscan.v,placed)
equiv-lane: $(LANE_EQUIV)/in/tbims_lane_ref.v $(LANE_EQUIV)/in/tbims_lane_placed_noscan.v
	printf '%s\n' "$$LANE_EQUIV_JOB" > $(LANE_EQUIV)/placed.yaml
	$(call lane_equiv_run,placed); test $$status -eq 0

# one gate's inputs swapped: the check has to find the difference (exit 1), not merely give no answer
equiv-lane-bad: export LANE_EQUIV_JOB = $(call lane_equiv_job,tbims_lane_broken.v,broken)
equiv-lane-bad: $(LANE_EQUIV)/in/tbims_lane_ref.v $(LANE_EQUIV)/in/tbims_lane_placed_noscan.v tests/break_netlist.py
	$(PYTHON) tests/break_netlist.py $(LANE_EQUIV)/in/tbims_lane_placed_noscan.v $(LANE_EQUIV)/in/tbims_lane_broken.v
	printf '%s\n' "$$LANE_EQUIV_JOB" > $(LANE_EQUIV)/broken.yaml
	$(call lane_equiv_run,broken); test $$status -eq 1
