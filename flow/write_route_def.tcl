# written before any extraction, which drops the router's patches
write_def $::env(RESULTS_DIR)/5_2_route.def
