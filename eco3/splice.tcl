set results $::env(RESULTS_DIR)
read_db $results/eco3_reconnected.odb
set db [ord::get_db]
set block [ord::get_db_block]
set tech [$db getTech]
set log [open $::env(ECO_REPORT) a]

# the changed nets' wires from the scratch session, op by op
source [file join [file dirname [info script]] wire_ops.tcl]
set encoder [odb::dbWireEncoder]
set routed [split [string trim [read [open $results/eco3_wires.tcl]]] \n]
set max_length 200000
foreach entry $routed {
  lassign $entry name ops
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "eco3: $name is missing or already routed"
  }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  foreach op $ops {
    set args [lrange $op 1 end]
    switch -- [lindex $op 0] {
      path {
        lassign $args layer type
        $encoder newPath [$tech findLayer $layer] $type
      }
      junction {
        lassign $args junction type
        $encoder newPath $junction $type
      }
      short {
        lassign $args junction layer type
        $encoder newPathShort $junction [$tech findLayer $layer] $type
      }
      point {
        $encoder addPoint {*}$args
      }
      via {
        $encoder addTechVia [$tech findVia [lindex $args 0]]
      }
      rect {
        $encoder addRect {*}$args
      }
      iterm {
        lassign $args inst pin
        $encoder addITerm [[$block findInst $inst] findITerm $pin]
      }
      bterm {
        $encoder addBTerm [$block findBTerm [lindex $args 0]]
      }
    }
  }
  $encoder end

  # the wire in the database must read back as the router wrote it
  if {[wire_ops $wire] ne $ops} {
    error "eco3: the wire of $name differs from the router's"
  }

  set layers {}
  set length 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      dict incr layers [[$shape getTechVia] getName]
    } else {
      dict incr layers [[$shape getTechLayer] getName]
      incr length [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
  puts $log [format "rerouted %s: %.2f um of wire; %s" $name [expr {$length / 1000.0}] \
    [join [lmap {layer count} $layers {string cat "$layer $count"}] ", "]]

  # a route that detours round the pins loads a weak delay cell with far more than the 41 um
  # that the swap needs, and breaks the soft output's slew and setup, so the layout stops there
  if {$length > $max_length} {
    error [format "eco3: %s has %.2f um of wire, more than %.0f um" $name [expr {$length / 1000.0}] \
      [expr {$max_length / 1000.0}]]
  }
}
puts $log "nets_rerouted [llength $routed]"
close $log

write_db $results/5_2_route.odb
write_def $results/5_2_route.def
write_verilog $results/5_2_route.v
