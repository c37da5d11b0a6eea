set script_name sram_hold_margin
set default_corners {}
source [file join [file dirname [info script]] read_layout.tcl]

# one corner a session with its own extraction, tt or ff, where the margin applies
if {[measure_env CORNERS] ni {tt ff}} {
  measure_fail $script_name "CORNERS must be tt or ff (given '[measure_env CORNERS]')"
}
source [file join [file dirname [info script]] read_timing.tcl]

# the constraints put 0.15 ns of hold uncertainty on the macro clock pins. It is set back to 50 ps
# here, so that the margin is read directly.
set uncertainty 0.05
set required 0.10

# macros
set macros {}
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] eq "macro"} {
    lappend macros [$inst getName]
  }
}
if {![llength $macros]} {
  measure_fail $script_name "no macros in $layout"
}

# inputs by macro and pin group
set groups {}
foreach name [lsort $macros] {
  set clocks {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    set pin_name [get_property $pin lib_pin_name]
    if {[regexp {^clk[0-9]$} $pin_name]} {
      lappend clocks $pin
      continue
    }
    regsub {\[[0-9]+\]$} $pin_name "" group
    dict lappend groups [list $name $group] $pin
  }
  if {[llength $clocks] != 2} {
    measure_fail $script_name "$name has [llength $clocks] clock pins, not 2"
  }
  set_clock_uncertainty -hold $uncertainty $clocks
}

# tied or case-analysis inputs
proc is_constant {pin} {
  expr {[sta::pin_sim_logic_value $pin] in {0 1}}
}

# least slack per group and corner
set all_pins [concat {*}[dict values $groups]]
set least {}
set unchecked {}
set constants {}
foreach corner $corners {
  set found {}
  foreach end [find_timing_paths -to $all_pins -path_delay min -corner $corner \
                 -group_path_count [expr {[llength $all_pins] * 4}] -endpoint_path_count 1 -slack_max 1e30] {
    set pin [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
      dict set found $pin $slack
    }
  }
  dict for {key pins} $groups {
    foreach pin $pins {
      set name [get_full_name $pin]
      if {![dict exists $found $name]} {
        if {[is_constant $pin]} {
          dict set constants $name [sta::pin_sim_logic_value $pin]
        } else {
          lappend unchecked "$name ($corner)"
        }
        continue
      }
      set slack [dict get $found $name]
      if {![dict exists $least $corner $key] || $slack < [lindex [dict get $least $corner $key] 0]} {
        dict set least $corner $key [list $slack $name]
      }
    }
  }
}

# report
puts "  margin = hold slack with $uncertainty ns uncertainty, required >= $required ns (estimates: typical-only SRAM model)"
puts [format "  %-28s %-7s %-6s %10s  %s" macro group corner "margin ns" "worst pin"]
set misses 0
set worst ""
dict for {corner keys} $least {
  foreach key [lsort [dict keys $keys]] {
    lassign $key name group
    lassign [dict get $keys $key] slack pin
    set verdict ""
    if {$slack < $required} {
      set verdict " MISSED"
      incr misses
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin $corner]
    }
    puts [format "  %-28s %-7s %-6s %10.3f  %s%s" $name $group $corner $slack [lindex [split $pin /] end] $verdict]
  }
}

if {[dict size $constants]} {
  set held [lsort [dict keys $constants]]
  puts "  [llength $held] inputs held constant in $mode (no hold check), e.g. [lrange $held 0 3]"
}
if {[llength $unchecked]} {
  puts "$script_name: [llength $unchecked] macro inputs have no hold check and are not constant, e.g. [lrange $unchecked 0 3]"
  puts "$script_name: ERROR ($mode) the margin can't be computed at every pin"
  exit 2
}
if {$worst eq ""} {
  measure_fail $script_name "no hold check at any macro input"
}
lassign $worst slack pin corner
if {$misses} {
  puts [format "$script_name: FAIL ($mode) least margin %.3f ns (estimate) at %s, %s; %d pin groups under %.2f ns" $slack $pin $corner $misses $required]
  exit 1
}
puts [format "$script_name: PASS ($mode) least margin %.3f ns (estimate) at %s, %s; required %.2f ns" $slack $pin $corner $required]
