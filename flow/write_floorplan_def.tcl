# as DEF for the tools that can't read this database
write_def $::env(RESULTS_DIR)/2_floorplan.def
