# the grade's steps on the routed database, then the lane tree's branches trimmed again and its
# early leaves padded
source $::env(PROJECT_DIR)/flow/85mhz/trim.tcl

# branches again
# The grade's last steps give slow hubs faster inverters and early port gates delay cells after the
# branches were trimmed, which on this die leaves the latest branch past the trim's target
# (runs/respin-01.rst), so the trim rounds run again on the wires that those steps left.
source $::env(PROJECT_DIR)/flow/compact/trim.tcl

# sharp clock edges again
# The trim's hub step slows a hub that ends early in its branch, so it undoes the grade's faster
# hubs, and a hub back at inv_6 gives its leaves an input edge past 0.45 ns and a register's clock
# pin an edge within the 10 ps margin kept under the sign-off's 150 ps at tt. So where a register's clock pin sees over 0.2 ns at ss and its leaf's input edge is over 0.45 ns,
# the hub takes the next faster inverter again, by the grade's rule, before the early leaves are
# padded.
global_route -start_incremental
set faster {}
foreach pin [get_pins -hierarchical */CLK] {
  if {[get_property $pin slew_max] <= 0.2} continue
  set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
  if {![string match ctree_* [get_full_name $leaf]] || [get_property $leaf_input slew_max] <= 0.45} continue
  set hub [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $leaf_input] -filter "direction == output"]]
  set name [get_full_name $hub]
  set size [lsearch $clock_hub_sizes [get_property $hub ref_name]]
  if {$size <= 0 || $name in $faster} continue
  unset_dont_touch $name
  replace_cell $name [lindex $clock_hub_sizes [expr {$size - 1}]]
  set_dont_touch $name
  lappend faster $name
}
utl::info FLW 987 "[llength $faster] hubs given a faster inverter: $faster"

# early leaves
# A branch spread over the die keeps leaves near its root that end far before its latest sink, such
# as the stand-in's leaves by the root mux, which unpadded end past the 0.6 ns skew limit before
# the tree's latest sink at ss (runs/respin-01.rst). Each leaf whose sinks start over 0.45 ns
# before the latest sink gets delay cells from the balance's table ahead of it, aimed at 0.3 ns short of the latest,
# as the grade does for its port gates. Leaves of an SRAM clock pin are left alone, because a later
# macro clock takes from the SRAM inputs' hold margin.
set mux [$block findInst u_clk_rst.u_mux_lane.u_cell]
set latest [balance_walk $mux clk_lane slow]
set padded 0
set leaves {}
foreach inst [$block getInsts] {
  if {![string match ctree_* [$inst getName]] || [string match ctree_macro_* [$inst getName]]} continue
  set output [balance_output $inst]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set sinks 0
  set macro 0
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[[$load getMaster] getType] eq "BLOCK"} {
      set macro 1
    } elseif {![string match ctree_* [$load getName]] && ![string match *sdlclkp* [[$load getMaster] getName]] && ![string match *_pad* [$load getName]]} {
      incr sinks
    }
  }
  if {$sinks && !$macro} {
    lappend leaves $inst
  }
}
foreach leaf $leaves {
  set earliest [grade_earliest $leaf clk_lane slow]
  if {$earliest eq "" || $latest - $earliest < 0.45} continue
  utl::info FLW 998 [format "%s: sinks from %.3f ns, the latest sink at %.3f ns" [$leaf getName] $earliest $latest]
  incr padded [grade_pads $leaf [expr {$latest - 0.3 - $earliest}] 0.2]
}
utl::info FLW 999 "$padded delay cells ahead of [llength $leaves] leaves' early ones"
detailed_placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement

# port path cells beside their pins again, after the hold repair above
source $::env(PROJECT_DIR)/flow/85mhz/port_paths.tcl
source $::env(PROJECT_DIR)/flow/respin/port_drive.tcl
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/5_2_respin_drc.rpt -verbose 1
global_connect
trim_extract $rules $reports
clock_balance_report slow
foreach side {max min} {
  report_worst_slack -$side -digits 3
}
