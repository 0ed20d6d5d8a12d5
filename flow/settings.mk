# settings shared by both levels, by stage of the flow

export PLATFORM = ihp-sg13g2
FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
LAYOUT_BUILD ?= $(FLOW_ROOT)/build
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# corners; the SRAM views go into both repair corners
export CORNERS = slow fast
# hold into the SRAM pins is met only with this margin at the flow's own timing
export HOLD_SLACK_MARGIN = 0.1

# synthesis is done before the flow starts, which only reads the netlist
export SYNTH_NETLIST_FILES = $(LAYOUT_BUILD)/$(DESIGN_NAME)/synth/$(DESIGN_NAME).v
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(FLOW_ROOT)/constraints/$(DESIGN_NAME)/flow.sdc
export REMOVE_ABC_BUFFERS = 1

# The platform appends its don't-use list to any set here, so flow/flow.mk gives DONT_USE_CELLS on the
# command line instead, without sg13g2_slgcp_1, the clock gate of the RTL wrapper.

# floorplan; die, core, macro and pin scripts come from flow/floorplan.py
FLOORPLAN_DIR = $(LAYOUT_BUILD)/$(DESIGN_NAME)/floorplan
-include $(FLOORPLAN_DIR)/floorplan.mk
export MACRO_PLACE_HALO = $(MACRO_HALO) $(MACRO_HALO)
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_DIR)/macros.tcl
export PRE_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/keep_observe.tcl
export POST_FLOORPLAN_TCL = $(FLOW_ROOT)/flow/scan_swap.tcl
export TAPCELL_TCL = $(FLOW_ROOT)/flow/rows.tcl
export MAKE_TRACKS = $(FLOW_ROOT)/flow/tracks.tcl
export FASTROUTE_TCL = $(FLOW_ROOT)/flow/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5

# placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export PRE_RESIZE_TCL = $(FLOW_ROOT)/flow/release_guides.tcl

# clock tree; the port budgets follow the tree, so the constraints are read again after it
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 500
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE)
export PRE_CTS_TCL = $(FLOW_ROOT)/flow/clock_leaves.tcl
export CLOCK_DELAY_TOLERANCE = 0.03
export CLOCK_ROUTING_LAYERS = $(MIN_ROUTING_LAYER)-$(MAX_ROUTING_LAYER)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_ROOT)/flow/post_cts.tcl
export TBIMS_SDC = $(SDC_FILE)

# routing and fill
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_ROOT)/flow/antennas.tcl
# Decap cells fill the rows' empty stretches first, for the kit's Activ density, with a site of plain fill
# at each end: a decap beside a logic cell can break rule M1.b. Fill cells take what is left.
export PRE_FILLCELL_TCL = $(FLOW_ROOT)/flow/decap_fill.tcl
export DECAP_END_SITES = 1
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8

# The top's TopMetal2 straps cross the lanes, which leave their own TopMetal2 fill clear of them: a strap
# every TM2_STRAP_SPACING um, centred TM2_STRAP_PHASE um above a lane's lower edge.
export TM2_STRAP_WIDTH = 4.0
export TM2_STRAP_SPACING = 24.0
export TM2_STRAP_PHASE = 0.84
