# regen_sync layout settings, by stage

export DESIGN_NAME = regen_sync
export DESIGN_NICKNAME = regen_sync
export PLATFORM = ihp-sg13g2

FLOW_DIR := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# kit memories
MEMORY_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
MEMORIES = RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist \
           RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(MEMORIES),$(MEMORY_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(MEMORIES),$(MEMORY_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(MEMORIES),$(MEMORY_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(MEMORIES),$(MEMORY_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(MEMORIES),$(MEMORY_DIR)/lib/$(m)_typ_1p20V_25C.lib)

# timing at the slow corner for setup and at the fast one for hold
export CORNERS = slow fast

# synthesis: the netlist comes from the project's own synthesis step
export SDC_FILE = $(FLOW_DIR)/regen_sync.sdc
export REGEN_SYNC_SDC = $(FLOW_DIR)/regen_sync.sdc
export REMOVE_ABC_BUFFERS = 1

# floorplan: outline from the synthesized area, macros by the plan
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/outline.tcl
export FLOORPLAN_UTILIZATION = 0.56
export FLOORPLAN_ASPECT = 1.4
export FLOORPLAN_MARGIN = 10
# die ceiling: die_area_um2 of the outline goal in the limits (2,450,000 um2 from release 1.4)
export FLOORPLAN_DIE_LIMIT = 2450000
# routed cell area over the scanned synthesized area, 655,811 / 597,917 um2 in signoff-3
export FLOORPLAN_GROWTH = 1.097
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 5 5
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/macro_halos.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export DONT_USE_CELLS = sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 \
                        sg13g2_ebufn_* sg13g2_einvn_*

# placement: chains stitched after the first global placement, pins after that,
# and scan_en's buffer tree on the final global placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/global_place_skip_io.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_enable_tree.tcl
export PLACE_DENSITY = 0.62
# input port buffers at their pins, before detailed placement
export POST_RESIZE_TCL = $(FLOW_DIR)/post_resize.tcl
export SKIP_REPORT_METRICS = 1

# clock tree: the kit's fanout limit of eight binds the leaves
export CTS_CLUSTER_SIZE = 8
export PRE_CTS_TCL = $(PROJECT_DIR)/tools/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Hold is repaired to the base revision's own target at global route, and the route
# stage repairs the few endpoints that routing makes worse (see the physical design notes).
export HOLD_SLACK_MARGIN = 0.04

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
# cell sizing gives back drive strength off the critical paths, keeping this much setup slack
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/recover_area.tcl
export RECOVER_SETUP_MARGIN = 0.4
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_hold.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
