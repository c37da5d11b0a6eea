# Report (no verdict) of the setup slack at the macros' inputs on a layout: for each macro, the
# worst setup path into any of its inputs but the clocks, and the setup uncertainty that the
# constraints put on its clock pins. Run once on the design's SDC followed by
# constraints/macro_clock_pins.sdc and once on the design's SDC alone, it shows what the setup
# uncertainty on the macros' clock pins takes from those paths. One corner a session, with its own
# extraction.
# usage: LAYOUT=... MODE=func|shift CORNERS=ss|tt|ff SPEF_<CORNER>=... SDC="FILE ..." openroad -exit scripts/macro_setup.tcl
set script_name macro_setup
set default_corners {}
source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] read_timing.tcl]
set corner $corners

set macros [lsort [lmap inst [$block getInsts] {
  expr {[cell_kind [$inst getMaster]] eq "macro" ? [$inst getName] : [continue]}
}]]
if {[llength $macros] != 8} {
  measure_fail $script_name "[llength $macros] macros in $layout, not 8"
}

set worst {}
foreach name $macros {
  set inputs {}
  foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
    if {![regexp {^clk[0-9]$} [get_property $pin lib_pin_name]]} {
      lappend inputs $pin
    }
  }
  set path [lindex [find_timing_paths -to $inputs -path_delay max -corner $corner -group_path_count 1 \
                      -endpoint_path_count 1] 0]
  if {$path eq ""} {
    measure_fail $script_name "no setup path into $name"
  }
  set slack [get_property $path slack]
  puts [format "MACRO %-20s %8.3f  %s -> %s" $name $slack [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]]]
  if {$worst eq "" || $slack < [lindex $worst 0]} {
    set worst [list $slack $name $inputs]
  }
}
# the worst path in full, which shows the clock uncertainty at the macro's clock pin
report_checks -to [lindex $worst 2] -path_delay max -corner $corner -format full_clock
puts [format "$script_name: worst setup into a macro input %.3f ns (%s), %s %s, constraints %s" \
        {*}[lrange $worst 0 1] $mode $corner [string map [list $project_dir/ ""] $sdc]]
