# port budgets count from the built tree's mean arrival: read the constraints again with the tree
# in place, then repair setup and hold at both corners and legalise
set ::clock_tree_built 1
read_sdc $::env(PROJECT_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
