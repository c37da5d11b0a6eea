# the respin: the 85 MHz grade's settings and scripts on its own netlist, with the outline, macro
# rows and channels of a die cut to 3.0 mm2
include $(dir $(lastword $(MAKEFILE_LIST)))../85mhz/config.mk

export FLOW_VARIANT        = respin
export SYNTH_NETLIST_FILES = $(RESPIN_NETLIST)
export RESPIN_DIR          = $(PROJECT_DIR)/flow/respin

# floorplan
# 691 rows between two-row margins, so 1,585.62 x 1,890.40 um (2,997,457 um2): the four macro rows
# take 1,628.08 um of the 1,879.52 um core, and the channels the rest
export DIE_AREA            = 0 0 1585.62 1890.40
export CORE_AREA           = 5.52 5.44 1580.10 1884.96
export MACRO_PLACEMENT_TCL = $(RESPIN_DIR)/floorplan.tcl

# clock trees, then the reset branch of the registers behind u_coef
export PRE_CTS_TCL  = $(RESPIN_DIR)/clock_tree.tcl
export POST_CTS_TCL = $(RESPIN_DIR)/post_cts.tcl
