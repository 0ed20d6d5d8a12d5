# layout of the lane partition and the top; each stage keeps its database under $(BUILD)/LEVEL/results

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
THREADS ?= 4
PYTHON ?= python3
BUILD ?= build
export PDK_ROOT ?= /opt/pdk

FLOW_DONT_USE = sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2

# The layout is built for the 140 MHz speed grade. The constraints read the core period from CORE_PERIOD
# and take the specification's 8.695 ns without it; sign-off names the period in each configuration.
export CORE_PERIOD ?= 7.143

# Sign-off and the own checks that depend on the clock run at each clock of the layout: GRADE=115, the
# specification's, and GRADE=140, the speed grade. What the grade makes carries _140 in its name.
GRADE ?= 115
grade_period_115 = 8.695
grade_period_140 = 7.143
grade_name_115 =
grade_name_140 = _140
GRADE_PERIOD = $(grade_period_$(GRADE))
GRADE_NAME = $(grade_name_$(GRADE))
GRADES = 115 140

# Long steps may be held to a set of cores, for example PIN='taskset -c 8-11'.
PIN ?=

design_files = $(shell $(PYTHON) -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")
orfs = $(PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
	WORK_HOME=$(abspath $(BUILD)/$(1)) LAYOUT_BUILD=$(abspath $(BUILD)) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(FLOW_DONT_USE)" $(FLOW_TOOL_VARS)
results = $(BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
layout_run = $(PIN) $(LAYOUT_RUN)

# Liberty of one corner: cells, then the named macros
CELL_CORNER_slow = slow_1p08V_125C
CELL_CORNER_typ = typ_1p20V_25C
CELL_CORNER_fast = fast_1p32V_m40C
SRAM_CORNER_slow = slow_1p08V_125C
SRAM_CORNER_typ = typ_1p20V_25C
SRAM_CORNER_fast = fast_1p32V_m55C
corner_libs = $(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(1)).lib \
	$(foreach macro,$(2),$(SRAM_DIR)/lib/$(macro)_$(SRAM_CORNER_$(1)).lib)
CORNERS_ALL = slow typ fast
MODES = func mbist shift capture

# Parasitic corners of sign-off, which reads one extraction at every corner with the capacitance unit of
# the SPEF scaled: minimum RC at the fast corner, maximum at the slow one. The flow's routed timing, hold
# repair and views read their extraction the same way, with the kit's via resistances of the technology LEF.
CAP_SCALE_slow = 1.12
CAP_SCALE_typ = 1
CAP_SCALE_fast = 0.88
CUT_RESISTANCE := $(shell awk '$$1 == "LAYER" { layer = $$2; cut = 0 } $$1 == "TYPE" && $$2 == "CUT" { cut = 1 } \
	$$1 == "RESISTANCE" && cut { printf "%s %s ", layer, $$2; cut = 0 }' $(PLATFORM_DIR)/lef/sg13g2_tech.lef)
corner_parasitics = CAP_SCALE=$(CAP_SCALE_$(1)) CUT_RESISTANCE="$(CUT_RESISTANCE)"

LANE_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
TOP_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
LAYOUT_LEFS = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
	$(SRAM_DIR)/lef/$(LANE_SRAM).lef $(SRAM_DIR)/lef/$(TOP_SRAM).lef

LAYOUT_SCRIPTS = flow/settings.mk flow/floorplan.py flow/keep_observe.tcl flow/scan_swap.tcl flow/spares.tcl flow/spare_sites.py flow/rows.tcl flow/tracks.tcl \
	flow/fastroute.tcl flow/release_guides.tcl flow/clock_plan.tcl flow/clock_trunk.tcl flow/clock_taps.tcl \
	flow/post_global_place.tcl

# The register-port clock's tree is delayed to this much under the core clock's latency, since the two are
# timed against each other in the test modes. Hold in capture mode is repaired with placement estimates,
# which read a few tens of ps over the routed fast corner on the crossings, hence the wider margin.
TEST_CLOCK_LEAD = 0.2
TEST_HOLD_MARGIN = 0.15

# Hold is repaired once more on the routed database, one mode at one corner a session (the flow's
# constraints, which leave scan_en free, and the two test modes), wherever extraction puts it under the
# corner's margin. Hold binds at the fast corner, which takes the margin; at the slow corner only a
# negative slack is repaired.
ECO_HOLD_MARGIN_fast = 0.05
ECO_HOLD_MARGIN_slow = 0.0
ROUTING_LAYERS = $(shell sed -n 's/^export \(M[AI][XN]_ROUTING_LAYER\) = \(.*\)/\1=\2/p' flow/settings.mk)

# At the top the routed tree is balanced once more against the lanes' registers at the slow corner, whose
# mean latency behind the lane's clock pin is measured on the routed lane. A lane more than this early or
# late is trimmed.
CLOCK_BALANCE_TOLERANCE = 0.03
TAP_BALANCE_TOLERANCE = 0.06
lane_latency = lane_latency=$$(DATABASE=$(LANE_RESULTS)/6_final.odb CORNER=$(1) SDC=constraints/tbims_lane/func.sdc \
	  LIBS="$(call corner_libs,$(1),$(LANE_SRAM))" PLATFORM_DIR=$(PLATFORM_DIR) $(call corner_parasitics,$(1)) \
	  $(layout_run) flow/clock_latency.tcl | sed -n 's/^clock latency //p') && test -n "$$lane_latency"

# The balance as built is measured at the fast corner first, and the trim is made at the slow one.
clock_balance = $(call lane_latency,fast) && \
	DATABASE=$(1)/5_2_route.odb LANE_LATENCY=$$lane_latency CLOCK_BALANCE_MEASURE=fast \
	  SDC=constraints/tbims/func.sdc LIBS="$(call corner_libs,fast,$(2)) $(3)_fast.lib" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call corner_parasitics,fast) $(ROUTING_LAYERS) $(layout_run) flow/clock_balance.tcl > $(1)/5_2_clock_balance_fast.log 2>&1 && \
	$(call lane_latency,slow) && \
	DATABASE=$(1)/5_2_route.odb LANE_LATENCY=$$lane_latency CLOCK_BALANCE_TOLERANCE=$(CLOCK_BALANCE_TOLERANCE) \
	  TAP_BALANCE_TOLERANCE=$(TAP_BALANCE_TOLERANCE) \
	  SDC=constraints/tbims/func.sdc LIBS="$(call corner_libs,slow,$(2)) $(3)_slow.lib" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call corner_parasitics,slow) $(ROUTING_LAYERS) $(layout_run) flow/clock_balance.tcl > $(1)/5_2_clock_balance.log 2>&1 && \
	grep -h '^clock balance' $(1)/5_2_clock_balance_fast.log $(1)/5_2_clock_balance.log

# At the top the observation taps of the working-set SRAMs move to the macro pins after the last repair
# (the test-mode note, section Observation of the SRAM inputs).
OBSERVE_RETAP_tbims = 1

# The top is repaired once more on the routed database with the density fill extracted as grounded metal,
# as the fill timing check models it, since no other repair sees the fill. The fill comes from a first pass
# through the finish, fill cells and fill of the routed database as it stands. Every driver whose slew with
# the fill passes ECO_SLEW_LIMIT at the slow corner, a seventh of the layout's period, gets a buffer, and
# setup is repaired to ECO_SETUP_MARGIN. It runs ahead of the hold repair.
ECO_SETUP_FILL_tbims = 1
ECO_SETUP_MARGIN = 0.2
ECO_SLEW_LIMIT = 1.0
ECO_SLEW_BUFFER = sg13g2_buf_4
eco_setup_fill = $(call orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds && \
	rm -rf $(BUILD)/$(1)/eco_fill && mkdir -p $(BUILD)/$(1)/eco_fill && \
	$(PIN) $(PYTHON) flow/fill.py $(2)/6_final.gds $(1) $(BUILD)/$(1)/eco_fill/filled.gds --keep-out $(FILL_KEEP_OUT) \
	  $(FILL_ARGS_$(1)) --threads $(THREADS) --clock-def $(2)/6_final.def --clock-keep-out $(FILL_CLOCK_KEEP_OUT) \
	  --report $(BUILD)/$(1)/eco_fill/fill.txt && \
	$(PYTHON) flow/fill_timing.py boxes $(BUILD)/$(1)/eco_fill/filled.gds $(1) $(BUILD)/$(1)/eco_fill/fill_boxes.txt && \
	rm $(BUILD)/$(1)/eco_fill/filled.gds && \
	DATABASE=$(2)/5_2_route.odb SDC=constraints/$(1)/flow.sdc FILL_BOXES=$(BUILD)/$(1)/eco_fill/fill_boxes.txt \
	  ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_SLEW_LIMIT=$(ECO_SLEW_LIMIT) ECO_SLEW_BUFFER=$(ECO_SLEW_BUFFER) \
	  REPORT=$(BUILD)/$(1)/eco_fill/eco_setup \
	  LIBS="$(call corner_libs,slow,$(3)) $(if $(4),$(4)_slow.lib)" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(call corner_parasitics,slow) $(ROUTING_LAYERS) $(layout_run) flow/eco_setup_fill.tcl > $(2)/5_2_eco_setup_fill.log 2>&1 && \
	grep -h '^eco setup fill' $(2)/5_2_eco_setup_fill.log

# stage_rules: level, results folder, SRAM name, views of a hardened block inside
# Each stage starts from the database of the one before, so a change reruns only the stages after it.
define stage_rules
$(2)/4_cts.odb: $(2)/3_place.odb flow/post_cts.tcl flow/test_clocks.tcl flow/clock_leaves.tcl flow/clock_delays.tcl
	$$(if $(4),$$(call lane_latency,slow) && LANE_LATENCY=$$$$lane_latency) $$(call orfs,$(1)) do-cts
	DATABASE=$$@ SDC=constraints/$(1)/capture.sdc PLATFORM_DIR=$(PLATFORM_DIR) HOLD_SLACK_MARGIN=$(TEST_HOLD_MARGIN) \
	  TEST_CLOCK_LEAD=$(TEST_CLOCK_LEAD) \
	  LIBS_SLOW="$$(call corner_libs,slow,$(3)) $$(if $(4),$(4)_slow.lib)" \
	  LIBS_FAST="$$(call corner_libs,fast,$(3)) $$(if $(4),$(4)_fast.lib)" \
	  DONT_USE_CELLS="$(FLOW_DONT_USE)" $$(layout_run) flow/test_clocks.tcl > $(2)/4_2_test_clocks.log 2>&1

$(2)/5_1_grt.odb: $(2)/4_cts.odb flow/global_route.tcl flow/port_buffers.tcl flow/edge_diodes.tcl \
	  flow/antennas.tcl
	rm -f $(BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base/congestion*.rpt
	$$(call orfs,$(1)) do-5_1_grt

$(2)/5_route.odb: $(2)/5_1_grt.odb flow/eco_hold.tcl flow/corner_parasitics.tcl flow/decap_fill.tcl \
	  $$(if $$(OBSERVE_RETAP_$(1)),flow/observe_retap.tcl flow/antennas.tcl) \
	  $$(if $$(ECO_SETUP_FILL_$(1)),flow/eco_setup_fill.tcl flow/fill.py flow/fill_timing.py)
	$$(call orfs,$(1)) do-5_2_route
	$$(if $(4),$$(call clock_balance,$(2),$(3),$(4)))
	$$(if $$(ECO_SETUP_FILL_$(1)),$$(call eco_setup_fill,$(1),$(2),$(3),$(4)))
	$$(foreach corner,fast slow,$$(foreach mode,flow shift capture,DATABASE=$(2)/5_2_route.odb MODE=$$(mode) \
	  SDC=constraints/$(1)/$$(mode).sdc CORNER=$$(corner) LIBS="$$(call corner_libs,$$(corner),$(3)) $$(if $(4),$(4)_$$(corner).lib)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) $$(call corner_parasitics,$$(corner)) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN_$$(corner)) $(ROUTING_LAYERS) \
	  $$(layout_run) flow/eco_hold.tcl > $(2)/5_2_eco_$$(mode)_$$(corner).log 2>&1 &&)) true
	grep -h '^eco hold' $(2)/5_2_eco_*.log
	$$(if $$(OBSERVE_RETAP_$(1)),DATABASE=$(2)/5_2_route.odb LIBS="$$(call corner_libs,slow,$(3))" PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(ROUTING_LAYERS) $$(layout_run) flow/observe_retap.tcl > $(2)/5_2_observe_retap.log 2>&1 \
	  && grep -h '^observe retap' $(2)/5_2_observe_retap.log)
	$$(call orfs,$(1)) do-5_3_fillcell do-5_route do-5_route.sdc

$(2)/6_final.odb: $(2)/5_route.odb
	$$(call orfs,$(1)) do-finish

$(2)/6_final.gds: $(2)/6_final.odb
	$$(call orfs,$(1)) do-gds
endef

# Density fill is drawn in the GDS alone, in the level's top cell, once the GDS is streamed. Metal fill keeps
# FILL_KEEP_OUT um from every wire of its layer, TopMetal fill the kit's 3 um. The lane leaves TopMetal2
# free where the top's straps cross it, and the top fills neither the lanes nor the memories' obstructions.
# Metal fill keeps FILL_CLOCK_KEEP_OUT from the clock nets' wires on their own layer and the layers beside
# them: with 0.5 um the top's tree read 0.25 ns later with the fill grounded, and the port budgets follow it.
FILL_KEEP_OUT = 0.5
FILL_CLOCK_KEEP_OUT = 2.0
setting = $(shell sed -n 's/^export $(1) = //p' flow/settings.mk)
TM2_STRAPS = $(call setting,TM2_STRAP_SPACING),$(call setting,TM2_STRAP_PHASE),$(call setting,TM2_STRAP_WIDTH)
FILL_ARGS_tbims_lane = --macro RM_IHPSG13 --reserve $(TM2_STRAPS)
FILL_ARGS_tbims = --block tbims_lane --macro RM_IHPSG13

# cells whose circuit in the kit holds no device, left out of the physical netlist
CELL_CDL = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
EMPTY_CELLS := $(shell awk 'toupper($$1) == ".SUBCKT" { name = $$2; devices = 0; next } \
	toupper($$1) == ".ENDS" { if (!devices) print name; next } /^[MDRCQX]/ { devices = 1 }' $(CELL_CDL))

# final files of a level, under the names that sign-off and the hand-off read
define final_rules
$(BUILD)/$(1)/final/$(1).gds: $(2)/6_final.gds $(2)/6_final.odb flow/fill.py
	mkdir -p $$(@D)
	$(PIN) $(PYTHON) flow/fill.py $$< $(1) $$@ --keep-out $(FILL_KEEP_OUT) $$(FILL_ARGS_$(1)) --threads $(THREADS) \
	  --clock-def $(2)/6_final.def --clock-keep-out $(FILL_CLOCK_KEEP_OUT) --report $$(@D)/fill.txt

# parasitics at each corner, for flat timing and the hand-off
$(BUILD)/$(1)/final/$(1)_%.spef: $(2)/6_final.odb flow/write_spef.tcl flow/corner_parasitics.tcl
	mkdir -p $$(@D)
	DATABASE=$$< SPEF=$$@ PLATFORM_DIR=$(PLATFORM_DIR) $$(call corner_parasitics,$$*) \
	  $$(layout_run) flow/write_spef.tcl > $$(@:.spef=_spef.log) 2>&1 || (tail -20 $$(@:.spef=_spef.log); false)

# netlist for chip LVS, with every cell that has devices: ties, spares, decaps and antenna diodes
$(BUILD)/$(1)/final/$(1)_physical.v: $(2)/6_final.odb flow/write_physical_netlist.tcl
	mkdir -p $$(@D)
	DATABASE=$$< NETLIST=$$@ EMPTY_CELLS="$(EMPTY_CELLS)" $$(layout_run) flow/write_physical_netlist.tcl \
	  > $$(@:.v=.log) 2>&1 || (tail -20 $$(@:.v=.log); false)

# the clock network as routed, at the slow corner
$(BUILD)/$(1)/final/clock_tree.txt: $(2)/6_final.odb flow/clock_report.tcl flow/corner_parasitics.tcl
	mkdir -p $$(@D)
	DATABASE=$$< REPORT=$$@ SDC=constraints/$(1)/func.sdc LIBS="$$(call corner_libs,slow,$(3)) $$(if $(4),$(4)_slow.lib)" \
	  PLATFORM_DIR=$(PLATFORM_DIR) $$(call corner_parasitics,slow) $$(layout_run) flow/clock_report.tcl \
	  > $$(@:.txt=.log) 2>&1 || (tail -20 $$(@:.txt=.log); false)

$(BUILD)/$(1)/final/$(1).def: $(2)/6_final.odb
	mkdir -p $$(@D)
	cp $(2)/6_final.def $$@
	cp $(2)/6_final.v $$(@D)/$(1).v
	cp $(2)/6_final.spef $$(@D)/$(1).spef
	cp $(2)/6_final.sdc $$(@D)/$(1)_flow.sdc
endef

# lane partition
LANE_FILES ?= $(call design_files,tbims_lane)
LANE_RESULTS = $(call results,tbims_lane)
LANE_CONSTRAINTS = $(wildcard constraints/tbims_lane/*)
LANE_FLOW_SCRIPTS = flow/tbims_lane/config.mk flow/pdn_lane.tcl flow/post_pdn_lane.tcl flow/scan_stitch.tcl $(LAYOUT_SCRIPTS)
LANE_FINAL = $(BUILD)/tbims_lane/final
LANE_ROUTED_VIEWS = $(BUILD)/tbims_lane/views
# the top is synthesized and timed against these; the placed views of lane-abstract serve for a quick run
LANE_VIEWS ?= $(LANE_ROUTED_VIEWS)

.PHONY: lane-synth lane-floorplan lane-place lane-abstract lane-cts lane-groute lane-route lane-final lane-views
lane-synth: $(BUILD)/tbims_lane/synth/tbims_lane.v
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb $(BUILD)/tbims_lane/tbims_lane_placed.def doc/images/tbims_lane_placed.png
lane-abstract: $(BUILD)/tbims_lane/abstract/tbims_lane.lef
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-groute: $(LANE_RESULTS)/5_1_grt.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_FINAL)/tbims_lane.gds $(LANE_FINAL)/tbims_lane.def $(LANE_FINAL)/timing.txt \
	$(LANE_FINAL)/tbims_lane_physical.v $(LANE_FINAL)/clock_tree.txt \
	$(foreach corner,$(CORNERS_ALL),$(LANE_FINAL)/tbims_lane_$(corner).spef)
lane-views: $(LANE_ROUTED_VIEWS)/tbims_lane.lef

# The lane is synthesized for a shorter core period than its layout. At 7.143 ns the corrector's first
# multiply came out of synthesis 1.07 ns short, and even after repair the grounded fill took it below zero.
LANE_SYNTH_PERIOD = 6.5

$(BUILD)/tbims_lane/synth/tbims_lane.v: export CORE_PERIOD = $(LANE_SYNTH_PERIOD)
$(BUILD)/tbims_lane/synth/tbims_lane.v: $(LANE_FILES) tools/synth.tcl $(LANE_CONSTRAINTS)
	$(call run_synthesis,tbims_lane,$(LANE_FILES),constraints/tbims_lane/flow.sdc,$(BUILD)/tbims_lane/synth,$(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib,$(SRAM_DIR)/lef/$(LANE_SRAM).lef,)

$(LANE_RESULTS)/2_floorplan.odb: $(BUILD)/tbims_lane/synth/tbims_lane.v $(LANE_FLOW_SCRIPTS)
	$(PYTHON) flow/floorplan.py lane --netlist $< --out $(BUILD)/tbims_lane/floorplan
	mkdir -p $(LANE_RESULTS)
	cp $< $(LANE_RESULTS)/1_2_yosys.v
	cp constraints/tbims_lane/flow.sdc $(LANE_RESULTS)/1_2_yosys.sdc
	$(call orfs,tbims_lane) do-1_synth do-floorplan

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb
	$(call orfs,tbims_lane) do-place

$(eval $(call stage_rules,tbims_lane,$(LANE_RESULTS),$(LANE_SRAM)))
$(eval $(call final_rules,tbims_lane,$(LANE_RESULTS),$(LANE_SRAM)))

$(BUILD)/tbims_lane/tbims_lane_placed.def: $(LANE_RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(layout_run) flow/write_def.tcl

# placed views, for a first run of the top before the lane is routed
$(BUILD)/tbims_lane/abstract/tbims_lane.lef: $(LANE_RESULTS)/3_place.odb flow/abstract.tcl
	mkdir -p $(dir $@)
	$(foreach corner,$(CORNERS_ALL),DATABASE=$< CORNER=$(corner) VIEWS=$(dir $@) DESIGN=tbims_lane \
	  PLATFORM_DIR=$(PLATFORM_DIR) LIBS="$(call corner_libs,$(corner),$(LANE_SRAM))" \
	  $(layout_run) flow/abstract.tcl > $(dir $@)$(corner).log 2>&1 &&) true

# views of the routed lane, one corner a session, so each Liberty file has its own corner's clock latency
# and clock-to-output times
$(LANE_ROUTED_VIEWS)/tbims_lane.lef: $(LANE_RESULTS)/6_final.odb flow/abstract.tcl flow/corner_parasitics.tcl
	mkdir -p $(dir $@)
	$(foreach corner,$(CORNERS_ALL),DATABASE=$< CORNER=$(corner) VIEWS=$(dir $@) DESIGN=tbims_lane ROUTED=1 \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(call corner_parasitics,$(corner)) LIBS="$(call corner_libs,$(corner),$(LANE_SRAM))" \
	  $(layout_run) flow/abstract.tcl > $(dir $@)$(corner).log 2>&1 &&) true

# top level, with the four lanes as one hardened block
TOP_FILES ?= $(call design_files,tbims)
TOP_RESULTS = $(call results,tbims)
TOP_CONSTRAINTS = $(wildcard constraints/tbims/*)
TOP_FLOW_SCRIPTS = flow/tbims/config.mk flow/pdn_top.tcl flow/post_pdn_top.tcl flow/supply_taps.tcl flow/scan_stitch.tcl $(LAYOUT_SCRIPTS)
TOP_FINAL = $(BUILD)/tbims/final
TOP_VIEWS = $(BUILD)/tbims/views

.PHONY: top-synth top-floorplan top-place top-cts top-groute top-route top-final top-views
top-synth: $(BUILD)/tbims/synth/tbims.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb $(BUILD)/tbims/tbims_placed.def doc/images/tbims_placed.png
top-cts: $(TOP_RESULTS)/4_cts.odb
top-groute: $(TOP_RESULTS)/5_1_grt.odb $(BUILD)/tbims/congestion.rpt
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_FINAL)/tbims.gds $(TOP_FINAL)/tbims.def $(TOP_FINAL)/timing.txt $(TOP_FINAL)/tbims_physical.v \
	$(TOP_FINAL)/clock_tree.txt \
	$(foreach corner,$(CORNERS_ALL),$(TOP_FINAL)/tbims_$(corner).spef)
top-views: $(TOP_VIEWS)/tbims.lef

$(BUILD)/tbims/synth/tbims.v: $(TOP_FILES) tools/synth.tcl $(TOP_CONSTRAINTS) $(LANE_VIEWS)/tbims_lane.lef
	$(call run_synthesis,tbims,$(TOP_FILES),constraints/tbims/flow.sdc,$(BUILD)/tbims/synth,$(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(LANE_VIEWS)/tbims_lane_slow.lib,$(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_VIEWS)/tbims_lane.lef,tbims_lane)

$(TOP_RESULTS)/2_floorplan.odb: $(BUILD)/tbims/synth/tbims.v $(TOP_FLOW_SCRIPTS)
	$(PYTHON) flow/floorplan.py top --netlist $< --out $(BUILD)/tbims/floorplan --lane-lef $(LANE_VIEWS)/tbims_lane.lef
	mkdir -p $(TOP_RESULTS)
	cp $< $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/tbims/flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call orfs,tbims) do-1_synth do-floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(call orfs,tbims) do-place

$(eval $(call stage_rules,tbims,$(TOP_RESULTS),$(TOP_SRAM),$(LANE_VIEWS)/tbims_lane))
$(eval $(call final_rules,tbims,$(TOP_RESULTS),$(TOP_SRAM),$(LANE_VIEWS)/tbims_lane))

# the top's layout takes in the routed lane's, and its routed tree is balanced against the routed lane's
$(TOP_RESULTS)/6_final.gds: $(LANE_FINAL)/tbims_lane.gds
$(TOP_RESULTS)/4_cts.odb: $(LANE_RESULTS)/6_final.odb flow/clock_latency.tcl
$(TOP_RESULTS)/5_route.odb: $(LANE_RESULTS)/6_final.odb flow/clock_balance.tcl flow/clock_latency.tcl flow/mean_latency.tcl
# the first pass of the routed repair streams the top's GDS with the lane's in it
$(TOP_RESULTS)/5_route.odb: $(if $(ECO_SETUP_FILL_tbims),$(LANE_FINAL)/tbims_lane.gds)

$(BUILD)/tbims/tbims_placed.def: $(TOP_RESULTS)/3_place.odb
	DATABASE=$< DEF=$@ $(layout_run) flow/write_def.tcl

# the congestion map of the top's first global route, as a report and a picture; the router writes no
# report when nothing is over
$(BUILD)/tbims/congestion.rpt: $(TOP_RESULTS)/5_1_grt.odb
	cat $(BUILD)/tbims/reports/ihp-sg13g2/tbims/base/congestion.rpt > $@ 2>/dev/null || : > $@

$(TOP_VIEWS)/tbims.lef: $(TOP_RESULTS)/6_final.odb flow/abstract.tcl flow/corner_parasitics.tcl
	mkdir -p $(dir $@)
	$(foreach corner,$(CORNERS_ALL),DATABASE=$< CORNER=$(corner) VIEWS=$(dir $@) DESIGN=tbims ROUTED=1 \
	  PLATFORM_DIR=$(PLATFORM_DIR) $(call corner_parasitics,$(corner)) \
	  LIBS="$(call corner_libs,$(corner),$(TOP_SRAM)) $(LANE_VIEWS)/tbims_lane_$(corner).lib" \
	  $(layout_run) flow/abstract.tcl > $(dir $@)$(corner).log 2>&1 &&) true

# pictures of the placed and routed levels
doc/images/tbims_lane_placed.png: $(BUILD)/tbims_lane/tbims_lane_placed.def flow/save_image.tcl
doc/images/tbims_placed.png: $(BUILD)/tbims/tbims_placed.def flow/save_image.tcl
doc/images/tbims_lane_routed.png: $(LANE_FINAL)/tbims_lane.def flow/save_image.tcl
doc/images/tbims_routed.png: $(TOP_FINAL)/tbims.def flow/save_image.tcl
doc/images/tbims_lane_placed.png doc/images/tbims_placed.png doc/images/tbims_lane_routed.png doc/images/tbims_routed.png:
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen DEF=$(firstword $^) IMAGE=$@ \
	  LEFS="$(LAYOUT_LEFS) $(wildcard $(LANE_VIEWS)/tbims_lane.lef)" \
	  $(PIN) $(VIEWER_PROGRAM) -exit -no_splash flow/save_image.tcl

# the clock nets alone, with the trunk's wide wires picked out
doc/images/tbims_clock.png: $(TOP_FINAL)/tbims.def flow/save_clock_image.tcl
doc/images/tbims_lane_clock.png: $(LANE_FINAL)/tbims_lane.def flow/save_clock_image.tcl
doc/images/tbims_clock.png doc/images/tbims_lane_clock.png:
	mkdir -p $(dir $@)
	QT_QPA_PLATFORM=offscreen DEF=$(firstword $^) IMAGE=$@ LEFS="$(LAYOUT_LEFS) $(LANE_VIEWS)/tbims_lane.lef" \
	  $(PIN) $(VIEWER_PROGRAM) -exit -no_splash flow/save_clock_image.tcl

doc/images/tbims_congestion.png: $(BUILD)/tbims/congestion.rpt flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py $(TOP_RESULTS)/route.guide $(BUILD)/tbims/congestion.rpt \
	  $(BUILD)/tbims/floorplan/floorplan.json flow/global_route.tcl $@

.PHONY: pictures
pictures: doc/images/tbims_lane_routed.png doc/images/tbims_routed.png doc/images/tbims_congestion.png \
	doc/images/tbims_clock.png doc/images/tbims_lane_clock.png

# timing of a level in every sign-off mode at both corners: placed with estimated wires, final extracted
.PHONY: lane-timing top-timing
lane-timing: $(BUILD)/tbims_lane/timing/summary.txt
top-timing: $(BUILD)/tbims/timing/summary.txt

# timing_rules: level, database, report folder, macro names, hardened block views, set when routed
define timing_rules
$(3)/summary.txt: $(2) $(wildcard constraints/$(1)/*) flow/report_timing.tcl
	mkdir -p $$(@D)
	$$(foreach mode,$$(MODES),$$(foreach corner,slow fast,DATABASE=$(2) SDC=constraints/$(1)/$$(mode).sdc \
	  MODE=$$(mode) CORNER=$$(corner) PLATFORM_DIR=$(PLATFORM_DIR) $$(call corner_parasitics,$$(corner)) \
	  ROUTED=$(6) CLOCK_TREE_BUILT=$(6) \
	  LIBS="$$(call corner_libs,$$(corner),$(4)) $$(if $(5),$(5)_$$(corner).lib)" \
	  REPORT=$$(@D)/$$(mode)_$$(corner).rpt $$(layout_run) flow/report_timing.tcl > $$(@D)/$$(mode)_$$(corner).log 2>&1 &&)) \
	  grep -h '^timing' $$(@D)/*.log > $$@
endef

$(eval $(call timing_rules,tbims_lane,$(LANE_RESULTS)/3_place.odb,$(BUILD)/tbims_lane/timing,$(LANE_SRAM),,))
$(eval $(call timing_rules,tbims,$(TOP_RESULTS)/3_place.odb,$(BUILD)/tbims/timing,$(TOP_SRAM),$(LANE_VIEWS)/tbims_lane,))
$(eval $(call timing_rules,tbims_lane,$(LANE_RESULTS)/6_final.odb,$(LANE_FINAL)/timing,$(LANE_SRAM),,1))
$(eval $(call timing_rules,tbims,$(TOP_RESULTS)/6_final.odb,$(TOP_FINAL)/timing,$(TOP_SRAM),$(LANE_VIEWS)/tbims_lane,1))

# worst setup path of each endpoint in func at the slow corner, grouped by path class; placed with estimated
# wires unless PATHS_STAGE=final. The database is read as it stands, without remaking it.
PATHS_STAGE ?= placed
paths_database_placed = $(call results,$(1))/3_place.odb
paths_database_final = $(call results,$(1))/6_final.odb
paths_routed_final = 1
.PHONY: lane-paths top-paths
lane-paths: $(BUILD)/tbims_lane/paths/$(PATHS_STAGE)_classes.txt
top-paths: $(BUILD)/tbims/paths/$(PATHS_STAGE)_classes.txt

# path_rules: level, macro names, hardened block views
define path_rules
$(BUILD)/$(1)/paths/$(PATHS_STAGE)_classes.txt: flow/worst_paths.tcl flow/path_classes.py
	mkdir -p $$(@D)
	DATABASE=$(call paths_database_$(PATHS_STAGE),$(1)) SDC=constraints/$(1)/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) $$(call corner_parasitics,slow) \
	  ROUTED=$(paths_routed_$(PATHS_STAGE)) CLOCK_TREE_BUILT=$(paths_routed_$(PATHS_STAGE)) \
	  LIBS="$$(call corner_libs,slow,$(2)) $$(if $(3),$(3)_slow.lib)" REPORT=$$(@D)/$(PATHS_STAGE)_func_slow.tsv \
	  $$(layout_run) flow/worst_paths.tcl > $$(@D)/$(PATHS_STAGE)_func_slow.log 2>&1 \
	  || { tail -5 $$(@D)/$(PATHS_STAGE)_func_slow.log; false; }
	$(PYTHON) flow/path_classes.py $$(@D)/$(PATHS_STAGE)_func_slow.tsv --level $(1) > $$@
	cat $$@
endef

$(eval $(call path_rules,tbims_lane,$(LANE_SRAM),))
$(eval $(call path_rules,tbims,$(TOP_SRAM),$(LANE_VIEWS)/tbims_lane))

$(LANE_FINAL)/timing.txt: $(LANE_FINAL)/timing/summary.txt
	cp $< $@
$(TOP_FINAL)/timing.txt: $(TOP_FINAL)/timing/summary.txt
	cp $< $@

# Sign-off extracts from the database, which holds no density fill. Each mode and corner is therefore
# timed twice on the final database, as it is and with the metal fill of the final GDS added as one
# grounded net. The inputs can be taken from another build.
LANE_FINAL_DATABASE ?= $(LANE_RESULTS)/6_final.odb
LANE_FILLED_GDS ?= $(LANE_FINAL)/tbims_lane.gds
TOP_FINAL_DATABASE ?= $(TOP_RESULTS)/6_final.odb
TOP_FILLED_GDS ?= $(TOP_FINAL)/tbims.gds

# fill_timing_rules: level, database, filled GDS, report folder, macro names, hardened block views
define fill_timing_rules
$(4)/summary.txt: $(2) $(3) $(if $(6),$(6).lef) $(wildcard constraints/$(1)/*) flow/fill_timing.tcl \
	  flow/fill_timing.py flow/corner_parasitics.tcl
	rm -rf $$(@D)
	mkdir -p $$(@D)
	$(PIN) $(PYTHON) flow/fill_timing.py boxes $(3) $(1) $$(@D)/fill_boxes.txt
	$$(foreach mode,$$(MODES),$$(foreach corner,slow fast,$$(foreach state,bare filled,DATABASE=$(2) \
	  SDC=constraints/$(1)/$$(mode).sdc CORE_PERIOD=$(GRADE_PERIOD) MODE=$$(mode) CORNER=$$(corner) FILL_STATE=$$(state) \
	  FILL_BOXES=$$(@D)/fill_boxes.txt PLATFORM_DIR=$(PLATFORM_DIR) $$(call corner_parasitics,$$(corner)) \
	  LIBS="$$(call corner_libs,$$(corner),$(5)) $$(if $(6),$(6)_$$(corner).lib)" REPORT=$$(@D)/$$(mode)_$$(corner)_$$(state) \
	  $$(layout_run) flow/fill_timing.tcl > $$(@D)/$$(mode)_$$(corner)_$$(state).log 2>&1 \
	  || { tail -5 $$(@D)/$$(mode)_$$(corner)_$$(state).log; false; } &&))) true
	$(PYTHON) flow/fill_timing.py compare $$(@D) --level $(1) --modes "$(MODES)" --summary $$@.part \
	  --endpoints $$(@D)/endpoints.txt
	mv $$@.part $$@
endef

$(eval $(call fill_timing_rules,tbims_lane,$(LANE_FINAL_DATABASE),$(LANE_FILLED_GDS),$(LANE_FINAL)/fill_timing$(GRADE_NAME),$(LANE_SRAM),))
$(eval $(call fill_timing_rules,tbims,$(TOP_FINAL_DATABASE),$(TOP_FILLED_GDS),$(TOP_FINAL)/fill_timing$(GRADE_NAME),$(TOP_SRAM),$(LANE_VIEWS)/tbims_lane))

.PHONY: fill-timing fill-timing-bad check-fill-timing
fill-timing: $(LANE_FINAL)/fill_timing$(GRADE_NAME)/summary.txt $(TOP_FINAL)/fill_timing$(GRADE_NAME)/summary.txt
	cat $^

# as an own check: every mode and corner of both levels keeps positive setup and hold with the fill
check-fill-timing: fill-timing-bad fill-timing
	for summary in $(LANE_FINAL)/fill_timing$(GRADE_NAME)/summary.txt $(TOP_FINAL)/fill_timing$(GRADE_NAME)/summary.txt; do \
	  awk '$$2 == "slow" || $$2 == "fast" { rows++; if ($$4 < 0 || $$8 < 0) { print "fill timing: " $$0; bad = 1 } } \
	    END { exit (bad || rows != 8) }' $$summary || exit 1; \
	done

# The bad cases must fail: the routed GDS before fill, and a fill list with a layer that the database lacks.
FILL_TIMING_BAD = $(BUILD)/tbims_lane/fill_timing_bad
fill-timing-bad: $(LANE_FINAL_DATABASE) $(LANE_FILLED_GDS)
	rm -rf $(FILL_TIMING_BAD)
	mkdir -p $(FILL_TIMING_BAD)
	! $(PYTHON) flow/fill_timing.py boxes $(dir $(LANE_FINAL_DATABASE))6_final.gds tbims_lane \
	  $(FILL_TIMING_BAD)/unfilled.txt > $(FILL_TIMING_BAD)/unfilled.log 2>&1
	grep 'no fill on' $(FILL_TIMING_BAD)/unfilled.log
	$(PYTHON) flow/fill_timing.py boxes $(LANE_FILLED_GDS) tbims_lane $(FILL_TIMING_BAD)/filled.txt
	sed 's/^Metal3 /Metal9 /' $(FILL_TIMING_BAD)/filled.txt > $(FILL_TIMING_BAD)/unknown_layer.txt
	! DATABASE=$(LANE_FINAL_DATABASE) SDC=constraints/tbims_lane/func.sdc CORE_PERIOD=$(GRADE_PERIOD) MODE=func CORNER=slow FILL_STATE=filled \
	  FILL_BOXES=$(FILL_TIMING_BAD)/unknown_layer.txt PLATFORM_DIR=$(PLATFORM_DIR) $(call corner_parasitics,slow) \
	  LIBS="$(call corner_libs,slow,$(LANE_SRAM))" REPORT=$(FILL_TIMING_BAD)/unknown_layer \
	  $(layout_run) flow/fill_timing.tcl > $(FILL_TIMING_BAD)/unknown_layer.log 2>&1
	grep 'no routing layer Metal9' $(FILL_TIMING_BAD)/unknown_layer.log


# hand-off: layout, abstract, timing views, netlists, parasitics, constraints and scan chains of both levels
# handoff-files reads only the final files, so it runs alone without make remaking the layout.
HANDOFF = $(BUILD)/handoff
HANDOFF_LEVELS = tbims tbims_lane
HANDOFF_FILES = tbims.def tbims.stil tbims_atpg.txt $(foreach level,$(HANDOFF_LEVELS),$(level).gds $(level).lef $(level).v $(level)_physical.v \
	$(level).scandef \
	$(foreach corner,$(CORNERS_ALL),$(level)_$(corner).lib $(level)_$(corner).spef) \
	$(foreach mode,$(MODES),sdc/$(level)_$(mode).sdc) $(foreach mode,$(GRADE_MODES),sdc/$(level)_$(mode)_140.sdc))
# the modes whose core clock the speed grade changes
GRADE_MODES = func mbist
.PHONY: handoff handoff-files check-handoff check-handoff-bad
# The scan definitions are made by a make of their own, since the databases that they are traced from are
# chosen when the makefile is read, before a clean checkout has any.
handoff: lane-final lane-views top-final top-views
	$(MAKE) --no-print-directory scan-def
	$(MAKE) --no-print-directory atpg-views
	$(MAKE) --no-print-directory handoff-files

# handoff_sdc: level, mode, macro names, hardened block views, grade
handoff_sdc = DATABASE=$(call results,$(1))/6_final.odb SDC=constraints/$(1)/$(2).sdc CORE_PERIOD=$(grade_period_$(5)) \
	LIBS_SLOW="$(call corner_libs,slow,$(3)) $(if $(4),$(4)_slow.lib)" \
	LIBS_FAST="$(call corner_libs,fast,$(3)) $(if $(4),$(4)_fast.lib)" \
	SPEF_SLOW=$(BUILD)/$(1)/final/$(1)_slow.spef SPEF_FAST=$(BUILD)/$(1)/final/$(1)_fast.spef \
	OUT=$(HANDOFF)/sdc/$(1)_$(2)$(grade_name_$(5)).sdc $(layout_run) flow/write_sdc.tcl \
	> $(HANDOFF)/sdc/$(1)_$(2)$(grade_name_$(5)).log 2>&1 || { tail -5 $(HANDOFF)/sdc/$(1)_$(2)$(grade_name_$(5)).log; false; }

# manifest: file, level, kind, corner or mode, description
handoff_row = printf '%s\t%s\t%s\t%s\t%s\n' '$(1)' '$(2)' '$(3)' '$(4)' '$(5)' >> $(HANDOFF)/MANIFEST.tsv;
corner_text_slow = slow corner (cells $(CELL_CORNER_slow), SRAMs $(SRAM_CORNER_slow))
corner_text_typ = typical corner (cells $(CELL_CORNER_typ), SRAMs $(SRAM_CORNER_typ))
corner_text_fast = fast corner (cells $(CELL_CORNER_fast), SRAMs $(SRAM_CORNER_fast))
level_rows = \
	$(call handoff_row,$(1).gds,$(1),layout,-,GDS with density fill) \
	$(call handoff_row,$(1).lef,$(1),abstract,-,outline and pins with every used layer obstructed) \
	$(call handoff_row,$(1).v,$(1),netlist,-,final netlist without physical cells) \
	$(call handoff_row,$(1)_physical.v,$(1),physical netlist,-,final netlist with supply pins and every cell \
	  that has devices (ties, spares, decaps, antenna diodes), for chip LVS) \
	$(call handoff_row,$(1).scandef,$(1),scan chains,-,scan chain definition) \
	$(foreach corner,$(CORNERS_ALL),$(call handoff_row,$(1)_$(corner).lib,$(1),timing view,$(corner),Liberty \
	  with the clock tree latency at the $(corner_text_$(corner))) \
	  $(call handoff_row,$(1)_$(corner).spef,$(1),parasitics,$(corner),extracted RC with capacitance times \
	  $(CAP_SCALE_$(corner)) and no fill)) \
	$(foreach mode,$(MODES),$(call handoff_row,sdc/$(1)_$(mode).sdc,$(1),constraints,$(mode),plain SDC of \
	  $(mode) with the port budgets resolved)) \
	$(foreach mode,$(GRADE_MODES),$(call handoff_row,sdc/$(1)_$(mode)_140.sdc,$(1),constraints,$(mode),plain SDC of \
	  $(mode) at the 140 MHz speed grade with the port budgets resolved))

handoff-files:
	@test -s $(HANDOFF)/tbims.scandef || { echo "handoff: no $(HANDOFF)/tbims.scandef, run make scan-def"; false; }
	mkdir -p $(HANDOFF)/sdc
	rm -f $(HANDOFF)/sdc/* $(HANDOFF)/MANIFEST.tsv $(HANDOFF)/SHA256SUMS
	cp $(TOP_FINAL)/tbims.gds $(TOP_FINAL)/tbims.v $(TOP_FINAL)/tbims_physical.v $(TOP_FINAL)/tbims.def $(TOP_VIEWS)/tbims.lef \
	  $(foreach corner,$(CORNERS_ALL),$(TOP_FINAL)/tbims_$(corner).spef $(TOP_VIEWS)/tbims_$(corner).lib) $(HANDOFF)/
	cp $(ATPG)/tbims.stil $(HANDOFF)/tbims.stil
	cp $(ATPG)/coverage.txt $(HANDOFF)/tbims_atpg.txt
	cp $(LANE_FINAL)/tbims_lane.gds $(LANE_FINAL)/tbims_lane.v $(LANE_FINAL)/tbims_lane_physical.v $(LANE_VIEWS)/tbims_lane.lef \
	  $(SCAN)/tbims_lane.scandef \
	  $(foreach corner,$(CORNERS_ALL),$(LANE_FINAL)/tbims_lane_$(corner).spef $(LANE_VIEWS)/tbims_lane_$(corner).lib) \
	  $(HANDOFF)/
	$(foreach mode,$(MODES),$(call handoff_sdc,tbims,$(mode),$(TOP_SRAM),$(LANE_VIEWS)/tbims_lane,115) && \
	  $(call handoff_sdc,tbims_lane,$(mode),$(LANE_SRAM),,115) &&) true
	$(foreach mode,$(GRADE_MODES),$(call handoff_sdc,tbims,$(mode),$(TOP_SRAM),$(LANE_VIEWS)/tbims_lane,140) && \
	  $(call handoff_sdc,tbims_lane,$(mode),$(LANE_SRAM),,140) &&) true
	rm -f $(HANDOFF)/sdc/*.log
	@printf 'file\tlevel\tkind\tcorner_or_mode\tdescription\n' > $(HANDOFF)/MANIFEST.tsv
	@$(call handoff_row,tbims.def,tbims,layout,-,DEF of the final layout)
	@$(call handoff_row,tbims.stil,tbims,test patterns,capture,STIL of the stuck-at patterns through the 16 chains)
	@$(call handoff_row,tbims_atpg.txt,tbims,test coverage,capture,stuck-at coverage of the patterns by level and class)
	@$(foreach level,$(HANDOFF_LEVELS),$(call level_rows,$(level)))
	cd $(HANDOFF) && sha256sum $(HANDOFF_FILES) MANIFEST.tsv > SHA256SUMS
	@echo "handoff: $(words $(HANDOFF_FILES)) files in $(HANDOFF)"

# The hand-off is checked as it is handed over: the checksums, SDC that sources nothing, each level, mode
# and corner timed from the hand-off files alone against sign-off, and the top's port arcs against the
# budgets. HANDOFF_COLLECT= checks a collection as it stands.
HANDOFF_COLLECT ?= handoff-files
HANDOFF_CHECK = $(BUILD)/handoff_check$(GRADE_NAME)
# the hand-off SDC of a mode at the grade checked
handoff_sdc_file = $(HANDOFF)/sdc/$(1)_$(2)$(if $(filter $(2),$(GRADE_MODES)),$(GRADE_NAME)).sdc
HANDOFF_CORNERS = slow fast
SDC_OUTSIDE = ^[[:space:]]*source[[:space:]]|/opt/|$(CURDIR)/|$(abspath $(BUILD))/|constraints/
handoff_libs_tbims = $(call corner_libs,$(1),$(TOP_SRAM)) $(HANDOFF)/tbims_lane_$(1).lib
handoff_libs_tbims_lane = $(call corner_libs,$(1),$(LANE_SRAM))
handoff_macros_tbims = $(TOP_SRAM)
handoff_macros_tbims_lane = $(LANE_SRAM)
handoff_blocks_tbims = tbims_lane

# handoff_session: level, mode, corner
handoff_session = NETLIST=$(HANDOFF)/$(1).v DESIGN=$(1) SDC=$(call handoff_sdc_file,$(1),$(2)) \
	SPEF=$(HANDOFF)/$(1)_$(3).spef LIBS="$(call handoff_libs_$(1),$(3))" MODE=$(2) CORNER=$(3) \
	MACROS="$(handoff_macros_$(1))" BLOCKS="$(handoff_blocks_$(1))" \
	PORT_SLACKS=$(if $(filter tbims_func,$(1)_$(2)),1,0) REPORT=$(HANDOFF_CHECK)/$(1)_$(2)_$(3).tsv \
	$(layout_run) flow/handoff_timing.tcl > $(HANDOFF_CHECK)/$(1)_$(2)_$(3).log 2>&1 \
	|| { tail -5 $(HANDOFF_CHECK)/$(1)_$(2)_$(3).log; false; }

check-handoff: $(HANDOFF_COLLECT)
	rm -rf $(HANDOFF_CHECK)
	mkdir -p $(HANDOFF_CHECK)
	cd $(HANDOFF) && sha256sum --quiet -c SHA256SUMS
	for sdc in $(filter sdc/%,$(HANDOFF_FILES)); do \
	  ! grep -HnE '$(SDC_OUTSIDE)' $(HANDOFF)/$$sdc || { echo "handoff: $$sdc reads another file"; exit 1; }; \
	done
	$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	  $(call handoff_session,$(level),$(mode),$(corner)) && grep -h '^handoff ' $(HANDOFF_CHECK)/$(level)_$(mode)_$(corner).log &&))) true
	$(PYTHON) flow/handoff_compare.py $(HANDOFF_CHECK) --signoff $(SIGNOFF_OUT) --levels "$(HANDOFF_LEVELS)" --grade "$(GRADE_NAME)" \
	  --modes "$(MODES)" --corners "$(HANDOFF_CORNERS)" --table $(HANDOFF_CHECK)/timing.tsv
	$(PYTHON) flow/check_port_arcs.py $(call port_arc_args,$(HANDOFF)/tbims_slow.lib) --table $(HANDOFF_CHECK)/port_arcs.tsv
	$(call check_physical,tbims,$(HANDOFF)/tbims_physical.v)
	$(call check_physical,tbims_lane,$(HANDOFF)/tbims_lane_physical.v)
	$(MAKE) --no-print-directory check-handoff-bad

# physical netlist against the level's final DEF: level, netlist
check_physical = $(PYTHON) flow/check_physical_netlist.py $(2) $(BUILD)/$(1)/final/$(1).def --module $(1) \
	--empty "$(EMPTY_CELLS)"

# port_arc_args: the top's slow view; the fast one and the rest are the hand-off's
port_arc_args = --cell tbims $(foreach corner,$(HANDOFF_CORNERS),--view $(corner)=$(if $(filter slow,$(corner)),$(1),$(HANDOFF)/tbims_$(corner).lib) \
	--cells $(corner)=$(PLATFORM_DIR)/lib/sg13g2_stdcell_$(CELL_CORNER_$(corner)).lib \
	--session $(corner)=$(HANDOFF_CHECK)/tbims_func_$(corner).tsv) $(foreach mode,$(MODES),--sdc $(mode)=$(call handoff_sdc_file,tbims,$(mode)))

# The bad cases must fail: an SDC that sources the helper, the slow view with the gate_out arcs 5 ns
# longer, which must miss on gate_out alone, and the lane's physical netlist without its first spare flop.
HANDOFF_BAD = $(HANDOFF_CHECK)/bad
check-handoff-bad:
	mkdir -p $(HANDOFF_BAD)
	{ echo 'source /opt/signoff/sdc.tcl'; cat $(HANDOFF)/sdc/tbims_func.sdc; } > $(HANDOFF_BAD)/tbims_func.sdc
	grep -qE '$(SDC_OUTSIDE)' $(HANDOFF_BAD)/tbims_func.sdc
	$(PYTHON) -c 'import re, sys; t = open(sys.argv[1]).read(); a = t.index("pin(\"gate_out\")"); b = t.index("pin(", a + 1); later = lambda m: m.group(1) + re.sub(r"-?\d+\.\d+", lambda v: "%.5f" % (float(v.group()) + 5), m.group(2)); open(sys.argv[2], "w").write(t[:a] + re.sub(r"(cell_(?:rise|fall)\(\w+\) \{\s*values\()([^;]*)", later, t[a:b]) + t[b:])' \
	  $(HANDOFF)/tbims_slow.lib $(HANDOFF_BAD)/tbims_slow.lib
	! $(PYTHON) flow/check_port_arcs.py $(call port_arc_args,$(HANDOFF_BAD)/tbims_slow.lib) > $(HANDOFF_BAD)/port_arcs.log 2>&1
	grep '^gate_out: .*: miss$$' $(HANDOFF_BAD)/port_arcs.log
	test $$(grep -c ': miss$$' $(HANDOFF_BAD)/port_arcs.log) = 1
	$(PYTHON) -c 'import re, sys; t = open(sys.argv[1]).read(); open(sys.argv[2], "w").write(re.sub(r"\n\s*sg13g2_dfrbp_1 spare_0_flop0 \(.*?\);", "", t, count=1, flags=re.S))' \
	  $(HANDOFF)/tbims_lane_physical.v $(HANDOFF_BAD)/tbims_lane_physical.v
	! $(call check_physical,tbims_lane,$(HANDOFF_BAD)/tbims_lane_physical.v) > $(HANDOFF_BAD)/physical.log
	grep -x '  missing: spare_0_flop0' $(HANDOFF_BAD)/physical.log

# SIGNOFF_FLAGS=--release runs the release bars, with nothing open
SIGNOFF_FLAGS ?=

# sign-off of both levels, the lane first, since the top reads its result, then the project's own checks
# and the ECO drill of both levels; each run takes many minutes and writes its own log, so the target suits
# a run in the background
SIGNOFF_OUT = $(BUILD)/signoff
signoff_run = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_FLAGS) -D build=$(BUILD) $(2) --out $(SIGNOFF_OUT)/$(1) > $(BUILD)/signoff-$(1).log 2>&1
.PHONY: signoff signoff-lane signoff-top own-checks
# The one layout is signed off at both clocks: the lane at 115 and 140 MHz side by side, then the top at
# each, since the top reads the lane's run of the same clock. The top's runs go one at a time: side by side
# they took 41 of the machine's 47 GB and slowed the router's check to its time-out. With
# SIGNOFF_FLAGS=--record every run goes alone, as each writes the run record.
SIGNOFF_PAIRS = tbims_lane,tbims_lane_140 tbims tbims_140
signoff_args_tbims = -D lane_views=$(LANE_VIEWS)
signoff_args_tbims_140 = -D lane_views=$(LANE_VIEWS)
comma = ,
signoff_together = $(if $(filter --record,$(SIGNOFF_FLAGS)),;,&)
signoff: lane-final lane-views top-final top-views
	failed=0; \
	$(foreach pair,$(SIGNOFF_PAIRS),$(foreach name,$(subst $(comma), ,$(pair)),\
	  { $(call signoff_run,$(name),$(signoff_args_$(name))); echo $$? > $(BUILD)/signoff-$(name).status; } $(signoff_together)) \
	  wait; \
	  $(foreach name,$(subst $(comma), ,$(pair)),tail -3 $(BUILD)/signoff-$(name).log; \
	    [ "$$(cat $(BUILD)/signoff-$(name).status)" = 0 ] || failed=1;)) \
	$(MAKE) --no-print-directory own-checks || failed=1; \
	$(MAKE) --no-print-directory eco-drill || failed=1; \
	[ $$failed = 0 ]

# Every own check runs, each with its log, and the target fails if one did. The checks that depend on the
# clock run once at each of the layout's clocks; the supply checks read the drop tables of both levels'
# sign-off runs at that clock.
OWN_CHECKS = scan-check scan-sim atpg atpg-bad atpg-prove atpg-sim netlist-mbist netlist-xcheck check-topmetal2 check-spares \
	check-regions check-floorplan-final check-antenna-strict lockstep crossings crossings-bad
GRADE_CHECKS = flat-timing clock-balance check-supply check-grid-current check-fill-timing check-handoff
OWN_CHECKS_OUT = $(BUILD)/checks
own-checks:
	mkdir -p $(OWN_CHECKS_OUT)
	failed=0; for check in $(OWN_CHECKS) $(foreach grade,$(GRADES),$(addsuffix @$(grade),$(GRADE_CHECKS))); do \
	  target=$${check%@*}; grade=$$(echo $$check | sed -n 's/.*@//p'); \
	  if $(MAKE) --no-print-directory $$target $${grade:+GRADE=$$grade} > $(OWN_CHECKS_OUT)/$${check/@/_}.log 2>&1; \
	  then verdict=PASS; else verdict=FAIL; failed=1; fi; \
	  echo "$$verdict $$target$${grade:+ at $$grade MHz}"; \
	done | tee $(OWN_CHECKS_OUT)/summary.txt; \
	! grep -q '^FAIL' $(OWN_CHECKS_OUT)/summary.txt
signoff-lane: lane-final lane-views
	$(call signoff_run,tbims_lane$(GRADE_NAME)) || (tail -40 $(BUILD)/signoff-tbims_lane$(GRADE_NAME).log; false)
signoff-top: top-final
	$(call signoff_run,tbims$(GRADE_NAME),-D lane_views=$(LANE_VIEWS)) || (tail -40 $(BUILD)/signoff-tbims$(GRADE_NAME).log; false)

# floorplan and scan targets held against the placed layouts
# The bad case must fail: it has a bank turned the wrong way and a readout pin on the south edge.
.PHONY: check-floorplan
check-floorplan: export LANE_LEF = $(firstword $(wildcard $(LANE_VIEWS)/tbims_lane.lef $(BUILD)/tbims_lane/abstract/tbims_lane.lef))
check-floorplan: $(BUILD)/tbims_lane/tbims_lane_placed.def
	$(PYTHON) flow/check_floorplan.py lane $(BUILD)/tbims_lane/tbims_lane_placed.def
	if [ -f $(BUILD)/tbims/tbims_placed.def ]; then $(PYTHON) flow/check_floorplan.py top $(BUILD)/tbims/tbims_placed.def; fi
	! $(PYTHON) flow/check_floorplan.py lane tests/cases/floorplan_bad_lane.def

# own checks of the final layouts

# TopMetal2 lines over 5 um wide keep 5 um apart where they run side by side for over 50 um, checked on the
# top's layout with the lanes in it. The cases must each give their listed outcome.
TOPMETAL2_CASES = $(BUILD)/topmetal2/cases.gds
.PHONY: check-topmetal2 check-topmetal2-bad check-supply check-regions check-floorplan-final clock-balance
check-topmetal2: check-topmetal2-bad
	$(PYTHON) flow/check_topmetal2.py $(TOP_FINAL)/tbims.gds tbims

$(TOPMETAL2_CASES): tests/cases/make_topmetal2_cases.py flow/check_topmetal2.py
	$(PYTHON) tests/cases/make_topmetal2_cases.py $@

# a case that must fail has to fail on a reported violation, not on an error
check-topmetal2-bad: $(TOPMETAL2_CASES)
	while read cell outcome; do \
	  report=$$($(PYTHON) flow/check_topmetal2.py $< $$cell); status=$$?; echo "$$cell ($$outcome): $$report"; \
	  case $$outcome in \
	    pass) test $$status -eq 0 ;; \
	    fail) test $$status -eq 1 && echo "$$report" | grep -Eq '^topmetal2: [0-9]+ wide shapes, [1-9][0-9]* violations$$' ;; \
	    error) test $$status -eq 1 && echo "$$report" | grep -q '^topmetal2: check failed' ;; \
	  esac || { echo "$$cell: not the expected $$outcome"; exit 1; }; \
	done < $(TOPMETAL2_CASES:.gds=.expected)

# supply taps of the top and the drop of the top and a lane added up, on both sign-off runs' tables; the
# bad case has a lane pin 1.7% down
check-supply:
	$(PYTHON) flow/check_supply.py --config signoff/tbims$(GRADE_NAME).toml --def $(TOP_FINAL)/tbims.def \
	  --top-ir $(SIGNOFF_OUT)/tbims$(GRADE_NAME)/ir --lane-ir $(SIGNOFF_OUT)/tbims_lane$(GRADE_NAME)/ir
	! $(PYTHON) flow/check_supply.py --config signoff/tbims$(GRADE_NAME).toml --def $(TOP_FINAL)/tbims.def \
	  --top-ir tests/cases/supply_drop --lane-ir $(SIGNOFF_OUT)/tbims_lane$(GRADE_NAME)/ir

# Current density of the supply grid at both levels, from the current tables of both sign-off runs at 1.25
# times the workload's power. Each bad case is the lane's tables and must fail on its own miss: with the line of
# VDD's Metal5 wire of the highest current at 4 mA, moved 3 um off its strap, or cut short, and unchanged but
# judged at 8 times the power, which puts the follow-pin rails over the Metal1 limit.
GRID_CURRENT = $(OWN_CHECKS_OUT)/grid_current$(GRADE_NAME)
GRID_SOLVE = $(BUILD)/tools/grid_solve
GRID_CURRENT_RUN = $(PIN) $(PYTHON) flow/grid_current.py --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
	--lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --solver $(GRID_SOLVE)
GRID_CURRENT_LANE = $(GRID_CURRENT_RUN) --lef $(SRAM_DIR)/lef/$(LANE_SRAM).lef --def $(LANE_FINAL)/tbims_lane.def \
	--signoff-report $(SIGNOFF_OUT)/tbims_lane$(GRADE_NAME)/report.json --network $(GRID_CURRENT)/network_lane
GRID_CURRENT_CASES = over off_grid cut_short rail
GRID_CURRENT_LINE = $$1 == "Metal5" && $$4 == "Metal5"
GRID_CURRENT_EDIT_over = $$7 = "4.000e-03"
GRID_CURRENT_EDIT_off_grid = $$3 = sprintf("%.4f", $$3 + 3); $$6 = sprintf("%.4f", $$6 + 3)
GRID_CURRENT_EDIT_cut_short = NF = 5
GRID_CURRENT_EDIT_rail =
GRID_CURRENT_ARGS_rail = --power-scale 8
GRID_CURRENT_MISS_over = Metal5 over its limit, 1 in all
GRID_CURRENT_MISS_off_grid = resistors on no shape, 1 in all
GRID_CURRENT_MISS_cut_short = lines not read, 1 in all
GRID_CURRENT_MISS_rail = VDD: follow-pin rails over the Metal1 limit

$(GRID_SOLVE): flow/grid_solve.cpp
	mkdir -p $(dir $@)
	$(CXX) -O2 -std=c++17 -I/usr/include/eigen3 $< -o $@

.PHONY: check-grid-current
check-grid-current: $(GRID_SOLVE)
	rm -rf $(GRID_CURRENT)
	mkdir -p $(GRID_CURRENT)
	$(GRID_CURRENT_LANE) --ir $(SIGNOFF_OUT)/tbims_lane$(GRADE_NAME)/ir --out $(GRID_CURRENT)/tbims_lane.txt
	$(GRID_CURRENT_RUN) --lef $(SRAM_DIR)/lef/$(TOP_SRAM).lef --lef $(LANE_VIEWS)/tbims_lane.lef \
	  --def $(TOP_FINAL)/tbims.def --config signoff/tbims$(GRADE_NAME).toml --signoff-report $(SIGNOFF_OUT)/tbims$(GRADE_NAME)/report.json \
	  --ir $(SIGNOFF_OUT)/tbims$(GRADE_NAME)/ir --network $(GRID_CURRENT)/network_top --out $(GRID_CURRENT)/tbims.txt
	$(foreach case,$(GRID_CURRENT_CASES),mkdir -p $(GRID_CURRENT)/$(case) && \
	  ln -s $(addprefix $(abspath $(SIGNOFF_OUT)/tbims_lane$(GRADE_NAME)/ir)/,VDD.tcl VDD.log VDD.voltage.csv VSS.tcl VSS.log \
	    VSS.voltage.csv VSS.current.csv) $(GRID_CURRENT)/$(case) && \
	  awk -F, -v OFS=, 'NR == FNR { if ($(GRID_CURRENT_LINE) && $$7 + 0 > top) { top = $$7 + 0; row = FNR }; next } \
	    FNR == row { $(GRID_CURRENT_EDIT_$(case)) } 1' $(SIGNOFF_OUT)/tbims_lane$(GRADE_NAME)/ir/VDD.current.csv \
	    $(SIGNOFF_OUT)/tbims_lane$(GRADE_NAME)/ir/VDD.current.csv > $(GRID_CURRENT)/$(case)/VDD.current.csv && \
	  ! $(GRID_CURRENT_LANE) --reuse-network $(GRID_CURRENT_ARGS_$(case)) --ir $(GRID_CURRENT)/$(case) \
	    --out $(GRID_CURRENT)/$(case).txt > /dev/null && \
	  grep '^  miss: $(GRID_CURRENT_MISS_$(case))' $(GRID_CURRENT)/$(case).txt &&) true

# Spare clusters of both final layouts: content, inputs on the cluster's ties, outputs open, and every
# standard cell within 150 um of a cluster. The bad cases are the lane without one cluster's multiplexer, and
# with a tie's net driven by a spare buffer instead.
SPARES_CHECK = $(OWN_CHECKS_OUT)/spares
check_spares = $(PYTHON) flow/check_spares.py $(1) --lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
.PHONY: check-spares
check-spares:
	mkdir -p $(SPARES_CHECK)
	$(call check_spares,$(LANE_FINAL)/tbims_lane.def)
	$(call check_spares,$(TOP_FINAL)/tbims.def)
	sed '/^ *- spare_0_mux0 /d' $(LANE_FINAL)/tbims_lane.def > $(SPARES_CHECK)/no_mux.def
	! $(call check_spares,$(SPARES_CHECK)/no_mux.def) > $(SPARES_CHECK)/no_mux.log
	grep -x '  miss: cluster 0 lacks mux0' $(SPARES_CHECK)/no_mux.log
	sed 's/( spare_0_low0 L_LO )/( spare_0_buf0 X )/' $(LANE_FINAL)/tbims_lane.def > $(SPARES_CHECK)/tie_moved.def
	! $(call check_spares,$(SPARES_CHECK)/tie_moved.def) > $(SPARES_CHECK)/tie_moved.log
	grep -x '  miss: spare_0_buf0/X drives net spare_0_low0_net' $(SPARES_CHECK)/tie_moved.log

# utilization of the lane and of the top's regions, and the channel widths; the bad case is a lane placed
# 60 um from its neighbour
check-regions:
	$(PYTHON) flow/check_regions.py lane $(LANE_FINAL)/tbims_lane.def --plan $(BUILD)/tbims_lane/floorplan/floorplan.json \
	  --lane-lef $(LANE_VIEWS)/tbims_lane.lef
	$(PYTHON) flow/check_regions.py top $(TOP_FINAL)/tbims.def --lane-lef $(LANE_VIEWS)/tbims_lane.lef
	! $(PYTHON) flow/check_regions.py top tests/cases/regions_bad_top.def --lane-lef $(LANE_VIEWS)/tbims_lane.lef

# floorplan and scan targets on the final layouts
check-floorplan-final:
	LANE_LEF=$(LANE_VIEWS)/tbims_lane.lef $(PYTHON) flow/check_floorplan.py lane $(LANE_FINAL)/tbims_lane.def
	LANE_LEF=$(LANE_VIEWS)/tbims_lane.lef $(PYTHON) flow/check_floorplan.py top $(TOP_FINAL)/tbims.def

# The trees' insertion delay and skew across the hierarchy, from the flat timing runs. The bad cases must
# each fail on their own misses alone: lane 2 clocked 0.28 ns after the top's registers, the lanes' pins
# 0.15 ns apart, and a tree over every insertion and skew target.
CLOCK_CASE_MISSES_late_lane = 1
CLOCK_CASE_MISSES_wide_pins = 1
CLOCK_CASE_MISSES_slow_tree = 4
CLOCK_CASE_TEXT_late_lane = u_lane2 is +0.275 ns
CLOCK_CASE_TEXT_wide_pins = the lanes' clock pins 0.150 ns apart
CLOCK_CASE_TEXT_slow_tree = the top's registers 0.320 ns apart
clock-balance:
	$(PYTHON) tests/netlist/check_clocks.py $(foreach mode,$(MODES),$(foreach corner,slow fast,$(FLAT)/$(mode)_$(corner).rpt.clocks))
	$(foreach case,late_lane wide_pins slow_tree,\
	  ! $(PYTHON) tests/netlist/check_clocks.py tests/cases/clocks_$(case).tsv > $(FLAT)/clocks_$(case).log && \
	  test "$$(grep -c '  miss:' $(FLAT)/clocks_$(case).log)" = $(CLOCK_CASE_MISSES_$(case)) && \
	  grep -q "  miss: clocks_$(case): $(CLOCK_CASE_TEXT_$(case))" $(FLAT)/clocks_$(case).log &&) true

# The kit's antenna deck counts a diode that only a higher metal joins, so it passes the nets that cross the
# lanes' edge, which the router sees without antenna values. A stricter copy of the deck, made at run time,
# is run on the top's layout (about 10 minutes and 2 GB). The cases must each give their listed outcome.
ANTENNA_CASES = $(BUILD)/antenna/cases.gds
.PHONY: check-antenna-strict check-antenna-strict-bad
check-antenna-strict: check-antenna-strict-bad
	$(PYTHON) flow/antenna_strict.py $(TOP_FINAL)/tbims.gds tbims --work $(BUILD)/antenna/tbims --threads 4

$(ANTENNA_CASES): tests/cases/make_antenna_case.py
	$(PYTHON) tests/cases/make_antenna_case.py $@

# a case that must fail has to fail on a reported violation, not on an error
check-antenna-strict-bad: $(ANTENNA_CASES) flow/antenna_strict.py
	while read cell outcome; do \
	  report=$$($(PYTHON) flow/antenna_strict.py $< $$cell --work $(BUILD)/antenna/cases --threads 4); status=$$?; \
	  echo "$$cell ($$outcome): $$report"; \
	  case $$outcome in \
	    pass) test $$status -eq 0 ;; \
	    fail) test $$status -eq 1 && echo "$$report" | grep -Eq '^antenna strict: [1-9][0-9]* violations in [1-9][0-9]* categories$$' ;; \
	    error) test $$status -eq 1 && echo "$$report" | grep -q '^antenna strict: check failed' ;; \
	  esac || { echo "$$cell: not the expected $$outcome"; exit 1; }; \
	done < $(ANTENNA_CASES:.gds=.expected)
