# the grade's trees, then the lane tree's express level split where it is loaded past a hub's load
source $::env(COMPACT_DIR)/clock_tree.tcl
global block clock_loads_pf

# express inverters
# An express inverter also takes the leaf gates that its branch holds over the direct count, so
# on this die the stand-in branch's first one takes 64 soft FIFO word gates besides its hubs.
# Unsplit, its slow edge makes that branch the latest, and the balance pads every other branch to
# it (runs/respin-01.rst). Each express inverter whose loads pass a hub's load is split by place
# into parts with an inverter of its cell each, driven from its net. The delay cells that the
# balance put ahead of hubs and gates were chosen for the unsplit edges, so they are taken out and
# the branches balanced afresh.
set split 0
foreach inst [$block getInsts] {
  if {![regexp {^ctree_[a-z_]+[0-9]*_x[0-9]+_[0-9]+$} [$inst getName]]} continue
  set parts [clock_split [clock_loads [[clock_output $inst] getNet]] 1000 [dict get $clock_loads_pf hub]]
  if {[llength $parts] < 2} continue
  set net [[clock_input $inst] getNet]
  unset_dont_touch [$inst getName]
  set index 0
  foreach part $parts {
    if {$index == 0} {
      set driver $inst
    } else {
      # the tree's cells are held from repair; they are let go while their input moves
      set held [lmap load $part {
        set load_inst [[lindex $load 2] getInst]
        if {![$load_inst isDoNotTouch]} continue
        $load_inst getName
      }]
      if {[llength $held]} {
        unset_dont_touch $held
      }
      set driver [[lindex [clock_drive $net $part [$inst getMaster] [$inst getName]_part$index] 2] getInst]
      if {[llength $held]} {
        set_dont_touch $held
      }
    }
    clock_place $driver {*}[clock_middle $part]
    set_dont_touch [$driver getName]
    incr index
  }
  utl::info FLW 995 [format "%s: %d loads split into %d parts" [$inst getName] \
    [tcl::mathop::+ {*}[lmap part $parts {llength $part}]] [llength $parts]]
  incr split
}

# delay cells ahead of hubs and gates
proc respin_pad_target {pad} {
  set at $pad
  while {[string match *_pad* [$at getName]] && ![clock_is_gate $at]} {
    set loads [lmap iterm [[[clock_output $at] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      $iterm getInst
    }]
    if {[llength $loads] != 1} {
      return ""
    }
    set at [lindex $loads 0]
  }
  return $at
}
set removed 0
if {$split} {
  set pads {}
  foreach pad [$block getInsts] {
    if {![string match *_pad* [$pad getName]] || [clock_is_gate $pad]} continue
    set target [respin_pad_target $pad]
    if {$target eq "" || [string match *_top [$target getName]]} continue
    if {[string match *_hub_* [$target getName]] || [clock_is_gate $target]} {
      lappend pads $pad
    }
  }
  foreach pad $pads {
    balance_remove_pad $pad
    incr removed
  }
  for {set round 0} {$round < 3} {incr round} {
    detailed_placement
    estimate_parasitics -placement
    if {![clock_balance slow 0.1 [expr {$round == 0}]]} break
  }
  detailed_placement
  estimate_parasitics -placement
  clock_balance_report slow
}
utl::info FLW 996 "$split express inverters split, $removed delay cells ahead of hubs and gates taken out"
