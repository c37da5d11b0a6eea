# the database with its filler cells as DEF
write_def $::env(RESULTS_DIR)/5_3_fillcell.def
