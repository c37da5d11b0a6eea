# the port registers move to their pins before the chains are stitched by location, then
# release 1.4's hook runs
source $::env(COMPACT_DIR)/port_registers.tcl
source $::env(FLOW_DIR)/post_global_place.tcl
