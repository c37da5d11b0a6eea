# the compact derivative: release 1.4's lane, settings and scripts on a die cut to the height that
# the macro rows and the logic south of the cap need
include $(dir $(lastword $(MAKEFILE_LIST)))../config.mk

export FLOW_VARIANT        = compact
export SYNTH_NETLIST_FILES = $(COMPACT_NETLIST)
export COMPACT_DIR         = $(PROJECT_DIR)/flow/compact

# floorplan
# 830 rows between two-row margins, so 1,585.62 x 2,268.48 um (3,596,947 um2); the macro rows and
# the logic's cap at 2,146.6 um stand where release 1.4 has them
export DIE_AREA  = 0 0 1585.62 2268.48
export CORE_AREA = 5.52 5.44 1580.10 2263.04
export PRE_FLOORPLAN_TCL = $(COMPACT_DIR)/keep_observers.tcl
export POST_FLOORPLAN_TCL = $(COMPACT_DIR)/scan_replace.tcl

# placement
export POST_GLOBAL_PLACE_TCL = $(COMPACT_DIR)/post_global_place.tcl

# clock trees
export PRE_CTS_TCL  = $(COMPACT_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(COMPACT_DIR)/post_cts.tcl
