# release 1.5's hook, then the port path cells beside their pins
# Their detours had given the soft output's paths hold, so hold is repaired again after the move.
source $::env(COMPACT_DIR)/post_cts.tcl
source $::env(GRADE_DIR)/port_paths.tcl
detailed_placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
write_def $::env(RESULTS_DIR)/4_cts.def
