# the grade's hook, then the registers behind u_coef's inputs on a reset branch of their own
source $::env(GRADE_DIR)/post_cts.tcl
source $::env(RESPIN_DIR)/reset_branch.tcl
detailed_placement
check_placement -verbose
write_def $::env(RESULTS_DIR)/4_cts.def
