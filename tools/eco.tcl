set results $::env(RESULTS_DIR)
define_corners slow fast
foreach lib [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)] {
  read_liberty -corner fast $lib
}
# the ECO starts from the router's database; a later step names its own start and script
set start [expr {[info exists ::env(ECO_START)] ? $::env(ECO_START) : "5_2_drt"}]
read_db $results/$start.odb
read_sdc $results/5_1_grt.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set_thread_count $::env(NUM_CORES)
set_propagated_clock [all_clocks]

source [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "$::env(PROJECT_DIR)/flow/eco.tcl"}]

write_db $results/5_2_route.odb
write_def $results/5_2_route.def
