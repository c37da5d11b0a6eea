# a scratch session from the reconnected layout; only the wires of the changed nets leave it
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
set results $::env(RESULTS_DIR)
read_def $results/eco3_reconnected.def
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

set changed {}
foreach name [split [string trim [read [open $results/eco3_nets.txt]]] \n] {
  dict set changed $name 1
}

# held wiring
# the router rips up and moves the wires of neighbouring nets however they are marked, so every
# other net's wiring is copied into special wiring, which the router takes as fixed metal, and
# its regular wire is removed. Unrouted nets (outputs that nothing reads) turn special too, or the
# global router asks for their macro pins on met4. This database is thrown away afterwards.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        error "eco3: [$net getName] has a block via, which this copy does not handle"
      }
      set bbox [$via getBBox]
      odb::dbSBox_create $special $via [expr {[$shape xMin] - [$bbox xMin]}] \
        [expr {[$shape yMin] - [$bbox yMin]}] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
        [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  incr held
}
puts "eco3: $held nets held as special wiring"

# routing of the changed nets
# met1 to met3 only, so that via3, met4, via4 and met5 stay as they are
set_routing_layers -signal met1-met3
global_route -verbose
detailed_route -bottom_routing_layer met1 -top_routing_layer met3 \
  -output_drc $::env(REPORTS_DIR)/eco3_route_drc.rpt -verbose 1

# the routed wires, op by op, for the layout database
source [file join [file dirname [info script]] wire_ops.tcl]
set dump [open $results/eco3_wires.tcl w]
foreach name [dict keys $changed] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "eco3: $name was not routed"
  }
  puts $dump [list $name [wire_ops $wire]]
}
close $dump
