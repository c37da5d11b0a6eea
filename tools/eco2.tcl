set start $::env(START_RESULTS)
set results $::env(RESULTS_DIR)
define_corners slow fast
foreach lib [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $start/5_2_route.odb
read_sdc $start/5_1_grt.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]
source $::env(FLOW_DIR)/fastroute.tcl

source $::env(PROJECT_DIR)/eco2/layout.tcl

file mkdir $results
write_db $results/5_2_route.odb
write_def $results/5_2_route.def
write_verilog $results/5_2_route.v
