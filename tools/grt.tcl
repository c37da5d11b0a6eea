set out $::env(GRT_OUT)
define_corners slow fast
foreach lib [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)] {
  read_liberty -corner fast $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
source $::env(PROJECT_DIR)/flow/fastroute.tcl

set_thread_count $::env(NUM_CORES)
pin_access
global_route -allow_congestion -verbose -congestion_report_file $out/congestion.rpt -guide_file $out/route.guide
write_db $out/5_1_grt_probe.odb
estimate_parasitics -global_routing
report_wns -digits 3 > $out/wns.txt
report_tns -digits 3 > $out/tns.txt
