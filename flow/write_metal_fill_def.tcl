write_def $::env(RESULTS_DIR)/6_1_fill.def
