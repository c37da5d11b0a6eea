read_db $::env(START_RESULTS)/5_2_route.odb
set block [ord::get_db_block]
set log [open $::env(ECO_REPORT) w]

# held layers, which no removed wire may touch
set held_layers {via3 met4 via4 met5}

proc touches_held {net} {
  global held_layers
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      foreach layer [list [[$shape getTechVia] getBottomLayer] [[$shape getTechVia] getTopLayer]] {
        if {[$layer getName] in $held_layers} {
          return 1
        }
      }
    } elseif {[[$shape getTechLayer] getName] in $held_layers} {
      return 1
    }
  }
  return 0
}

# the one load of a net, or an error
proc only_load {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} {
      lappend loads $pin
    }
  }
  if {[llength $loads] != 1 || [llength [$net getBTerms]] != 0} {
    error "eco3: [$net getName] has [llength $loads] cell loads and [llength [$net getBTerms]] ports, not one load"
  }
  return [lindex $loads 0]
}

# port drivers
# each of m_data[29:0] is a net between the port and the output pin of the last cell on its path
# from the soft output register, a delay cell or a buffer. Every cell of a path stays with its
# register, so the swap moves only the pins at the path's end: the hold delay that each path was
# given stays in front of the same register, and the scan chains, which leave from the registers'
# Q nets, are not touched.
set drivers {}
for {set bit 0} {$bit < 30} {incr bit} {
  set port [$block findBTerm "m_data\[$bit\]"]
  if {$port eq "NULL"} {
    error "eco3: no port m_data\[$bit\]"
  }
  set net [$port getNet]
  set outputs {}
  set others {}
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      lappend outputs $pin
    } else {
      lappend others $pin
    }
  }
  if {[llength $outputs] != 1 || [llength $others] != 0 || [llength [$net getBTerms]] != 1} {
    error "eco3: [$net getName] is not one cell output driving the port alone"
  }
  if {[$net getName] ne "m_data\[$bit\]"} {
    error "eco3: the net on port m_data\[$bit\] is [$net getName]"
  }
  lappend drivers [lindex $outputs 0]
}

proc describe {pin} {
  set inst [$pin getInst]
  set box [$inst getBBox]
  return [format "%s/%s (%s at %.2f %.2f)" [$inst getName] [[$pin getMTerm] getName] \
    [[$inst getMaster] getName] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}

# reconnection, a pair of bits at a time
# port bit b takes the path of register bit b + 15 and port bit b + 15 that of register bit b, so
# that bits [14:0] carry symbol 2k+1 and bits [29:15] symbol 2k. The two last cells trade their
# port nets. Where one of those port nets' old wire uses via3 or met4, removing it would change
# those layers, so the pair trades the nets into the last cells' inputs instead and both port
# nets keep their wires.
set changed {}
for {set low 0} {$low < 15} {incr low} {
  set high [expr {$low + 15}]
  set low_driver [lindex $drivers $low]
  set high_driver [lindex $drivers $high]
  set low_net [$low_driver getNet]
  set high_net [$high_driver getNet]

  if {![touches_held $low_net] && ![touches_held $high_net]} {
    $low_driver disconnect
    $high_driver disconnect
    $low_driver connect $high_net
    $high_driver connect $low_net
    puts $log "reconnected [describe $low_driver] from m_data\[$low\] to m_data\[$high\]"
    puts $log "reconnected [describe $high_driver] from m_data\[$high\] to m_data\[$low\]"
    lappend changed [$low_net getName] [$high_net getName]
    continue
  }

  set low_input [[$low_driver getInst] findITerm A]
  set high_input [[$high_driver getInst] findITerm A]
  if {$low_input eq "NULL" || $high_input eq "NULL"} {
    error "eco3: the last cells of bits $low and $high have no input A"
  }
  set low_feed [$low_input getNet]
  set high_feed [$high_input getNet]
  only_load $low_feed
  only_load $high_feed
  if {[touches_held $low_feed] || [touches_held $high_feed]} {
    error "eco3: bits $low and $high use via3 or met4 at both the port nets and the last cells' inputs"
  }
  $low_input disconnect
  $high_input disconnect
  $low_input connect $high_feed
  $high_input connect $low_feed
  puts $log "m_data\[$low\] or m_data\[$high\] uses via3 or met4, so the pair trades the last cells' inputs"
  puts $log "reconnected [describe $low_input] from [$low_feed getName] to [$high_feed getName]"
  puts $log "reconnected [describe $high_input] from [$high_feed getName] to [$low_feed getName]"
  lappend changed [$low_feed getName] [$high_feed getName]
}

# the old wires of the changed nets go, and nothing else is unrouted
foreach name $changed {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts $log "nets_reconnected [llength $changed]"
close $log

set results $::env(RESULTS_DIR)
write_db $results/eco3_reconnected.odb
write_def $results/eco3_reconnected.def
set names [open $results/eco3_nets.txt w]
puts $names [join $changed \n]
close $names
