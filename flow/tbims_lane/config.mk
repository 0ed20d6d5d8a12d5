export DESIGN_NAME = tbims_lane
export DESIGN_NICKNAME = tbims_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk

# SRAM banks
LANE_SRAM = RM_IHPSG13_2P_512x32_c2_bm_bist
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(LANE_SRAM).lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(LANE_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(LANE_SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(LANE_SRAM)_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(LANE_SRAM)_typ_1p20V_25C.lib

# floorplan
export PDN_TCL = $(FLOW_ROOT)/flow/pdn_lane.tcl
# spare clusters, fixed on the rows before placement
export POST_PDN_TCL = $(FLOW_ROOT)/flow/post_pdn_lane.tcl

# placement; the corner where the band meets the logic column came a track over the global router's
# capacity at 0.62 without padding, so the lane is placed a little looser and with a site either side
export PLACE_DENSITY = 0.60
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 1

# Setup repair after the tree and at global route keeps 0.5 ns in hand at 7.143 ns. Without a margin the
# corrector's first multiply came out at -0.05 ns in the flow's extraction, and the density fill, timed as
# grounded metal, takes up to 0.24 ns more from the multiplies.
export SETUP_SLACK_MARGIN = 0.5

# The banks are clocked ahead of the registers, which read their outputs directly at 140 MHz.
export SRAM_CLOCK_LEAD = 0.55

# four scan segments, stitched by place once the cells have one
export POST_GLOBAL_PLACE_TCL = $(FLOW_ROOT)/flow/post_global_place.tcl
export SCAN_SEGMENTS = 4
