set script_name clock_report
set default_corners {}
source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] read_timing.tcl]

# limits per tree
set limits {
  lane {port clk_lane insertion 3.5 skew 0.6}
  fec  {port clk_fec  insertion 3.0 skew 0.5}
  apb  {port pclk     insertion 3.0 skew 0.5}
}
# a built tree drives leaf clusters far smaller than this, so a larger net means no tree was built.
set max_tree_fanout 100

# tree walk
proc pin_loads {pin} {
  set loads {}
  set net [$pin net]
  if {$net eq "NULL"} {
    return {}
  }
  foreach other [get_pins -of_objects $net] {
    if {[get_property $other direction] in {input inout}} {
      lappend loads $other
    }
  }
  return $loads
}

# antenna diodes
proc drives_nothing {inst} {
  expr {![llength [get_pins -of_objects $inst -filter "direction == output"]]}
}

proc is_buffer_or_inverter {inst} {
  set cell [$inst liberty_cell]
  expr {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])}
}

# outputs through buffers, inverters, muxes and gates
proc passed_to {pin} {
  set outputs {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "combinational"} {
      lappend outputs [$edge to_pin]
    }
  }
  $edges finish
  return $outputs
}

# root mux of each tree
set roots {}
foreach {tree limit} $limits {
  set bterm [$block findBTerm [dict get $limit port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    measure_fail $script_name "no connected port [dict get $limit port]"
  }
  set front [get_pins -of_objects [get_nets [[$bterm getNet] getName]] -filter "direction == input"]
  set found {}
  for {set depth 0} {$depth < 16 && [llength $front]} {incr depth} {
    set next {}
    foreach pin $front {
      set inst [$pin instance]
      if {[is_buffer_or_inverter $inst]} {
        foreach out [passed_to $pin] {
          lappend next {*}[pin_loads $out]
        }
      } elseif {![drives_nothing $inst]} {
        lappend found $pin
      }
    }
    set front $next
  }
  if {[llength $found] != 1} {
    measure_fail $script_name "[dict get $limit port] reaches [llength $found] cells past its buffers, not one root mux"
  }
  set mux_input [lindex $found 0]
  set mux_outputs [passed_to $mux_input]
  if {[llength $mux_outputs] != 1} {
    measure_fail $script_name "[get_full_name $mux_input] is no root mux input"
  }
  dict set roots $tree [lindex $mux_outputs 0]
  puts [format "  %-5s tree: root mux %s (from %s)" $tree [get_full_name [[lindex $mux_outputs 0] instance]] [dict get $limit port]]
}

# sinks below each root
set sinks {}
set strays {}
set unbuilt {}
set macro_pins_total 0
foreach inst [get_cells *] {
  if {[get_property $inst ref_name] in $macro_masters} {
    foreach pin [get_pins -of_objects $inst] {
      if {[regexp {^clk[0-9]*$} [get_property $pin lib_pin_name]]} {
        incr macro_pins_total
      }
    }
  }
}
dict for {tree root} $roots {
  set tree_sinks {}
  set macro_pins 0
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach driver $front {
      set loads [pin_loads $driver]
      if {[llength $loads] > $max_tree_fanout} {
        lappend unbuilt "[get_full_name $driver] ([llength $loads] loads)"
      }
      foreach pin $loads {
        set inst [$pin instance]
        if {[get_property $inst ref_name] in $macro_masters} {
          lappend tree_sinks $pin
          incr macro_pins
          continue
        }
        set outputs [passed_to $pin]
        if {[llength $outputs]} {
          lappend next {*}$outputs
        } elseif {[get_property $pin is_register_clock]} {
          lappend tree_sinks $pin
        } elseif {![drives_nothing $inst]} {
          lappend strays [get_full_name $pin]
        }
      }
    }
    set front $next
  }
  dict set sinks $tree $tree_sinks
  dict set macro_count $tree $macro_pins
}

# registers on no tree
set on_trees {}
dict for {tree tree_sinks} $sinks {
  foreach pin $tree_sinks {
    dict set on_trees [get_full_name $pin] $tree
  }
}
set off_trees {}
foreach pin [all_registers -clock_pins] {
  if {[llength [passed_to $pin]]} continue
  if {![dict exists $on_trees [get_full_name $pin]]} {
    lappend off_trees [get_full_name $pin]
  }
}

# faults of the tree's structure, which fail it like a missed limit
set faults {}
if {[llength $unbuilt]} {
  lappend faults "no clock tree built: [llength $unbuilt] tree nets drive over $max_tree_fanout pins, e.g. [lindex $unbuilt 0]"
}
if {[llength $off_trees]} {
  lappend faults "[llength $off_trees] register clock pins hang on none of the three trees, e.g. [lindex $off_trees 0]"
}
if {[llength $strays]} {
  puts "  note: [llength $strays] clock loads are neither sinks nor tree cells, e.g. [lindex $strays 0]"
}
if {[dict get $macro_count lane] != 16 || $macro_pins_total != 16} {
  lappend faults "the lane tree reaches [dict get $macro_count lane] of the $macro_pins_total macro clock pins; the specification has 16, all on it"
}

# late arrival of the rising source edge per corner
proc sink_arrivals {pin clock} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner path_clock]} continue
      if {$path_clock ne $clock} continue
      set time [$path arrival]
      if {![dict exists $found $corner] || $time > [dict get $found $corner]} {
        dict set found $corner $time
      }
    }
    $paths finish
  }
  return $found
}

# insertion and skew
sta::worst_slack_cmd max
set problems {}
set misses 0
puts [format "  %-5s %-6s %6s %10s %10s %8s %8s  %s" tree corner sinks "insert ns" "limit" "skew ns" "limit" "latest / earliest sink"]
dict for {tree limit} $limits {
  # in shift every tree is timed from scan_clk
  set clock [expr {$mode eq "shift" ? "scan_clk" : [dict get $limit port]}]
  set tree_sinks [dict get $sinks $tree]
  if {![llength $tree_sinks]} {
    lappend problems "the $tree tree has no sinks"
    continue
  }
  set late {}
  set missing {}
  foreach pin $tree_sinks {
    set arrivals [sink_arrivals $pin $clock]
    foreach corner $corners {
      if {![dict exists $arrivals $corner]} {
        lappend missing [get_full_name $pin]
        continue
      }
      dict lappend late $corner [list [expr {[dict get $arrivals $corner] * 1e9}] $pin]
    }
  }
  if {[llength $missing]} {
    lappend problems "$clock has no arrival at [llength $missing] sink pins of the $tree tree, e.g. [lindex $missing 0]"
    continue
  }
  foreach corner $corners {
    set sorted [lsort -real -index 0 [dict get $late $corner]]
    lassign [lindex $sorted end] latest latest_pin
    lassign [lindex $sorted 0] earliest earliest_pin
    set skew [expr {$latest - $earliest}]
    set verdict ""
    if {$latest > [dict get $limit insertion]} {
      append verdict " INSERTION MISSED"
      incr misses
    }
    if {$skew > [dict get $limit skew]} {
      append verdict " SKEW MISSED"
      incr misses
    }
    puts [format "  %-5s %-6s %6d %10.3f %10.3f %8.3f %8.3f  %s / %s%s" $tree $corner [llength $sorted] \
      $latest [dict get $limit insertion] $skew [dict get $limit skew] \
      [get_full_name $latest_pin] [get_full_name $earliest_pin] $verdict]
  }
  if {$tree eq "lane"} {
    puts "        the lane tree holds [dict get $macro_count lane] macro clock pins"
  }
}

# verdict
foreach problem [concat $faults $problems] {
  puts "$script_name: $problem"
}
if {[llength $problems]} {
  puts "$script_name: ERROR ($mode, $corners) the figures can't be computed"
  exit 2
}
if {$misses || [llength $faults]} {
  set limits_missed [expr {$misses == 1 ? "1 limit missed" : "$misses limits missed"}]
  set tree_faults [expr {[llength $faults] == 1 ? "1 fault" : "[llength $faults] faults"}]
  puts "$script_name: FAIL ($mode, $corners) $limits_missed, $tree_faults of the tree"
  exit 1
}
puts "$script_name: PASS ($mode, $corners)"
