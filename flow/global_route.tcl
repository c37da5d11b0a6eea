# after global routing: antenna repair with a margin on the ratios, since the macros' run-time LEF
# copies carry only an estimated gate area; then the routed guides and the database as DEF
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
write_def $::env(RESULTS_DIR)/5_1_grt.def
