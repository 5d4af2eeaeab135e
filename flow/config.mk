export DESIGN_NAME = coquina_sfmt
export DESIGN_NICKNAME = coquina_sfmt
export PLATFORM = ihp-sg13g2

export PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export WORK_HOME ?= $(PROJECT_DIR)/build/flow
export NUM_CORES = 8

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/coquina_sfmt.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export PROJECT_SDC = $(SDC_FILE)

# macros and corners
export SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef \
                         $(SRAM_DIR)/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/RM_IHPSG13_1P_1024x64_c2_bm_bist.gds \
                        $(SRAM_DIR)/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib \
                              $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib \
                             $(SRAM_DIR)/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
export CORNERS = slow fast

# floorplan
# core 2729.76 x 1697.22 um (5687 sites by 449 rows) on the row grid, in a die of 2749.92 x 1719.90 um
export DIE_AREA = 0 0 2749.92 1719.90
export CORE_AREA = 10.08 11.34 2739.84 1708.56
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export LOAD_ADDITIONAL_FILES = 0
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(FLOW_DIR)/pin_order.txt
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_replace.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 20 20
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/check_grid.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1

# placement
# In the compact outline 0.62 packed channel C to 56.5%, over its limit of 55%, with the
# configuration unit spilling into its west end (r90); 0.58 keeps the channel at 49.0% and the north
# band at 46.5% (r91).
export PLACE_DENSITY = 0.58
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/post_global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/check_place.tcl
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/clock_taps.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/sram_capture.tcl

# clock tree
# The trunk is placed and held before the builder runs, and the balancing step pads the branches
# after it (flow/post_cts.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
# CTS_ARGS replaces the separate CTS variables, so the cluster size and buffer distance are repeated
# there. Eight sinks a cluster is the Liberty fanout limit. With the capture gates it drew 0.14 mW
# less in the clock cells behind the gates than six at the same slew aim, for the same insertion
# (2.519 against 2.514 ns, r78 and r70); six had been chosen for insertion before those gates
# (2.64 against 2.74 ns, r41 and r42). CTS_TOOL_ARGS holds the tree builder's own limits on slew and
# skew.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 800
export CTS_ARGS = -sink_clustering_size 8 -distance_between_buffers 800 -repair_clock_nets $(CTS_TOOL_ARGS)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# The hold repairs after the tree and at global route work on estimated wires in functional mode,
# and at a margin of zero or more they also pad ends that meet it, mostly chain links with 0.1 to
# 0.2 ns in hand. Just under zero they mend only the ends that miss. The ECO stage then repairs
# hold on extracted wires in both modes with its own margin.
export HOLD_SLACK_MARGIN = -0.01

# routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/input_diodes.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
include $(FLOW_DIR)/fill.mk
