# a wide ratio margin, because the macros' LEF copies carry only an estimated gate area
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_def $::env(RESULTS_DIR)/5_1_grt.def
