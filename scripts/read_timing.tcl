set corner_libs {ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95}
set mode [measure_env MODE func]
set corners [measure_env CORNERS $default_corners]
if {$mode ni {func shift}} {
  measure_fail $script_name "MODE is '$mode', not func or shift"
}

# one corner a session with its own extraction, as the sign-off times, because several corners in
# one session can mix their clock latencies
if {[llength $corners] != 1} {
  measure_fail $script_name "CORNERS must name one corner (given '$corners')"
}
foreach corner $corners {
  if {![dict exists $corner_libs $corner]} {
    measure_fail $script_name "corner '$corner' is none of ss, tt, ff"
  }
}

# the SRAMs have a typical view only, so it is read at every corner and the constraints derate it
# by 10%.
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner [file join $pdk_ref sky130_fd_sc_hd lib sky130_fd_sc_hd__[dict get $corner_libs $corner].lib]
  foreach sram $srams {
    read_liberty -corner $corner [file join $pdk_ref sky130_sram_macros lib ${sram}_TT_1p8V_25C.lib]
  }
}

# constraints in the mode, clocks propagated
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
# SDC lists the files in the order read; by default the lane's SDC, then the macros' clock pins,
# to which the lane's SDC gives a hold figure alone
set sdc [measure_env SDC [list [file join $project_dir constraints demod_lane.sdc] \
                               [file join $project_dir constraints macro_clock_pins.sdc]]]
set here [pwd]
cd $project_dir
foreach sdc_file $sdc {
  read_sdc $sdc_file
}
cd $here
set_propagated_clock [all_clocks]

# parasitics
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[measure_env SPEF] ne ""} {
  measure_fail $script_name "SPEF is set, but each corner takes its own extraction (SPEF_SS, SPEF_TT, SPEF_FF)"
}
set spef_read {}
foreach corner $corners {
  set spef [measure_env SPEF_[string toupper $corner]]
  if {$spef eq ""} continue
  if {![file exists $spef]} {
    measure_fail $script_name "no SPEF file $spef"
  }
  read_spef -corner $corner $spef
  lappend spef_read $corner
  puts "$script_name: $corner parasitics from $spef"
}
if {[llength $spef_read] == [llength $corners]} {
  set parasitics "extracted (SPEF)"

  # A SPEF cut short at a net boundary reads without an error, so every driver that has a load
  # must be annotated. Unused macro outputs, ports and tie cells drive nothing and are left out.
  sta::with_output_to_variable report { report_parasitic_annotation -report_unannotated }
  set bare {}
  foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[llength [get_pins -quiet $name]]} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[llength [get_ports -quiet $name]]} {
      set net [get_nets -quiet $name]
    } else {
      lappend bare $name
      continue
    }
    if {[llength $net] && ([llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ||
                           [llength [get_ports -quiet -of_objects $net -filter "direction == output"]])} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    measure_fail $script_name "[llength $bare] drivers with loads have no parasitics in $spef, e.g. [lrange $bare 0 2]"
  }
} elseif {$routed && [measure_env PARASITICS] ne "estimate"} {
  measure_fail $script_name "the layout is routed but no SPEF was given (or set PARASITICS=estimate)"
} else {
  source [file join $platform_dir setRC.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

puts "$script_name: layout [file tail $layout], mode $mode, corners $corners, parasitics $parasitics"
