set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set log [open $::env(ECO_REPORT) w]

proc eco_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "eco: no master $name"
  }
  return $master
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no instance $name"
  }
  return $inst
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc eco_pin {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# a buffer or inverter: one signal input and one output
proc eco_passes {inst} {
  regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate4sd[0-9]|clkdlybuf4s[0-9]+|dlymetal6s[0-9]s)_[0-9]+$} \
    [[$inst getMaster] getName]
}

proc eco_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port behind a net, through buffers and inverters, with the count of inversions
proc eco_source_port {net} {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $inversions]
    }
    set driver [eco_driver $net]
    if {$driver eq "NULL" || ![eco_passes [$driver getInst]]} {
      return [list none $inversions]
    }
    if {[string match *inv* [[[$driver getInst] getMaster] getName]]} {
      incr inversions
    }
    set net [[eco_input [$driver getInst]] getNet]
  }
  return [list none $inversions]
}

# the scan input that a flop's output reaches through buffers (the next member of its chain)
proc eco_chain_next {net} {
  set found {}
  set front [list $net]
  while {[llength $front] > 0} {
    set net [lindex $front 0]
    set front [lrange $front 1 end]
    foreach iterm [eco_loads $net] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match *dlxtn* $master])} {
        lappend found $iterm
      } elseif {[eco_passes $inst] && ![string match *inv* $master]} {
        lappend front [[$inst findITerm X] getNet]
      }
    }
  }
  return $found
}

# every net whose pins change is rerouted
set touched [dict create]
proc eco_touch {net} {
  upvar #0 touched touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# existing cells keep their places
set status [dict create]
foreach inst [$block getInsts] {
  dict set status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# test enable
# every clock gate takes scan_en as its test enable. The OR of test_mode and scan_en stays and
# takes scan_en on both inputs, so this part changes metal only.
set gates {}
foreach inst [$block getInsts] {
  if {[string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set test_or ""
foreach gate $gates {
  set net [[$gate findITerm SCE] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [eco_driver $net]
    if {$driver eq "NULL"} {
      error "eco: the test enable of [$gate getName] has no driver"
    }
    if {![eco_passes [$driver getInst]]} {
      break
    }
    set net [[eco_input [$driver getInst]] getNet]
  }
  if {$test_or eq ""} {
    set test_or [$driver getInst]
  } elseif {[$driver getInst] ne $test_or} {
    error "eco: the clock gates' test enables come from [$test_or getName] and [[$driver getInst] getName]"
  }
}
if {![string match sky130_fd_sc_hd__or2_* [[$test_or getMaster] getName]]} {
  error "eco: the test enable comes from [$test_or getName], not an OR"
}
set sources [dict create]
foreach pin {A B} {
  set net [[$test_or findITerm $pin] getNet]
  lassign [eco_source_port $net] port inversions
  if {$inversions % 2 != 0} {
    error "eco: [$test_or getName]/$pin sees $port inverted"
  }
  dict set sources $port [list $pin $net]
}
if {![dict exists $sources test_mode] || ![dict exists $sources scan_en]} {
  error "eco: [$test_or getName] is not the OR of test_mode and scan_en ([dict keys $sources])"
}
lassign [dict get $sources test_mode] mode_pin mode_net
lassign [dict get $sources scan_en] enable_pin enable_net
set iterm [$test_or findITerm $mode_pin]
$iterm disconnect
$iterm connect $enable_net
eco_touch $mode_net
eco_touch $enable_net
puts $log "test_enable [$test_or getName] ([[$test_or getMaster] getName]) $mode_pin from [$mode_net getName] (test_mode) to [$enable_net getName] (scan_en), [llength $gates] clock gates"

# soft FIFO words
# each word flop loses its write enable: the scan flop with data enable becomes the plain scan
# flop of the same drive, in its old origin, which it fits
set swapped 0
set enable_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![string match {u_soft_fifo.g_word\\\[*\\\].word\\\[*\\\]$*} $name]} {
    continue
  }
  if {![regexp {^sky130_fd_sc_hd__sedfxtp_([0-9]+)$} $master -> drive]} {
    error "eco: word flop $name is $master"
  }
  set new_master [eco_master sky130_fd_sc_hd__sdfxtp_$drive]
  if {[$new_master getWidth] > [[$inst getMaster] getWidth]} {
    error "eco: [$new_master getName] does not fit the site of $name"
  }
  set nets [dict create]
  foreach pin {CLK D Q SCD SCE} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
    eco_touch [dict get $nets $pin]
  }
  set enable [[$inst findITerm DE] getNet]
  dict set enable_nets [$enable getName] $enable
  eco_touch $enable
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $new_master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  incr swapped
}
if {$swapped != 2048} {
  error "eco: $swapped word flops swapped, expected 2048"
}
puts $log "word_flops $swapped swapped to sdfxtp"

# drivers left with no load are removed, back to the logic that still has one
set removed {}
set front [dict values $enable_nets]
while {[llength $front] > 0} {
  set net [lindex $front 0]
  set front [lrange $front 1 end]
  if {[llength [eco_loads $net]] > 0 || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [eco_driver $net]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![eco_passes $inst]} {
      error "eco: [$net getName] lost its loads but is driven by [eco_pin $driver], not a buffer"
    }
    set input [[eco_input $inst] getNet]
    lappend removed "[$inst getName] [[$inst getMaster] getName]"
    odb::dbInst_destroy $inst
    eco_touch $input
    lappend front $input
  }
  dict unset touched [$net getName]
  odb::dbNet_destroy $net
}
puts $log "removed [llength $removed] buffers that drove only the word flops' enables"
foreach line $removed {
  puts $log "  removed $line"
}

# port gate observation
# each port gate's enable is loaded through the gate by a scan flop of its own, placed beside the
# gate and stitched into the chain right after the port's select flop
set observers {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_[a-z_]+\.g_gate[01])\.u_gate\.u_cell$} $name -> port]} {
    lappend observers $port
  }
}
set observers [lsort $observers]
if {[llength $observers] != 7} {
  error "eco: [llength $observers] port gates found, expected 7"
}
set flop_master [eco_master sky130_fd_sc_hd__sdfxtp_1]
set eco_macro_buffered {u_sym.g_gate1}
set new_cells {}
foreach port $observers {
  set gate [eco_inst $port.u_gate.u_cell]
  set select [eco_inst "$port.selected\$_DFF_PP1_"]
  set gated_clock [[$gate findITerm GCLK] getNet]
  set enable [[$gate findITerm GATE] getNet]
  set scan_enable [[$select findITerm SCE] getNet]

  set next [eco_chain_next [[$select findITerm Q] getNet]]
  if {[llength $next] != 1} {
    error "eco: $port.selected leads to [llength $next] scan inputs"
  }
  set next [lindex $next 0]
  set chain_net [$next getNet]

  set flop [odb::dbInst_create $block $flop_master "$port.enable_observed\$_DFF_P_"]
  lassign [$gate getLocation] x y
  $flop setLocation [expr {$x + [[$gate getMaster] getWidth]}] $y
  $flop setPlacementStatus PLACED
  set observed [odb::dbNet_create $block "$port.enable_observed"]

  # the flop's clock is the gate's output net, taken beside the gate, wherever that net is short.
  # Where it runs far to the macro's clock pin, its slew at the gate is over the registers' 150 ps
  # at tt, and the flop takes it through a clock buffer of its own beside the gate, except at the
  # ports in eco_macro_buffered, where that buffer made the flop the lane tree's latest sink; there
  # the macro's clock pin moves behind a clock buffer beside the gate, which leaves the gate's
  # output net short. Each arrangement was timed on this database and is in the ECO's run
  # records; the macro buffer at every far port made u_spec.g_gate1's flop the tree's earliest
  # sink.
  set macro_pins {}
  foreach iterm [eco_loads $gated_clock] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins $iterm
    }
  }
  if {[llength $macro_pins] != 1} {
    error "eco: [$gated_clock getName] reaches [llength $macro_pins] macro pins, expected one"
  }
  set macro_pin [lindex $macro_pins 0]
  lassign [$macro_pin getAvgXY] found pin_x pin_y
  if {!$found} {
    error "eco: [eco_pin $macro_pin] has no location"
  }
  set span [expr {double(abs($pin_x - $x) + abs($pin_y - $y)) / $dbu}]
  set tag [string map {. _} $port]
  if {$span <= 150.0} {
    [$flop findITerm CLK] connect $gated_clock
    puts $log [format "flop clock on the gate's output, macro pin %s %.0f um from the gate" [eco_pin $macro_pin] $span]
  } elseif {[lsearch -exact $eco_macro_buffered $port] >= 0} {
    set clock_buffer [odb::dbInst_create $block [eco_master sky130_fd_sc_hd__clkbuf_8] "eco1_macro_clkbuf_$tag"]
    $clock_buffer setLocation $x $y
    $clock_buffer setPlacementStatus PLACED
    set macro_clock [odb::dbNet_create $block "eco1_macro_clock_$tag"]
    $macro_clock setSigType [$gated_clock getSigType]
    $macro_pin disconnect
    $macro_pin connect $macro_clock
    [$clock_buffer findITerm A] connect $gated_clock
    [$clock_buffer findITerm X] connect $macro_clock
    [$flop findITerm CLK] connect $gated_clock
    lappend new_cells $clock_buffer
    eco_touch $macro_clock
    puts $log [format "flop clock on the gate's output, macro pin %s %.0f um from the gate behind %s" [eco_pin $macro_pin] $span [$clock_buffer getName]]
  } else {
    set clock_buffer [odb::dbInst_create $block [eco_master sky130_fd_sc_hd__clkbuf_2] "eco1_observe_clkbuf_$tag"]
    $clock_buffer setLocation $x $y
    $clock_buffer setPlacementStatus PLACED
    set observe_clock [odb::dbNet_create $block "eco1_observe_clock_$tag"]
    $observe_clock setSigType [$gated_clock getSigType]
    [$clock_buffer findITerm A] connect $gated_clock
    [$clock_buffer findITerm X] connect $observe_clock
    [$flop findITerm CLK] connect $observe_clock
    lappend new_cells $clock_buffer
    eco_touch $observe_clock
    puts $log [format "flop clock through %s, macro pin %s %.0f um from the gate" [$clock_buffer getName] [eco_pin $macro_pin] $span]
  }
  [$flop findITerm D] connect $enable
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect $chain_net
  [$flop findITerm Q] connect $observed
  $next disconnect
  $next connect $observed
  foreach net [list $gated_clock $enable $scan_enable $chain_net $observed] {
    eco_touch $net
  }
  lappend new_cells $flop

  # a far chain successor gets a buffer beside the new flop, which drives only a 1x output
  lassign [[$next getInst] getLocation] next_x next_y
  set distance [expr {double(abs($next_x - $x) + abs($next_y - $y)) / $dbu}]
  if {$distance > 150.0} {
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$observed getName]] \
                  -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
                  -buffer_name eco1_chain -net_name eco1_chain]
    set inst [$block findInst [get_full_name $buffer]]
    lappend new_cells $inst
    foreach iterm [$inst getITerms] {
      eco_touch [$iterm getNet]
    }
    puts $log [format "chain buffer %s after %s, %.0f um to %s" [$inst getName] [$flop getName] $distance [eco_pin $next]]
  }
  puts $log "observer [$flop getName] CLK [$gated_clock getName] D [$enable getName] chain [eco_pin [$select findITerm Q]] -> SCD -> [eco_pin $next]"
}

# placement
# only the new flops may move; every other cell is locked for the legaliser and set back after it
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [$inst isPlaced]} {
    $inst setPlacementStatus LOCKED
  }
}
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $status $name]} {
    $inst setPlacementStatus [dict get $status $name]
  } elseif {[$inst isPlaced]} {
    $inst setPlacementStatus PLACED
  }
}
# one hold buffer of the start already stands beside a conb_1 without its padding, so
# legality is checked without padding
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
check_placement -verbose
foreach flop $new_cells {
  puts $log "placed [$flop getName] at [$flop getLocation]"
}

# routing
# the wires of every touched net are destroyed, and the router takes them again
proc eco_route {names} {
  set block [ord::get_db_block]
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr count
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/eco1_drc.rpt -verbose 1
  return $count
}

# wires extracted with the kit's rules, maximum at the slow corner and minimum at the fast one
proc eco_extract {} {
  set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
  foreach {corner rc} {slow max fast min} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rules.$rc.calibre
    write_spef $::env(REPORTS_DIR)/eco1_$rc.spef
  }
  foreach {corner rc} {slow max fast min} {
    read_spef -corner $corner $::env(REPORTS_DIR)/eco1_$rc.spef
  }
}

proc eco_hold_slack {pin} {
  set paths [find_timing_paths -to [get_pins $pin] -path_delay min -corner fast -group_path_count 1]
  if {[llength $paths] == 0} {
    error "eco: no hold path ends at $pin"
  }
  return [get_property [lindex $paths 0] slack]
}

set rerouted [eco_route [dict keys $touched]]
puts $log "nets_rerouted $rerouted"

# hold on the new scan hops
# each hop into or out of an observation flop that keeps less than the margin at the fast corner
# gets a delay cell before its scan input, and is routed again. The margin lies above the start's
# worst hold, so that no new hop becomes the worst.
set hops {}
foreach flop $new_cells {
  if {[$flop findITerm SCD] eq "NULL"} {
    continue
  }
  lappend hops "[$flop getName]/SCD"
  foreach iterm [eco_chain_next [[$flop findITerm Q] getNet]] {
    lappend hops [eco_pin $iterm]
  }
}
set margin $::env(ECO_HOLD_MARGIN)
set delays {}
for {set round 1} {$round <= 3} {incr round} {
  eco_extract
  set short {}
  foreach pin $hops {
    set slack [eco_hold_slack $pin]
    puts $log [format "hold round %d %s %.3f" $round $pin $slack]
    if {$slack < $margin} {
      lappend short $pin
    }
  }
  if {[llength $short] == 0} {
    break
  }
  if {$round == 3} {
    error "eco: [llength $short] scan hops still keep less than $margin ns of hold"
  }
  global_route -start_incremental
  set nets {}
  set cells {}
  set status_now [dict create]
  foreach pin $short {
    set load [get_pins $pin]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__dlygate4sd1_1 -load_pins $load \
                  -buffer_name eco1_hold -net_name eco1_hold]
    set inst [$block findInst [get_full_name $buffer]]
    lappend cells $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getNet] getName]
      }
    }
    lappend delays "[$inst getName] before $pin"
  }
  foreach inst [$block getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst isPlaced]} {
      dict set status_now [$inst getName] [$inst getPlacementStatus]
      $inst setPlacementStatus LOCKED
    }
  }
  source $::env(FLOW_DIR)/padding.tcl
  detailed_placement
  dict for {name value} $status_now {
    [$block findInst $name] setPlacementStatus $value
  }
  set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
  check_placement -verbose
  eco_route [lsort -unique $nets]
}
puts $log "hold_cells [llength $delays]"
foreach line $delays {
  puts $log "  $line"
}

check_antennas -report_file $::env(REPORTS_DIR)/eco1_antennas.log
close $log
