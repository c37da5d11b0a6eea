# lane tree trim on the routed database
# The ECO's balance left the lane tree's branches ending 0.28 ns apart at ss, 0.18 ns past the
# latest branch without delay cells, so its insertion in shift was 3.54 ns. Further rounds at a
# finer tolerance, each on the wires the router left, swap a branch's last delay cell for the one
# that lands it nearest that target and pad the early ones. Hold is repaired after the last.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
set reports $::env(REPORTS_DIR)
source $::env(FLOW_DIR)/clock_balance.tcl

proc trim_extract {rules reports} {
  foreach {corner rc} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $reports/trim_$rc.spef
  }
  foreach {corner rc} {slow max fast min} {
    read_spef -corner $corner $reports/trim_$rc.spef
  }
}

for {set round 1} {$round <= 3} {incr round} {
  trim_extract $rules $reports
  clock_balance_report slow
  global_route -start_incremental
  set changed [clock_balance slow 0.04 0]
  if {$changed} {
    detailed_placement
  }
  if {!$changed || $round == 3} {
    repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
    detailed_placement
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/5_2_trim_drc.rpt -verbose 1
  global_connect
  utl::info FLW 972 "trim round $round: $changed clock cells changed"
  if {!$changed} break
}

trim_extract $rules $reports
clock_balance_report slow
foreach side {max min} {
  report_worst_slack -$side -digits 3
}
