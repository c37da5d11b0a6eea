# the 85 MHz grade: the compact derivative's outline, pins, settings and scripts, on the grade's own
# netlist and SDC
include $(dir $(lastword $(MAKEFILE_LIST)))../compact/config.mk

export FLOW_VARIANT        = 85mhz
export SYNTH_NETLIST_FILES = $(GRADE_NETLIST)
export SDC_FILE            = $(GRADE_SDC)
export PROJECT_SDC         = $(GRADE_SDC)

export GRADE_DIR           = $(PROJECT_DIR)/flow/85mhz

# placement
# At the compact derivative's density of 0.55 the grade's engines spread so far that the lane
# tree's latest branch ended 0.2 ns later than the derivative's at the tree step, and 3.59 ns at
# ss after routing (runs/85mhz-02.rst). At 0.70 they end by 3.02 ns there.
export PLACE_DENSITY = 0.70

# clock trees
export POST_CTS_TCL = $(GRADE_DIR)/post_cts.tcl
