# clock trees of the lane, built from the sinks up: leaves, hubs, express inverters halving each
# branch's hubs, a top driver, the engine gates (or a stand-in buffer) beside the root mux, and
# inverter trunks from the clock pins along the west strip. The flow's own tree builder took 12 to
# 16 stages and balanced scan_clk across the three trees (runs cts-02, cts-03).

source $::env(FLOW_DIR)/padding.tcl

# the flow sources this inside a procedure; what the procedures below read is global
global block db dbu leaf_gates_direct gate_drive_pf gate_net_pf light_leaf_pf light_leaf express_group branch_sinks branch_span direct_reach core_x0 core_y0 core_x1 core_y1 strip_x clock_cells clock_loads_pf clock_fanout \
  wire_pf_per_um trunk_step pin_pf clock_count

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set strip_x [expr {$core_x0 + 12.0}]

# cells of each level, from the root down, and the most load and fanout each may drive (pF)
set clock_cells {
  trunk   sky130_fd_sc_hd__clkinv_16
  root    sky130_fd_sc_hd__clkbuf_16
  express sky130_fd_sc_hd__clkinv_16
  stand   sky130_fd_sc_hd__clkbuf_8
  hub     sky130_fd_sc_hd__clkinv_16
  leaf    sky130_fd_sc_hd__clkinv_8
  macro_leaf sky130_fd_sc_hd__clkinv_16
  gate_leaf sky130_fd_sc_hd__clkbuf_16
}
set clock_loads_pf {
  hub  0.30
  leaf 0.09
}
set clock_fanout {
  hub  10
  leaf 32
}
# leaf gates on one branch up to this count are counted with its hubs; more join the nets that
# drive the hubs once these are built, so that they add no express level
set leaf_gates_direct 4
# a leaf gate drives at most this load (pF) itself; a larger one gets a buffer below the gate,
# since the gate's own output keeps the 150 ps clock slew at tt only up to about this load
set gate_drive_pf 0.04
# and a net that drives hubs takes gates up to this load (pF), a hub's own limit
set gate_net_pf 0.30
# leaves below this load (pF) take this cell in place of the leaf inverter
set light_leaf_pf 0.035
set light_leaf sky130_fd_sc_hd__clkinv_4
# hubs that one express inverter drives
set express_group 3
# sinks that one branch below the root mux takes before its gate (or stand-in) is copied
set branch_sinks 1100
# and the half-perimeter (um) of the box around those sinks
set branch_span 1000.0
set wire_pf_per_um 0.0002
set trunk_step 1100.0
# a root mux this close to a clock pin (um) takes the pin's wire without a trunk
set direct_reach 400.0

# input capacitance in pF of the cells that clock nets meet
set pin_pf {
  sky130_fd_sc_hd__clkinv_16 0.0384
  sky130_fd_sc_hd__clkinv_8 0.0204
  sky130_fd_sc_hd__clkinv_4 0.0102
  sky130_fd_sc_hd__clkbuf_16 0.0075
  sky130_fd_sc_hd__clkbuf_4 0.0021
  sky130_fd_sc_hd__clkbuf_8 0.0039
  sky130_fd_sc_hd__sdlclkp_4 0.0040
  sky130_sram_1kbyte_1rw1r_32x256_8 0.0069
  sky130_sram_2kbyte_1rw1r_32x512_8 0.0069
}

proc clock_um {value} {
  expr {$value / double($::dbu)}
}

proc clock_master {level} {
  set master [$::db findMaster [dict get $::clock_cells $level]]
  if {$master eq "NULL"} {
    utl::error FLW 950 "no cell [dict get $::clock_cells $level]"
  }
  return $master
}

proc clock_pin_location {port} {
  set box [[lindex [[$::block findBTerm $port] getBPins] 0] getBBox]
  list [clock_um [expr {([$box xMin] + [$box xMax]) / 2}]] [clock_um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_is_gate {inst} {
  string match *sdlclkp* [[$inst getMaster] getName]
}

# a gate that drives no more sinks than one leaf, and no clock cell: a word register's or a macro
# port's gate, which takes a leaf's place at the hub level of its branch
proc clock_is_leaf_gate {inst} {
  if {![clock_is_gate $inst]} {
    return 0
  }
  set count 0
  foreach iterm [[[clock_output $inst] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set load [$iterm getInst]
    if {[clock_is_gate $load] || [string match ctree_* [$load getName]]} {
      return 0
    }
    incr count
  }
  expr {$count <= [dict get $::clock_fanout leaf]}
}

# a load as {x y iterm}: a macro by its pin, a cell by its middle
proc clock_load {iterm} {
  set inst [$iterm getInst]
  set box [$inst getBBox]
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    set box [$iterm getBBox]
  }
  list [clock_um [expr {([$box xMin] + [$box xMax]) / 2}]] [clock_um [expr {([$box yMin] + [$box yMax]) / 2}]] $iterm
}

proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [clock_load $iterm]
    }
  }
  return $loads
}

# four Manhattan extremes {max x+y, max x-y, max -x+y, max -x-y} of the sinks below a net,
# through the engine gates
proc clock_extremes {net} {
  set extremes {-1e12 -1e12 -1e12 -1e12}
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach load [clock_loads $net] {
        lassign $load x y iterm
        if {[clock_is_gate [$iterm getInst]]} {
          lappend next [[clock_output [$iterm getInst]] getNet]
          continue
        }
        set extremes [lmap value $extremes candidate [list [expr {$x + $y}] [expr {$x - $y}] [expr {-$x + $y}] [expr {-$x - $y}]] {
          expr {max($value, $candidate)}
        }]
      }
    }
    set front $next
  }
  return $extremes
}

proc clock_reach {extremes x y} {
  lassign $extremes a b c d
  expr {max($a - $x - $y, $b - $x + $y, $c + $x - $y, $d + $x + $y)}
}

# a point inside a macro (with a margin) moves to the nearest side of it
proc clock_clear_of_macros {x y} {
  set margin 4.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    set box [$inst getBBox]
    set x0 [expr {[clock_um [$box xMin]] - $margin}]
    set y0 [expr {[clock_um [$box yMin]] - $margin}]
    set x1 [expr {[clock_um [$box xMax]] + $margin}]
    set y1 [expr {[clock_um [$box yMax]] + $margin}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  list $x $y
}

proc clock_place {inst x y} {
  lassign [clock_clear_of_macros $x $y] x y
  set master [$inst getMaster]
  set x [expr {max($::core_x0, min($::core_x1 - [clock_um [$master getWidth]], $x - [clock_um [$master getWidth]] / 2))}]
  set y [expr {max($::core_y0, min($::core_y1 - [clock_um [$master getHeight]], $y - [clock_um [$master getHeight]] / 2))}]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

# a net is named after its driver with _out added: an instance and a net of one name are taken for
# each other when the parasitics are read back
proc clock_new_net {name} {
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  return $net
}

# a new driver of the given loads, placed at their middle, fed from net
proc clock_drive {net loads master name} {
  set inst [odb::dbInst_create $::block $master $name]
  set out [clock_new_net $name]
  lassign [clock_middle $loads] x y
  clock_place $inst $x $y
  foreach load $loads {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $out
  }
  [clock_output $inst] connect $out
  [clock_input $inst] connect $net
  list $x $y [clock_input $inst]
}

proc clock_middle {loads} {
  set sx 0.0
  set sy 0.0
  foreach load $loads {
    set sx [expr {$sx + [lindex $load 0]}]
    set sy [expr {$sy + [lindex $load 1]}]
  }
  list [expr {$sx / [llength $loads]}] [expr {$sy / [llength $loads]}]
}

proc clock_span {loads} {
  set xs [lsort -real [lmap load $loads {lindex $load 0}]]
  set ys [lsort -real [lmap load $loads {lindex $load 1}]]
  expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}
}

proc clock_pin_pf {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[dict exists $::pin_pf [$master getName]]} {
    return [dict get $::pin_pf [$master getName]]
  }
  return 0.0025
}

# load of a driver at the middle of its loads: pins, and wire as the larger of the box's
# half-perimeter and 0.7 of the star's length
proc clock_load_pf {loads} {
  lassign [clock_middle $loads] x y
  set star 0.0
  set pins 0.0
  foreach load $loads {
    set star [expr {$star + abs([lindex $load 0] - $x) + abs([lindex $load 1] - $y)}]
    set pins [expr {$pins + [clock_pin_pf [lindex $load 2]]}]
  }
  expr {$pins + $::wire_pf_per_um * max([clock_span $loads], 0.7 * $star)}
}

# groups of at most size loads that one driver can take, by halving along the longer side; the
# halves take whole shares of the groups that the count needs, so that groups come out near equal
proc clock_split {loads size limit} {
  set count [llength $loads]
  if {$count == 0} {
    return {}
  }
  if {$count == 1 || ($count <= $size && [clock_load_pf $loads] <= $limit)} {
    return [list $loads]
  }
  set needed [expr {max(2, int(ceil($count / double($size))))}]
  set first [expr {$needed / 2}]
  set xs [lsort -real [lmap load $loads {lindex $load 0}]]
  set ys [lsort -real [lmap load $loads {lindex $load 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  set cut [expr {max(1, min($count - 1, int(round($count * $first / double($needed)))))}]
  concat [clock_split [lrange $sorted 0 [expr {$cut - 1}]] $size $limit] \
    [clock_split [lrange $sorted $cut end] $size $limit]
}

# one level: a driver for each group of the loads on net; returns the drivers' inputs as loads
proc clock_level {net loads level prefix} {
  set master [clock_master $level]
  set drivers {}
  set total 0.0
  foreach group [clock_split $loads [dict get $::clock_fanout $level] [dict get $::clock_loads_pf $level]] {
    # a leaf with a light load gets the half-size inverter, which ends it nearer its
    # neighbours and draws less
    set cell $master
    if {$level eq "leaf" && [clock_load_pf $group] < $::light_leaf_pf} {
      set cell [$::db findMaster $::light_leaf]
    }
    lappend drivers [clock_drive $net $group $cell ${prefix}_[incr ::clock_count($prefix)]]
    set total [expr {$total + [clock_load_pf $group]}]
  }
  utl::info FLW 955 [format "%s: %d loads, %d drivers, %.3f pF a driver" $prefix [llength $loads] \
    [llength $drivers] [expr {$total / max(1, [llength $drivers])}]]
  return $drivers
}

# parts of near equal count, by halving along the longer side
proc clock_parts {loads parts} {
  if {$parts <= 1 || [llength $loads] <= 1} {
    return [list $loads]
  }
  set first [expr {$parts / 2}]
  set xs [lsort -real [lmap load $loads {lindex $load 0}]]
  set ys [lsort -real [lmap load $loads {lindex $load 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -real -index $axis $loads]
  set cut [expr {max(1, min([llength $loads] - 1, int(round([llength $loads] * $first / double($parts)))))}]
  concat [clock_parts [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [clock_parts [lrange $sorted $cut end] [expr {$parts - $first}]]
}

# express inverters: loads cut into as many parts as the first fanout says, each part driven by
# one inverter whose own loads are cut by the next fanout; returns the inverters' inputs
proc clock_express {net loads fanouts prefix} {
  if {![llength $fanouts]} {
    return $loads
  }
  set drivers {}
  foreach part [clock_parts $loads [lindex $fanouts 0]] {
    set below [clock_express $net $part [lrange $fanouts 1 end] ${prefix}[llength $fanouts]]
    lappend drivers [clock_drive $net $below [clock_master express] ${prefix}[llength $fanouts]_[incr ::clock_count(${prefix}[llength $fanouts])]]
  }
  return $drivers
}

# a macro port's leaf: its clock pin and the registers that take its read data at once, so that
# the half-cycle read keeps its setup and the flops sit on the same branch as the macro. Where the
# flops spread along the macro's edge further than one leaf drives with a sharp edge, they get
# leaves of their own below one hub, which then serves that port alone.
proc clock_macro_leaves {net prefix} {
  set leaves {}
  set hubs {}
  set taken {}
  foreach load [clock_loads $net] {
    set iterm [lindex $load 2]
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "BLOCK"} continue
    if {![regexp {^clk([0-9]+)$} [[$iterm getMTerm] getName] -> port]} continue
    set group [list $load]
    foreach out [$inst getITerms] {
      if {![string match "dout${port}*" [[$out getMTerm] getName]] || [$out getNet] eq "NULL"} continue
      foreach reader [[$out getNet] getITerms] {
        set flop [$reader getInst]
        if {[[$reader getMTerm] getName] ne "D" || ![$reader isInputSignal]} continue
        set clock_pin [$flop findITerm CLK]
        if {$clock_pin eq "NULL" || [$clock_pin getNet] ne $net} continue
        lappend group [clock_load $clock_pin]
        dict set taken [$flop getName] 1
      }
    }
    set parts [clock_split $group [dict get $::clock_fanout leaf] [dict get $::clock_loads_pf leaf]]
    if {[llength $parts] == 1} {
      lappend leaves [clock_drive $net $group [clock_master macro_leaf] ${prefix}_[incr ::clock_count($prefix)]]
      continue
    }
    set port_leaves [lmap part $parts {
      clock_drive $net $part [clock_master leaf] ${prefix}_[incr ::clock_count($prefix)]
    }]
    lappend hubs [clock_drive $net $port_leaves [clock_master hub] ${prefix}_hub_[incr ::clock_count(${prefix}_hub)]]
  }
  list $leaves $hubs $taken
}

# the leaf gates on net, as loads
proc clock_leaf_gates {net} {
  set gates {}
  foreach load [clock_loads $net] {
    if {[clock_is_leaf_gate [[lindex $load 2] getInst]]} {
      lappend gates $load
    }
  }
  return $gates
}

# each gate joins the nearest of the nets that drive the hubs that has room for it; these nets
# have the hubs' positive polarity, so that a gate stands where a hub and its leaf would
proc clock_attach_gates {gates hubs} {
  set nets {}
  foreach hub $hubs {
    set net [[lindex $hub 2] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        dict set nets [$net getName] [list $net {*}[lrange [clock_load $iterm] 0 1]]
      }
    }
  }
  foreach gate $gates {
    lassign $gate x y iterm
    set candidates {}
    dict for {name record} $nets {
      lassign $record net net_x net_y
      lappend candidates [list [expr {abs($net_x - $x) + abs($net_y - $y)}] $net]
    }
    # the nearest net that stays within gate_net_pf with the gate on it, else the nearest
    set candidates [lsort -real -index 0 $candidates]
    set chosen [lindex $candidates 0 1]
    foreach candidate $candidates {
      set net [lindex $candidate 1]
      if {[clock_load_pf [concat [clock_loads $net] [list $gate]]] <= $::gate_net_pf} {
        set chosen $net
        break
      }
    }
    $iterm disconnect
    $iterm connect $chosen
  }
}

# leaves for every sink left on net, and the macro ports' own hubs: {leaves hubs}
proc clock_leaves {net prefix} {
  lassign [clock_macro_leaves $net $prefix] leaves hubs taken
  set loads [lmap load [clock_loads $net] {
    set inst [[lindex $load 2] getInst]
    if {[clock_is_gate $inst] || [dict exists $taken [$inst getName]]} continue
    if {[string match ${prefix}_* [$inst getName]]} continue
    set load
  }]
  list [concat $leaves [clock_level $net $loads leaf $prefix]] $hubs
}

# root muxes
# The mux of each tree goes to the strip where the longer way, from its functional pin or from
# scan_clk through the mux to the farthest sink, is shortest.
set scan_pin [clock_pin_location scan_clk]
set roots {
  lane u_clk_rst.u_mux_lane.u_cell clk_lane
  fec  u_clk_rst.u_mux_fec.u_cell  clk_fec
  apb  u_clk_rst.u_mux_pclk.u_cell pclk
}
foreach {tree name port} $roots {
  set mux [$block findInst $name]
  if {$mux eq "NULL"} {
    utl::error FLW 951 "no root mux $name"
  }
  set extremes [clock_extremes [[clock_output $mux] getNet]]
  lassign [clock_pin_location $port] pin_x pin_y
  set candidates {}
  for {set y $core_y0} {$y < $core_y1} {set y [expr {$y + 5.0}]} {
    set reach [clock_reach $extremes $strip_x $y]
    set func [expr {abs($pin_y - $y) + $reach}]
    set shift [expr {abs([lindex $scan_pin 1] - $y) + $reach}]
    lappend candidates [list [expr {round(max($func, $shift))}] [expr {$func + $shift}] $y $func $shift]
  }
  # the place with the shortest longer way; of equals, the one with the shorter other way
  lassign [lindex [lsort -real -index 0 [lsort -real -index 1 $candidates]] 0] worst sum y func shift
  clock_place $mux $strip_x $y
  # the lane mux drives about twenty branch heads and its wire (0.11 pF), which took the mux2_4
  # 0.66 ns at ss
  if {$tree eq "lane"} {
    replace_cell $name sky130_fd_sc_hd__mux2_8
  }
  dict set root_y $tree $y
  utl::info FLW 952 [format "%s root mux at (%.1f, %.1f) um: farthest sink %.0f um from %s, %.0f um from scan_clk" \
    $tree $strip_x $y $func $port $shift]
}

# each tree: the engine gates stand beside the root mux, which drives them directly; the sinks
# with no gate get a stand-in buffer there, so that every sink passes one cell of like delay.
# Below each gate (or stand-in) a branch of its own: a top driver beside the gate, express
# inverters halving the branch's hubs until a few are left to each, hubs, leaves.
foreach {tree name port} $roots {
  set mux [$block findInst $name]
  set root_net [[clock_output $mux] getNet]
  lassign [clock_load [$mux findITerm X]] mux_x mux_y
  set branches {}
  foreach load [clock_loads $root_net] {
    set gate [[lindex $load 2] getInst]
    if {[clock_is_gate $gate] && ![clock_is_leaf_gate $gate]} {
      lappend branches [list $gate ctree_[string map {u_clk_rst.u_gate_ "" .u_cell ""} [$gate getName]]]
    }
  }
  if {[llength $branches]} {
    set free [lmap load [clock_loads $root_net] {
      set inst [[lindex $load 2] getInst]
      if {[clock_is_gate $inst] && ![clock_is_leaf_gate $inst]} continue
      set load
    }]
    set index 0
    # stand-ins are split by count and by spread, as gates are copied below
    set count [expr {max(ceil([llength $free] / double($branch_sinks)), ceil([clock_span $free] / $branch_span))}]
    foreach part [clock_parts $free [expr {int($count)}]] {
      set name ctree_${tree}_stand[expr {$index ? $index : ""}]
      set stand [odb::dbInst_create $block [clock_master stand] $name]
      set net [clock_new_net $name]
      foreach load $part {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $net
      }
      [clock_output $stand] connect $net
      [clock_input $stand] connect $root_net
      lappend branches [list $stand ctree_${tree}[expr {$index ? $index : ""}]]
      incr index
    }
  }

  # a gate with more sinks, or sinks spread wider, than a branch takes well is copied, each copy
  # taking a part of them by place, so that no top driver carries a long wire and a wide fan-out
  # together
  set copies {}
  foreach branch $branches {
    lassign $branch gate prefix
    if {![clock_is_gate $gate]} continue
    set net [[clock_output $gate] getNet]
    set loads [clock_loads $net]
    set count [expr {int(max(ceil([llength $loads] / double($branch_sinks)), ceil([clock_span $loads] / $branch_span)))}]
    set parts [clock_parts $loads $count]
    for {set index 1} {$index < [llength $parts]} {incr index} {
      set copy [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy$index]
      foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
      set out [clock_new_net [$copy getName]]
      [clock_output $copy] connect $out
      foreach load [lindex $parts $index] {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $out
      }
      lappend copies [list $copy ${prefix}$index]
    }
  }
  lappend branches {*}$copies

  set index 0
  foreach branch $branches {
    lassign $branch head prefix
    set column [expr {$index % 3}]
    set row [expr {$index / 3}]
    clock_place $head [expr {$mux_x + 10.0 + 12.0 * $column}] [expr {$mux_y + 2.72 * ($row - 1)}]
    incr index
    set net [[clock_output $head] getNet]
    lassign [clock_leaves $net $prefix] leaves hubs
    lappend hubs {*}[clock_level $net $leaves hub ${prefix}_hub]
    set gates [clock_leaf_gates $net]
    foreach gate $gates {
      set gate_net [[clock_output [[lindex $gate 2] getInst]] getNet]
      set sinks [clock_loads $gate_net]
      if {[clock_load_pf $sinks] > $gate_drive_pf} {
        clock_drive $gate_net $sinks [clock_master gate_leaf] ${prefix}_gate_leaf_[incr ::clock_count(${prefix}_gate_leaf)]
      }
    }
    if {[llength $gates] <= $leaf_gates_direct} {
      lappend hubs {*}$gates
      set gates {}
    }
    # one express level of inverters for up to three hubs each; a second level would cost every
    # sink of the branch two stages, more than a top driver spends on a longer net
    set fanouts {}
    if {[llength $hubs] > $express_group} {
      set fanouts [list [expr {int(ceil([llength $hubs] / double($express_group)))}]]
    }
    set loads [clock_express $net $hubs $fanouts ${prefix}_x]
    set master [clock_master express]
    if {[llength $fanouts] % 2 == 0} {
      set master [clock_master root]
    }
    set top [clock_drive $net $loads $master ${prefix}_top]
    lassign [$head getLocation] head_x head_y
    clock_place [[lindex $top 2] getInst] [expr {[clock_um $head_x] + 8.0}] [expr {[clock_um $head_y] + 1.36}]
    clock_attach_gates $gates $hubs
    utl::info FLW 953 [format "%s: %d hubs, %d express levels, top %s, %.3f pF" $prefix [llength $hubs] \
      [llength $fanouts] [$master getName] [clock_load_pf $loads]]
  }
  if {![llength $branches]} {
    lassign [clock_leaves $root_net ctree_${tree}] leaves hubs
    lappend hubs {*}[clock_level $root_net $leaves hub ctree_${tree}_hub]
    set top [clock_drive $root_net $hubs [clock_master root] ctree_${tree}_top]
    clock_place [[lindex $top 2] getInst] [expr {$mux_x + 8.0}] $mux_y
  }
}

# trunks
# Chains of an even number of inverters along the strip, one every trunk_step um at most. The taps
# are served in the order given: a tap on the way of a net of true polarity joins it, any other
# gets a chain of its own from the nearest end of one.
proc clock_chain {net from_y to_y name} {
  set master [clock_master trunk]
  set length [expr {abs($to_y - $from_y)}]
  set stages [expr {2 * max(1, int(ceil($length / (2.0 * $::trunk_step))))}]
  set direction [expr {$to_y < $from_y ? -1 : 1}]
  for {set stage 0} {$stage < $stages} {incr stage} {
    set y [expr {$from_y + $direction * ($stage * $length / $stages + ($stage == 0 ? 8.0 : 0.0))}]
    set inst [odb::dbInst_create $::block $master ${name}_$stage]
    clock_place $inst $::strip_x $y
    [clock_input $inst] connect $net
    set net [clock_new_net ${name}_$stage]
    [clock_output $inst] connect $net
  }
  list $y $to_y $net $stages
}

proc clock_trunk {port taps {direct_taps 1000}} {
  lassign [clock_pin_location $port] pin_x pin_y
  set port_net [[$::block findBTerm $port] getNet]
  foreach tap $taps {
    [lindex $tap 1] disconnect
  }
  set ways {}
  set inverters 0
  set index 0
  foreach tap $taps {
    lassign $tap tap_y iterm
    if {[incr index] <= $direct_taps && abs($tap_y - $pin_y) <= $::direct_reach} {
      $iterm connect $port_net
      continue
    }
    set joined 0
    foreach way $ways {
      lassign $way from to net
      if {($tap_y - $from) * ($tap_y - $to) <= 0} {
        $iterm connect $net
        set joined 1
        break
      }
    }
    if {$joined} continue
    set start [list $pin_y $port_net]
    foreach way $ways {
      lassign $way from to net
      if {abs($to - $tap_y) < abs([lindex $start 0] - $tap_y)} {
        set start [list $to $net]
      }
    }
    lassign [clock_chain [lindex $start 1] [lindex $start 0] $tap_y ctree_${port}_trunk[llength $ways]] from to net stages
    $iterm connect $net
    lappend ways [list $from $to $net]
    incr inverters $stages
  }
  utl::info FLW 954 [format "%s trunk: %d inverters to %d taps" $port $inverters [llength $taps]]
}

# the scan_clk trunk serves the lane mux first, since its tree is the largest and farthest
set scan_taps {}
foreach {tree name port} $roots {
  set mux [$block findInst $name]
  lappend scan_taps [list [dict get $root_y $tree] [$mux findITerm A1]]
  lassign [clock_pin_location $port] pin_x pin_y
  if {abs($pin_y - [dict get $root_y $tree]) > $direct_reach} {
    clock_trunk $port [list [list [dict get $root_y $tree] [$mux findITerm A0]]]
  }
}
# only the lane mux takes the scan_clk pin's wire directly; the others, whose trees have time to
# spare, are fed through the trunk, so that the pin meets a driver of the tree and not only muxes
clock_trunk scan_clk $scan_taps 1

global_connect

# balance, by placed wires; the ECO trims it again by extracted ones
source $::env(FLOW_DIR)/clock_balance.tcl
set_propagated_clock [all_clocks]
for {set round 0} {$round < 3} {incr round} {
  detailed_placement
  estimate_parasitics -placement
  if {![clock_balance slow 0.1 [expr {$round == 0}]]} break
}
detailed_placement
estimate_parasitics -placement
if {[clock_balance_trees slow 3.0 0.3 0.1]} {
  detailed_placement
  estimate_parasitics -placement
}
global_connect
clock_balance_report slow

# the trees stay as built: the flow's tree step keeps them, and no repair resizes or copies them
set_dont_touch [lmap inst [$block getInsts] {
  if {![string match ctree_* [$inst getName]] && ![string match u_clk_rst.u_mux_* [$inst getName]] &&
      ![clock_is_gate $inst]} continue
  $inst getName
}]
