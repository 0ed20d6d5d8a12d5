export DESIGN_NAME = tbims
export DESIGN_NICKNAME = tbims
include $(dir $(lastword $(MAKEFILE_LIST)))../settings.mk

# working set and the lane partition, whose views come from the lane's own run
TOP_SRAM = RM_IHPSG13_1P_512x64_c2_bm_bist
LANE_VIEWS = $(FLOW_ROOT)/build/tbims_lane/abstract
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(TOP_SRAM).lef $(LANE_VIEWS)/tbims_lane.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(TOP_SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_slow_1p08V_125C.lib $(LANE_VIEWS)/tbims_lane_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_fast_1p32V_m55C.lib $(LANE_VIEWS)/tbims_lane_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(TOP_SRAM)_typ_1p20V_25C.lib $(LANE_VIEWS)/tbims_lane_typ.lib

# floorplan
export PDN_TCL = $(FLOW_ROOT)/flow/pdn_top.tcl

# the TAP holds the test controls, so its registers stay out of the chains
export SCAN_EXCLUDE = u_tap*
