# regen_sync_m8 layout settings: the released settings, with the derivative's
# memories, outline, macro places, pins and clock steps

include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))../config.mk
M8_DIR := $(FLOW_DIR)m8

# kit memories: 1024x32 for the sample buffer and the survivors
MEMORIES = RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
           RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist

# production targets in one pass: 60 ps of hold uncertainty and 0.9 ns transitions
export SDC_FILE = $(M8_DIR)/regen_sync.sdc
export REGEN_SYNC_SDC = $(M8_DIR)/regen_sync.sdc

# floorplan
export PRE_FLOORPLAN_TCL = $(M8_DIR)/outline.tcl
# The outline rounds the core to whole rows, and the routed cells come in about 0.5%
# under the synthesized estimate: at 56% the core took 334 rows and read 55.5 to
# 55.6% routed, against the own check's floor of 55.5%. Aiming a quarter point
# higher gives 333 rows.
export FLOORPLAN_UTILIZATION = 0.5625
# die ceiling: die_area_um2 of the derivative's outline goal
export FLOORPLAN_DIE_LIMIT = 2330000
export MACRO_PLACEMENT_TCL = $(M8_DIR)/macros.tcl

# placement
export PRE_IO_PLACEMENT_TCL = $(M8_DIR)/pins.tcl

# clock tree
export PRE_CTS_TCL = $(M8_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(M8_DIR)/post_cts.tcl
