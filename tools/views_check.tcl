set step $::env(CHECK_STEP)
set out $::env(CHECK_OUT)
set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set_thread_count $::env(VIEW_THREADS)

# corner as in the view step
set cell_libs {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}
set rc_rules {ss max tt nom ff min}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cell_libs $corner].lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
read_spef $::env(VIEW_OUT)/demod_lane.[dict get $rc_rules $corner].spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

if {$step eq "flat"} {
  # the model's own setting: no driver on the clock pins
  set ::env(VIEW_NO_CLOCK_DRIVER) 1
  foreach file $::env(VIEW_SDC) {
    read_sdc $file
  }

  # report_checks, because find_timing_paths -from a port did not return in this tool
  set reports {}
  foreach name $::env(CHECK_PORTS) {
    set port [get_ports $name]
    set side [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
    foreach edge {rise fall} {
      foreach delay {max min} {
        # several endpoints, since a macro pin's own hold uncertainty can hide the largest constraint
        with_output_to_variable text {
          report_checks -${edge}_$side $port -path_delay $delay -group_path_count 10 \
            -endpoint_path_count 1 -format json
        }
        lappend reports "{\"port\": \"$name\", \"edge\": \"$edge\", \"delay\": \"$delay\", \"report\": $text}"
      }
    }
  }
  set handle [open $out w]
  puts $handle "\[\n[join $reports ",\n"]\n\]"
  close $handle
  exit
}

if {$step ne "constraints"} {
  error "CHECK_STEP '$step' is neither flat nor constraints"
}

# objects by kind and name, other words as they stand
proc object_name {word} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} $word -> kind]} {
    if {[llength [get_clocks -quiet $word]]} {
      return "clock:$word"
    }
    return $word
  }
  switch -- $kind {
    Clock {
      return "clock:[get_name $word]"
    }
    LibertyCell {
      return "lib_cell:[get_name $word]"
    }
    Port {
      return "port:[get_full_name $word]"
    }
    Pin {
      return "pin:[get_full_name $word]"
    }
    default {
      return "[string tolower $kind]:[get_full_name $word]"
    }
  }
}

# one line a command: name, then each flag or value as one field, object lists expanded
set trace {}
set traced {create_clock set_clock_uncertainty set_propagated_clock set_clock_groups set_clock_latency
  set_case_analysis set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_max_transition set_load set_driving_cell set_input_transition
  set_timing_derate}
foreach command $traced {
  rename ::$command ::traced_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set fields [list COMMAND]
    foreach word $args {
      if {[string match "-*" $word] && ![string is double $word]} {
        lappend fields $word
      } else {
        lappend fields [join [lmap item $word {object_name $item}] " "]
      }
    }
    lappend ::trace [join $fields "\t"]
    uplevel 1 [list ::traced_COMMAND {*}$args]
  }]
}
# CHECK_SDC lists the files to read, in order
if {![llength $::env(CHECK_SDC)]} {
  error "CHECK_SDC names no file"
}
foreach file $::env(CHECK_SDC) {
  read_sdc $file
}

set handle [open $out w]
puts $handle [join $trace "\n"]
close $handle
