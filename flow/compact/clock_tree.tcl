# release 1.4's trees, with three changes: gate leaves split by place, a clock buffer for each
# register on a gate's output, and the scan trunks sized as ECO 2 left release 1.4
source $::env(FLOW_DIR)/clock_tree.tcl
global block clock_fanout clock_loads_pf

# gate leaves
# A gate's buffer whose sinks spread wider than one leaf drives with a sharp edge is split by
# place into leaf-sized parts, each with a buffer of the same cell among its sinks, so that no
# sink passes a further stage. The soft FIFO's word flops spread over up to 470 um on this die and
# took 204 ps of clock slew at tt behind one clkbuf_16. With every part's buffer beside the gate
# instead, the words came 0.5 ns before the tree's other sinks (runs/compact-01.rst).
set gate_leaves [lmap inst [$block getInsts] {
  if {![string match ctree_*_gate_leaf_* [$inst getName]]} continue
  set inst
}]
set split 0
foreach leaf $gate_leaves {
  set parts [clock_split [clock_loads [[clock_output $leaf] getNet]] [dict get $clock_fanout leaf] \
    [dict get $clock_loads_pf leaf]]
  if {[llength $parts] < 2} continue
  set gate_net [[clock_input $leaf] getNet]
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate_place [lrange [clock_load $iterm] 0 1]
    }
  }
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set driver $leaf
    } else {
      set driver [[lindex [clock_drive $gate_net $part [$leaf getMaster] [$leaf getName]_part$index] 2] getInst]
      set_dont_touch [$driver getName]
    }
    incr index
    # a part that holds a macro's clock pin keeps its buffer beside the gate, so that the buffer
    # and not the gate drives the way to the pin, which gave 0.62 ns of slew at the gate at ss
    set place [clock_middle $part]
    foreach load $part {
      if {[[[[lindex $load 2] getInst] getMaster] getType] eq "BLOCK"} {
        set place $gate_place
      }
    }
    clock_place $driver {*}$place
  }
  incr split
}
utl::info FLW 967 "$split gate leaves split by place"

# observation flops
# A register clocked straight from a port gate's output, beside the macro's clock pin, skips the
# leaf stage that every other sink passes: two port gates' observation flops were the tree's
# earliest sinks, 0.65 ns before the latest at ss. Each gets a clock buffer of its own beside it,
# as ECO 1 gave the far ones.
set observed 0
foreach gate [lmap inst [$block getInsts] {
  if {![clock_is_gate $inst]} continue
  set inst
}] {
  set gate_net [[clock_output $gate] getNet]
  set macro 0
  foreach load [clock_loads $gate_net] {
    if {[[[[lindex $load 2] getInst] getMaster] getType] eq "BLOCK"} {
      set macro 1
    }
  }
  if {!$macro} continue
  foreach load [clock_loads $gate_net] {
    set flop [[lindex $load 2] getInst]
    if {![[$flop getMaster] isSequential] || [clock_is_gate $flop]} continue
    set driver [clock_drive $gate_net [list $load] [$::db findMaster sky130_fd_sc_hd__clkbuf_2] \
      ctree_observe_[incr observed]]
    set_dont_touch [[[lindex $driver 2] getInst] getName]
  }
}
utl::info FLW 971 "$observed registers on a gate's output given a clock buffer"
if {$split || $observed} {
  detailed_placement
  estimate_parasitics -placement
  clock_balance slow 0.1 0
  detailed_placement
}

# the trunks to the clk_fec and pclk root muxes take clkinv_8 and clkinv_4, so that their first
# inverters do not load the scan_clk pin that also drives the lane mux. They carry only the shift
# clock, which the balance does not time, so the trees are not balanced again.
set trunk_cells {
  u_clk_rst.u_mux_fec.u_cell  sky130_fd_sc_hd__clkinv_8
  u_clk_rst.u_mux_pclk.u_cell sky130_fd_sc_hd__clkinv_4
}
proc trunk_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set resized 0
foreach {name cell} $trunk_cells {
  set net [[[$block findInst $name] findITerm A1] getNet]
  set stages {}
  while {[llength [$net getBTerms]] == 0} {
    set driver [trunk_driver $net]
    if {$driver eq "NULL" || ![string match ctree_scan_clk_trunk* [[$driver getInst] getName]]} {
      utl::error FLW 962 "$name/A1 is not fed from scan_clk by a trunk"
    }
    lappend stages [$driver getInst]
    set net [[clock_input [$driver getInst]] getNet]
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "scan_clk"} {
    utl::error FLW 963 "$name/A1 is not fed from scan_clk"
  }
  foreach inst $stages {
    unset_dont_touch [$inst getName]
    replace_cell [$inst getName] $cell
    set_dont_touch [$inst getName]
    incr resized
  }
}
utl::info FLW 964 "$resized scan trunk inverters resized"
