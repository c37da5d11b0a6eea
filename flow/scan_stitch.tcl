set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chains 16
# chains run by tree, late tree first, then along 40 um bands of the die
set band [expr {40.0 * $dbu}]
set tree_order {lane fec apb}
set root_ports {clk_lane lane clk_fec fec pclk apb}

proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc scan_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc scan_is_buffer {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]
}

# the net that carries an input port to the logic, past a port buffer
proc scan_port_net {block port} {
  set net [[$block findBTerm $port] getNet]
  set loads [scan_loads $net]
  if {[llength $loads] == 1 && [scan_is_buffer [[lindex $loads 0] getInst]]} {
    set net [[[lindex $loads 0] getInst] findITerm X]
    set net [$net getNet]
  }
  return $net
}

# the tree of a clock pin, traced back through buffers and clock gates to its root
proc scan_tree {net} {
  upvar #0 root_ports_map ports
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[dict exists $ports [$bterm getName]]} {
        return [dict get $ports [$bterm getName]]
      }
    }
    set driver [scan_driver $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match *mux2* $master]} {
      set net [[$inst findITerm A0] getNet]
    } elseif {[string match *dlclkp* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {(buf|inv)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return none
    }
  }
  return none
}
set ::root_ports_map $root_ports

# drop a cell whose outputs nothing reads any more, and what only fed it
proc scan_sweep {inst} {
  if {![regexp {__(buf|clkbuf|conb)_} [[$inst getMaster] getName]]} return
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial]} continue
    if {[$iterm isOutputSignal]} {
      if {[llength [scan_loads $net]] || [llength [$net getBTerms]]} return
    } else {
      lappend inputs $net
    }
  }
  set outputs [lmap iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    $iterm getNet
  }]
  odb::dbInst_destroy $inst
  foreach net $outputs {
    odb::dbNet_destroy $net
  }
  foreach net $inputs {
    set driver [scan_driver $net]
    if {$driver ne "NULL"} {
      scan_sweep [$driver getInst]
    }
  }
}

# the scan flops and their trees
set flops {}
set unknown {}
foreach inst [$block getInsts] {
  if {![regexp {^sky130_fd_sc_hd__s(e)?df} [[$inst getMaster] getName]]} continue
  set tree [scan_tree [[$inst findITerm CLK] getNet]]
  if {$tree eq "none"} {
    lappend unknown [$inst getName]
  }
  dict set flops $inst $tree
}
if {[llength $unknown]} {
  utl::error FLW 930 "scan flops on no known clock tree: [lrange $unknown 0 9]"
}

# a flop whose output feeds only the data pin of one flop on its clock net is followed by that
# flop, so that no chain ends on a synchroniser's first stage
set next {}
set has_prev {}
dict for {inst tree} $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads [scan_loads $net]
  if {[llength $loads] != 1} continue
  set load [lindex $loads 0]
  set other [$load getInst]
  if {![dict exists $flops $other] || [[$load getMTerm] getName] ne "D" || $other eq $inst} continue
  if {[[$inst findITerm CLK] getNet] ne [[$other findITerm CLK] getNet]} continue
  dict set next $inst $other
  dict set has_prev $other 1
}

set units {}
dict for {inst tree} $flops {
  if {[dict exists $has_prev $inst]} continue
  set members [list $inst]
  set at $inst
  while {[dict exists $next $at]} {
    set at [dict get $next $at]
    lappend members $at
  }
  lassign [$inst getLocation] x y
  set row [expr {int(($y - [[$block getCoreArea] yMin]) / $band)}]
  set key_x [expr {$row % 2 ? -$x : $x}]
  lappend units [list [lsearch $tree_order $tree] [expr {-$row}] $key_x $members $tree]
}
set counted [tcl::mathop::+ {*}[lmap unit $units {llength [lindex $unit 3]}]]
if {$counted != [dict size $flops]} {
  utl::error FLW 931 "units hold $counted flops of [dict size $flops]: a loop among the flops"
}
set units [lsort -integer -index 2 $units]
set units [lsort -integer -index 1 $units]
set units [lsort -integer -index 0 $units]

# cut into chains at unit boundaries
set target [expr {int(ceil([dict size $flops] / double($chains)))}]
set chain_units {}
set current {}
set length 0
foreach unit $units {
  lappend current $unit
  incr length [llength [lindex $unit 3]]
  if {$length >= $target && [llength $chain_units] < $chains - 1} {
    lappend chain_units $current
    set current {}
    set length 0
  }
}
lappend chain_units $current
if {[llength $chain_units] != $chains} {
  utl::error FLW 932 "made [llength $chain_units] chains, not $chains"
}

# stitch
set test_mode [scan_port_net $block test_mode]
set latch_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set gate_master [$db findMaster sky130_fd_sc_hd__and2_2]
set report [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set from [scan_port_net $block "scan_in\[$chain\]"]
  set previous NULL
  set previous_tree ""
  set length 0
  foreach unit [lindex $chain_units $chain] {
    set tree [lindex $unit 4]
    foreach flop [lindex $unit 3] {
      if {$previous ne "NULL" && $tree ne $previous_tree} {
        # lockup latch: open while the late tree's clock is low, so the early tree takes the
        # bit half a cycle after the late one launched it
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
        [$latch findITerm D] connect $from
        [$latch findITerm GATE_N] connect [[$previous findITerm CLK] getNet]
        set from [odb::dbNet_create $block "scan_lockup_${chain}_${latches}_q"]
        [$latch findITerm Q] connect $from
        puts $report "chain $chain lockup [$latch getName] $previous_tree -> $tree"
        incr latches
      }
      [$flop findITerm SCD] connect $from
      set from [[$flop findITerm Q] getNet]
      if {$from eq "NULL"} {
        set from [odb::dbNet_create $block "scan_q_[$flop getName]"]
        [$flop findITerm Q] connect $from
      }
      puts $report "chain $chain flop [$flop getName] $tree"
      set previous $flop
      set previous_tree $tree
      incr length
    }
  }

  # scan_out gated by test_mode, in place of the RTL's constant
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [scan_driver $out_net]
  set gate_net $out_net
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {[scan_is_buffer $inst] && [llength [scan_loads $out_net]] == 0} {
      set input [$inst findITerm A]
      set old [$input getNet]
      $input disconnect
      set gate_net [odb::dbNet_create $block "scan_out_${chain}_gated"]
      $input connect $gate_net
      set old_driver [scan_driver $old]
      if {$old_driver ne "NULL"} {
        scan_sweep [$old_driver getInst]
      }
    } else {
      $driver disconnect
      scan_sweep $inst
    }
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$chain"]
  lassign [$previous getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect $from
  [$gate findITerm B] connect $test_mode
  [$gate findITerm X] connect $gate_net
  puts $report "chain $chain length $length"
  utl::info FLW 933 "chain $chain: $length flops"
}
close $report
global_connect
utl::info FLW 934 "[dict size $flops] scan flops in $chains chains, $latches lockup latches"
