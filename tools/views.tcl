set step $::env(VIEW_STEP)
set out $::env(VIEW_OUT)
set header $::env(VIEW_HEADER)
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : "ss"}]
set mode [expr {[info exists ::env(VIEW_MODE)] ? $::env(VIEW_MODE) : "func"}]
set_thread_count $::env(VIEW_THREADS)

# the tool's first line names it; the views carry the project's own
proc replace_header {file comment} {
  set handle [open $file r]
  set text [read $handle]
  close $handle
  set first [string first "\n" $text]
  if {![string match "*generated-by:*" [string range $text 0 $first]]} {
    error "$file: no generator line to replace"
  }
  set handle [open $file w]
  puts -nonewline $handle "$comment[string range $text $first end]"
  close $handle
}

# the abstract blocks every layer in use over the whole die, met5 too, which would bury the supply
# pins. Since met5 holds only the horizontal supply straps and fill, it is blocked between the straps.
proc open_met5 {raw lef} {
  set handle [open $raw r]
  set lines [split [read $handle] "\n"]
  close $handle
  set straps {}
  set supplies {}
  set section ""
  set layer ""
  foreach line $lines {
    if {[regexp {^  SIZE ([0-9.]+) BY ([0-9.]+)} $line -> width height]} continue
    if {[string match "  OBS*" $line]} break
    if {[regexp {^  PIN (\S+)} $line -> section]} {
      set layer ""
      continue
    }
    if {[regexp {^    USE (POWER|GROUND)} $line]} {
      lappend supplies $section
    }
    if {[regexp {^ +LAYER (\S+) ;} $line -> layer]} continue
    if {$layer eq "met5" && [regexp {^ +RECT +(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
      lappend straps [list $y0 $y1 $x0 $x1 $section]
    }
  }
  set open {}
  set below 0
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap y0 y1 x0 x1 net
    if {$net ni $supplies || $y0 < $below} {
      error "$raw: met5 shape of $net at y $y0 is no horizontal supply strap"
    }
    if {$y0 > $below} {
      lappend open [list 0 $below $width $y0]
    }
    if {$x0 > 0} {
      lappend open [list 0 $y0 $x0 $y1]
    }
    if {$x1 < $width} {
      lappend open [list $x1 $y0 $width $y1]
    }
    set below $y1
  }
  if {$below < $height} {
    lappend open [list 0 $below $width $height]
  }

  set handle [open $lef w]
  set in_obs 0
  set skip 0
  foreach line [lrange $lines 0 end-1] {
    if {[string match "  OBS*" $line]} {
      set in_obs 1
    }
    if {$in_obs && [regexp {^ +LAYER (\S+) ;} $line -> layer]} {
      set skip [expr {$layer eq "met5"}]
      if {$skip} {
        puts $handle $line
        foreach box $open {
          puts $handle "     RECT  [join $box] ;"
        }
        continue
      }
    }
    if {$in_obs && [string match "  END*" $line]} {
      set in_obs 0
      set skip 0
    }
    if {!$skip} {
      puts $handle $line
    }
  }
  close $handle
}

# one corner a session, because with several corners loaded the fast view takes the slow
# clock-to-output and hides hold misses at the chip level
set cell_libs {ss sky130_fd_sc_hd__ss_100C_1v60 tt sky130_fd_sc_hd__tt_025C_1v80 ff sky130_fd_sc_hd__ff_n40C_1v95}
set rc_rules {ss max tt nom ff min}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/[dict get $cell_libs $corner].lib
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)
set rc [dict get $rc_rules $corner]

if {$step eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/demod_lane.lef.raw
  write_verilog $out/demod_lane.v
  open_met5 $out/demod_lane.lef.raw $out/demod_lane.lef
  file delete $out/demod_lane.lef.raw
  replace_header $out/demod_lane.lef "# $header"
  exit
}

# timing steps: the corner's parasitics and the sign-off constraints of the mode, the files of
# VIEW_SDC in order (the design's SDC, then the macros' clock pins)
proc read_view_sdc {} {
  if {![llength $::env(VIEW_SDC)]} {
    error "VIEW_SDC names no file"
  }
  foreach file $::env(VIEW_SDC) {
    read_sdc $file
  }
}

read_spef $out/demod_lane.$rc.spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1

if {$step eq "lib"} {
  # without the clock pins' driver, which the model would count into every arc
  set ::env(VIEW_NO_CLOCK_DRIVER) 1
  read_view_sdc
  write_timing_model -library_name demod_lane_${mode}_${corner} $out/demod_lane.$mode.$corner.lib
  replace_header $out/demod_lane.$mode.$corner.lib "/* $header */"
  exit
}

if {$step eq "sdc"} {
  read_view_sdc
  write_sdc $out/demod_lane.$mode.$corner.sdc
  replace_header $out/demod_lane.$mode.$corner.sdc "# $header"
  exit
}

error "VIEW_STEP '$step' is none of lib, sdc, abstract"
