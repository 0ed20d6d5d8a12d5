export DESIGN_NAME = tbims
export DESIGN_NICKNAME = tbims
include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk

# working set and the lane partition, whose views come from the lane's own run
TOP_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
LANE_VIEWS = $(LAYOUT_BUILD)/tbims_lane/views
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_VIEWS)/tbims_lane.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(TOP_SRAM).gds $(LAYOUT_BUILD)/tbims_lane/final/tbims_lane.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(LANE_VIEWS)/tbims_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(LANE_VIEWS)/tbims_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib $(LANE_VIEWS)/tbims_lane_typ.lib

# floorplan
export PDN_TCL = $(FLOW_ROOT)/flow/pdn_top.tcl
export POST_PDN_TCL = $(FLOW_ROOT)/flow/post_pdn_top.tcl

# clock tree below the taps; only the taps' own nets keep the double-spaced rule, since the gated
# branches' rule filled the corner where the readout buses turn into the gap between the working-set
# columns
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -sink_clustering_size $(CTS_CLUSTER_SIZE) -apply_ndr root_only

# timing repair after the tree and at global route
# Setup repair keeps 0.5 ns in hand on every path, not only on failing ones. Without a margin the 1 mm
# readout nets of lanes 0 and 3 were left unbuffered, and sign-off's slow extraction together with a new
# tree took those paths down by over 0.3 ns.
export SETUP_SLACK_MARGIN = 0.5

# The working set is clocked ahead of the registers, which read its outputs directly at 140 MHz.
export SRAM_CLOCK_LEAD = 0.7

# sixteen scan chains through the top's flops and four segments of each lane, stitched by
# place once the cells have one; the TAP holds the test controls, so its registers stay out of the chains
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/post_global_place.tcl
export SCAN_SEGMENTS = 4
export SCAN_EXCLUDE = u_tap*
