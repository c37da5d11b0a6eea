# release 1.5's lane tree trim, then two steps on the routed database
source $::env(PROJECT_DIR)/flow/compact/trim.tcl
global_route -start_incremental

# port path cells beside their pins
# Hold repair after the tree and the router's repair put delay cells on the port paths where their
# nets ran, so the move is repeated on the routed database. It destroys the moved cells' wires.
source $::env(PROJECT_DIR)/flow/85mhz/port_paths.tcl

set block [ord::get_db_block]

# sharp clock edges
# The port registers at the west edge and the SRAM clock pins behind their gates' far leaf
# buffers took up to 229 ps and 486 ps of clock slew at ss (143 and 317 ps at tt, where the
# sign-off allows 150 ps at registers). At the registers the cause was the hub ahead of the leaf,
# which the balance had slowed to an inv_6 with a 0.68 ns edge at tt, and a larger leaf made that
# worse. So where register pins see over 0.2 ns at ss and their leaf's input edge is over 0.45 ns,
# the hub gets the next faster inverter; otherwise the leaf gets the next size of its cell. An SRAM
# clock pin over 0.3 ns gets a clkbuf_8 beside it.
set leaf_sizes {
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
  sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
}
set sharpened 0
set resized {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [get_cells -of_objects $pin]
  if {[string match *sdlclkp* [get_property $inst ref_name]] || [get_property $pin slew_max] <= 0.2} continue
  set leaf [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]]
  if {![string match ctree_* [get_full_name $leaf]]} continue
  set leaf_input [get_pins -of_objects $leaf -filter "direction == input"]
  set hub [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $leaf_input] -filter "direction == output"]]
  set hub_size [lsearch $clock_hub_sizes [get_property $hub ref_name]]
  if {[get_property $leaf_input slew_max] > 0.45 && $hub_size > 0} {
    set name [get_full_name $hub]
    set cell [lindex $clock_hub_sizes [expr {$hub_size - 1}]]
  } else {
    set name [get_full_name $leaf]
    set size [lsearch $leaf_sizes [get_property $leaf ref_name]]
    if {$size < 0 || $size % 3 == 2} continue
    set cell [lindex $leaf_sizes [expr {$size + 1}]]
  }
  if {$name in $resized} continue
  lappend resized $name
  utl::info FLW 980 [format "%s: %s for %s, whose clock slew is %.3f ns" $name $cell [get_full_name $pin] \
    [get_property $pin slew_max]]
  unset_dont_touch $name
  replace_cell $name $cell
  set_dont_touch $name
  incr sharpened
}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ sky130_sram_*"] -filter "name =~ clk*"] {
  if {[get_property $pin slew_max] <= 0.3} continue
  # beside the macro's edge where the pin stands, in the channel
  set iterm [$block findITerm [get_full_name $pin]]
  lassign [$iterm getAvgXY] found x y
  set box [[$iterm getInst] getBBox]
  set dbu [$block getDbUnitsPerMicron]
  if {$y < ([$box yMin] + [$box yMax]) / 2} {
    set y [expr {[$box yMin] - 5 * $dbu}]
  } else {
    set y [expr {[$box yMax] + 5 * $dbu}]
  }
  utl::info FLW 980 [format "%s: a clkbuf_8 beside it, whose clock slew is %.3f ns" [get_full_name $pin] [get_property $pin slew_max]]
  set name ctree_macro_[incr sharpened]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_8 -load_pins $pin -buffer_name $name \
    -net_name ${name}_out -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
  set_dont_touch $buffer
}
utl::info FLW 981 "$sharpened clock cells resized or added for sharp edges"

# early port gate branches
# A gate that clocks an SRAM port and its observation flop is a short branch beside its macro, its
# leaf buffers one for the macro pin and one for the flop. At this layout's denser placement one
# such macro pin and the observation flops of three gates were the tree's earliest sinks, 0.69 to
# 0.74 ns before the latest at ss, past the 0.6 ns skew limit, while some of those gates' other
# sinks ended far later. Each leaf buffer below such a gate whose sinks start over 0.45 ns before
# the latest sink gets delay cells from the balance's table ahead of it, aimed at 0.3 ns short of
# the latest; a sink on the gate's output itself gets them ahead of the gate. This follows the
# sharpening above, whose buffers at the SRAM clock pins make those pins later, and leaves their
# branches alone.
proc grade_earliest {inst clock corner} {
  set earliest ""
  foreach iterm [[[balance_output $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match ctree_* [$load getName]]} {
      set time [grade_earliest $load $clock $corner]
    } else {
      set time [balance_arrival $iterm $clock $corner]
    }
    if {$time ne "" && ($earliest eq "" || $time < $earliest)} {
      set earliest $time
    }
  }
  return $earliest
}

# whether a branch holds a buffer that the sharpening put beside an SRAM clock pin: its wires are
# not extracted yet, and the timing here reads that pin 0.2 ns early
proc grade_sharpened {inst} {
  foreach iterm [[[balance_output $inst] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[string match ctree_macro_* [$load getName]] || ([string match ctree_* [$load getName]] && [grade_sharpened $load])} {
      return 1
    }
  }
  return 0
}

proc grade_pads {inst need least} {
  global clock_pads
  set added 0
  foreach {cell delay} $clock_pads {
    if {$delay < $least} continue
    while {$need - $delay > -0.05} {
      balance_new_pad $cell $inst
      set need [expr {$need - $delay}]
      incr added
      utl::info FLW 977 [format "%s: %s ahead of it" [$inst getName] $cell]
    }
  }
  return $added
}

set mux [$block findInst u_clk_rst.u_mux_lane.u_cell]
set latest [balance_walk $mux clk_lane slow]
set padded 0
# the SRAM port gates, by their instance names
foreach gate [$block getInsts] {
  if {![string match *.g_gate*.u_gate.u_cell [$gate getName]]} continue
  set loads [lmap iterm [[[balance_output $gate] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  foreach iterm $loads {
    set load [$iterm getInst]
    if {[string match ctree_* [$load getName]]} {
      if {[string match ctree_macro_* [$load getName]] || [grade_sharpened $load]} continue
      set earliest [grade_earliest $load clk_lane slow]
      set target $load
    } else {
      set earliest [balance_arrival $iterm clk_lane slow]
      set target $gate
    }
    if {$earliest eq "" || $latest - $earliest < 0.45} continue
    utl::info FLW 979 [format "%s: sinks from %.3f ns, the latest sink at %.3f ns" [$load getName] $earliest $latest]
    incr padded [grade_pads $target [expr {$latest - 0.3 - $earliest}] 0.2]
  }
}
utl::info FLW 978 "$padded delay cells ahead of port gate branches"

detailed_placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $reports/5_2_grade_drc.rpt -verbose 1
global_connect

trim_extract $rules $reports
clock_balance_report slow
foreach side {max min} {
  report_worst_slack -$side -digits 3
}
