set script_name reset_assert
set default_corners {}
source [file join [file dirname [info script]] read_layout.tcl]

# The sign-off times the lane reset's release alone, as recovery and removal. Its assertion reaches
# u_coef through the clear pins, so the arcs from clear to output are turned on here and the
# paths through them are timed like any other at the macro's pins.
set sta_preset_clear_arcs_enabled 1
source [file join [file dirname [info script]] read_timing.tcl]
if {$mode ne "func"} {
  measure_fail $script_name "the lane reset synchroniser is bypassed in shift; MODE must be func"
}
set corner $corners

proc is_constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# the same hold uncertainty and margin as the SRAM inputs' measurement
set uncertainty 0.05
set required_hold 0.10

# u_coef's macro and its inputs
set macro ""
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] eq "macro" && [string match "u_coef.*" [$inst getName]]} {
    set macro [$inst getName]
  }
}
if {$macro eq ""} {
  measure_fail $script_name "no macro of u_coef in $layout"
}
set pins {}
set clocks {}
foreach pin [get_pins -of_objects [get_cells $macro] -filter "direction == input"] {
  if {[regexp {^clk[0-9]$} [get_property $pin lib_pin_name]]} {
    lappend clocks $pin
  } else {
    lappend pins $pin
  }
}
set_clock_uncertainty -hold $uncertainty $clocks

# and the enables of its port gates
set gate_pins [get_pins -quiet u_coef.g_gate*.u_gate.u_cell/GATE]
if {![llength $gate_pins]} {
  measure_fail $script_name "no port gate of u_coef in $layout"
}
set pins [concat $pins $gate_pins]

# the lane reset synchroniser: no asynchronous pin of its flops may follow rst_n
set stages [get_cells -quiet {u_clk_rst.u_rsync_lane.stage*}]
if {[llength $stages] < 2} {
  measure_fail $script_name "[llength $stages] cells match the lane reset synchroniser's stages"
}
set direct {}
foreach stage $stages {
  foreach pin [get_pins -of_objects $stage -filter "direction == input"] {
    if {[regexp {^(RESET_B|SET_B)$} [get_property $pin lib_pin_name]]} {
      if {![is_constant $pin]} {
        lappend direct [get_full_name $pin]
      }
    }
  }
}

# paths to the macro's inputs that start at a stage, both checks, worst per pin. Such a path
# reaches the macro only through a clear or preset pin, so up to 200 paths an endpoint are read
# to find it among those from the registers behind the macro.
set reached {}
set starts {}
set seen {}
foreach delay {min max} {
  foreach path [find_timing_paths -to $pins -path_delay $delay -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 200 -unique_paths_to_endpoint -slack_max 1e30] {
    set pin [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![dict exists $seen $pin $delay] || $slack > [dict get $seen $pin $delay]} {
      dict set seen $pin $delay $slack
    }
    set start [get_full_name [get_property $path startpoint]]
    if {![string match {u_clk_rst.u_rsync_lane.stage*} $start]} continue
    dict set starts $start 1
    if {![dict exists $reached $pin $delay] || $slack < [dict get $reached $pin $delay]} {
      dict set reached $pin $delay $slack
    }
  }
}
set stage_name [join [dict keys $starts] ", "]

# a pin reached at setup whose path from a stage lies beyond the 200 read for hold has at least
# the largest hold slack among them
set bounded {}
dict for {pin checks} $reached {
  if {![dict exists $checks min] && [dict exists $seen $pin min]} {
    dict set reached $pin min [dict get $seen $pin min]
    dict set bounded $pin 1
  }
}

# report
puts "  paths from $stage_name through clear and preset arcs to $macro, $corner; hold with $uncertainty ns uncertainty, required >= $required_hold ns"
puts [format "  %-32s %12s %12s" pin "setup ns" "hold ns"]
set misses {}
foreach pin [lsort [dict keys $reached]] {
  set setup -
  set hold -
  set verdict ""
  if {[dict exists $reached $pin max]} {
    set setup [format %.3f [dict get $reached $pin max]]
    if {$setup < 0} {
      lappend misses "$pin setup $setup"
      set verdict " MISSED"
    }
  }
  if {[dict exists $reached $pin min]} {
    set hold [format %.3f [dict get $reached $pin min]]
    if {$corner ne "ss" && $hold < $required_hold} {
      lappend misses "$pin hold $hold"
      set verdict " MISSED"
    }
    if {[dict exists $bounded $pin]} {
      set hold ">= $hold"
    }
  }
  set shown [expr {[string match $macro/* $pin] ? [lindex [split $pin /] end] : $pin}]
  puts [format "  %-32s %12s %12s%s" $shown $setup $hold $verdict]
}
foreach pin $direct {
  puts "  $pin follows rst_n without a clock MISSED"
}

# csb0 and web0 carry the write, so the reset must be seen to reach both in both checks
foreach needed {csb0 web0} {
  foreach delay {min max} {
    if {![dict exists $reached $macro/$needed $delay]} {
      lappend misses "$needed not reached from the synchroniser ($delay)"
    }
  }
}
if {[llength $direct]} {
  puts "$script_name: FAIL (func) the lane reset synchroniser is cleared by rst_n without a clock ([llength $direct] pins, e.g. [lindex $direct 0]), so the reset reaches $macro between edges, $corner"
  exit 1
}
if {[llength $misses]} {
  puts "$script_name: FAIL (func) [llength $misses] misses at $macro, $corner, e.g. [lindex $misses 0]"
  exit 1
}
set worst_hold ""
set worst_setup ""
dict for {pin checks} $reached {
  if {[dict exists $checks min] && ($worst_hold eq "" || [dict get $checks min] < $worst_hold)} {
    set worst_hold [dict get $checks min]
  }
  if {[dict exists $checks max] && ($worst_setup eq "" || [dict get $checks max] < $worst_setup)} {
    set worst_setup [dict get $checks max]
  }
}
puts [format "$script_name: PASS (func) the lane reset reaches %d inputs of %s and its port gates from its clocked stage alone; setup %.3f ns, hold %.3f ns, %s" \
        [dict size $reached] $macro $worst_setup $worst_hold $corner]
