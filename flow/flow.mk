# layout of the lane partition and the top; each stage keeps its database under build/

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
THREADS ?= 4
PYTHON ?= python3
export PDK_ROOT ?= /opt/pdk

design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	WORK_HOME=$(abspath build/$(1)) NUM_CORES=$(THREADS) DONT_USE_CELLS="sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2" \
	$(FLOW_TOOL_VARS)
results = build/$(1)/results/ihp-sg13g2/$(1)/base

# Liberty of one corner: cells, then the named macros
CELL_CORNER_slow = slow_1p08V_125C
CELL_CORNER_typ = typ_1p20V_25C
CELL_CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
	$(foreach macro,$(2),$(SRAM_DIR)/lib/$(macro)_$(SRAM_CORNER_$(1)).lib)

LANE_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist

# lane partition
LANE_FILES ?= $(call design_files,tbims_lane)
LANE_RESULTS = $(call results,tbims_lane)
LANE_CONSTRAINTS = $(wildcard constraints/tbims_lane/*)
LAYOUT_SCRIPTS = flow/settings.mk flow/floorplan.py flow/scan_swap.tcl flow/rows.tcl flow/tracks.tcl \
	flow/fastroute.tcl
LANE_FLOW_SCRIPTS = flow/tbims_lane/config.mk flow/pdn_lane.tcl flow/scan_stitch.tcl $(LAYOUT_SCRIPTS)

.PHONY: lane-synth lane-floorplan lane-place lane-abstract
lane-synth: build/tbims_lane/synth/tbims_lane.v
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb build/tbims_lane/tbims_lane_placed.def doc/images/tbims_lane_placed.png
lane-abstract: build/tbims_lane/abstract/tbims_lane.lef

build/tbims_lane/synth/tbims_lane.v: $(LANE_FILES) tools/synth.tcl $(LANE_CONSTRAINTS)
	$(call run_synthesis,tbims_lane,$(LANE_FILES),constraints/tbims_lane/flow.sdc,build/tbims_lane/synth,$(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib,$(SRAM_DIR)/lef/$(LANE_SRAM).lef,)

$(LANE_RESULTS)/2_floorplan.odb: build/tbims_lane/synth/tbims_lane.v $(LANE_FLOW_SCRIPTS)
	$(PYTHON) flow/floorplan.py lane --netlist $< --out build/tbims_lane/floorplan
	mkdir -p $(LANE_RESULTS)
	cp $< $(LANE_RESULTS)/1_2_yosys.v
	cp constraints/tbims_lane/flow.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(call orfs,tbims_lane) do-1_synth do-floorplan

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb
	$(call orfs,tbims_lane) do-place

build/tbims_lane/tbims_lane_placed.def: $(LANE_RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl

build/tbims_lane/abstract/tbims_lane.lef: $(LANE_RESULTS)/3_place.odb flow/abstract.tcl
	mkdir -p $(dir $@)
	$(foreach corner,slow typ fast,DATABASE=$< CORNER=$(corner) VIEWS=$(dir $@) DESIGN=tbims_lane \
	  PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(call corner_libs,$(corner),$(LANE_SRAM))" \
	  $(LAYOUT_RUN) flow/abstract.tcl > $(dir $@)$(corner).log 2>&1 &&) true

# clock tree and global route, for the congestion map
.PHONY: lane-groute
lane-groute: $(LANE_RESULTS)/5_1_grt.odb

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/3_place.odb flow/post_cts.tcl flow/global_route.tcl
	$(call orfs,tbims_lane) do-cts do-5_1_grt

# top level, with the four lanes as one hardened block
TOP_FILES ?= $(call design_files,tbims)
TOP_RESULTS = $(call results,tbims)
TOP_CONSTRAINTS = $(wildcard constraints/tbims/*)
TOP_FLOW_SCRIPTS = flow/tbims/config.mk flow/pdn_top.tcl $(LAYOUT_SCRIPTS)
LANE_VIEWS = build/tbims_lane/abstract

.PHONY: top-synth top-floorplan top-place
top-synth: build/tbims/synth/tbims.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb build/tbims/tbims_placed.def doc/images/tbims_placed.png

build/tbims/synth/tbims.v: $(TOP_FILES) tools/synth.tcl $(TOP_CONSTRAINTS) $(LANE_VIEWS)/tbims_lane.lef
	$(call run_synthesis,tbims,$(TOP_FILES),constraints/tbims/flow.sdc,build/tbims/synth,$(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(LANE_VIEWS)/tbims_lane_slow.lib,$(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_VIEWS)/tbims_lane.lef,tbims_lane)

$(TOP_RESULTS)/2_floorplan.odb: build/tbims/synth/tbims.v $(TOP_FLOW_SCRIPTS)
	$(PYTHON) flow/floorplan.py top --netlist $< --out build/tbims/floorplan --lane-lef $(LANE_VIEWS)/tbims_lane.lef
	mkdir -p $(TOP_RESULTS)
	cp $< $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/tbims/flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,tbims) do-1_synth do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(call orfs,tbims) do-place

.PHONY: top-groute
top-groute: $(TOP_RESULTS)/5_1_grt.odb
$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/3_place.odb flow/post_cts.tcl flow/global_route.tcl
	$(call orfs,tbims) do-cts do-5_1_grt

build/tbims/tbims_placed.def: $(TOP_RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(LAYOUT_RUN) flow/write_def.tcl

# pictures of the placed levels
doc/images/tbims_lane_placed.png: build/tbims_lane/tbims_lane_placed.def flow/save_image.tcl
doc/images/tbims_placed.png: build/tbims/tbims_placed.def flow/save_image.tcl
doc/images/tbims_lane_placed.png doc/images/tbims_placed.png:
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen DEF=$(firstword $^) IMAGE=$@ \
	  LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(SRAM_DIR)/lef/$(LANE_SRAM).lef $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(wildcard $(LANE_VIEWS)/tbims_lane.lef)" \
	  $(VIEWER_PROGRAM) -exit -no_splash flow/save_image.tcl

# placed timing in every sign-off mode at both corners, with placement parasitics
MODES = func mbist shift capture
.PHONY: lane-timing top-timing
lane-timing: build/tbims_lane/timing/summary.txt
top-timing: build/tbims/timing/summary.txt

build/tbims_lane/timing/summary.txt: $(LANE_RESULTS)/3_place.odb $(LANE_CONSTRAINTS) flow/report_timing.tcl
	mkdir -p $(dir $@)
	$(foreach mode,$(MODES),$(foreach corner,slow fast,DATABASE=$< SDC=constraints/tbims_lane/$(mode).sdc \
	  MODE=$(mode) CORNER=$(corner) PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(call corner_libs,$(corner),$(LANE_SRAM))" \
	  REPORT=$(dir $@)placed_$(mode)_$(corner).rpt $(LAYOUT_RUN) flow/report_timing.tcl > $(dir $@)$(mode)_$(corner).log 2>&1 &&)) \
	  grep -h '^timing' $(dir $@)*.log > $@

build/tbims/timing/summary.txt: $(TOP_RESULTS)/3_place.odb $(TOP_CONSTRAINTS) flow/report_timing.tcl
	mkdir -p $(dir $@)
	$(foreach mode,$(MODES),$(foreach corner,slow fast,DATABASE=$< SDC=constraints/tbims/$(mode).sdc \
	  MODE=$(mode) CORNER=$(corner) PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIBS="$(call corner_libs,$(corner),$(TOP_SRAM)) $(LANE_VIEWS)/tbims_lane_$(corner).lib" \
	  REPORT=$(dir $@)placed_$(mode)_$(corner).rpt $(LAYOUT_RUN) flow/report_timing.tcl > $(dir $@)$(mode)_$(corner).log 2>&1 &&)) \
	  grep -h '^timing' $(dir $@)*.log > $@

# floorplan and scan targets held against the placed layouts
# The bad case must fail: it has a bank turned the wrong way and a readout pin on the south edge.
.PHONY: check-floorplan
check-floorplan: build/tbims_lane/tbims_lane_placed.def
	$(PYTHON) flow/check_floorplan.py lane build/tbims_lane/tbims_lane_placed.def
	if [ -f build/tbims/tbims_placed.def ]; then $(PYTHON) flow/check_floorplan.py top build/tbims/tbims_placed.def; fi
	! $(PYTHON) flow/check_floorplan.py lane tests/cases/floorplan_bad_lane.def
