# read the SDC again, because the port budgets count from the built tree's mean arrival
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
write_def $::env(RESULTS_DIR)/4_cts.def
