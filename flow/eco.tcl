set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set reports $::env(REPORTS_DIR)

proc eco_extract {rules reports} {
  foreach {corner rc} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $reports/eco_$rc.spef
  }
  foreach {corner rc} {slow max fast min} {
    read_spef -corner $corner $reports/eco_$rc.spef
  }
  foreach side {max min} {
    report_worst_slack -$side -digits 3
  }
}

# extracted wires, max rules at the slow corner and min at the fast one
eco_extract $rules $reports
global_route -start_incremental

# clock trees
source $::env(FLOW_DIR)/clock_balance.tcl
clock_balance slow 0.1
# later rounds at a finer step, since the lane tree's skew is 0.6 ns and its hubs spread 0.15 ns
for {set round 0} {$round < 2} {incr round} {
  if {![clock_balance slow 0.07 0]} break
}
clock_balance_trees slow 3.0 0.05 0.1
detailed_placement
clock_balance_report slow

# a few long nets pass the 1 ns slew limit at the slow corner only once extracted
repair_design -slew_margin 10 -cap_margin 10
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
if {[sta::worst_slack_cmd max] < 0} {
  repair_timing -setup -setup_margin 0.0 -verbose
}
# changed nets
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/5_2_eco_drc.rpt -verbose 1
global_connect

eco_extract $rules $reports
clock_balance_report slow
