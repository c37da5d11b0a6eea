# the registers behind u_coef's inputs take the lane reset from a branch of their own
# The lane reset asserts just after a clock edge, and its tree reaches some 9,000 flops and takes
# most of a cycle at ss, so a clear through it would reach u_coef's inputs after the next edge's
# setup time (runs/respin-02.rst). These registers are few, so a buffer beside them, fed from the
# tree's root, clears them within the cycle at every corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# u_coef's macro and its data and control inputs
set macro ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK" && [string match u_coef.* [$inst getName]]} {
    set macro $inst
  }
}
if {$macro eq ""} {
  utl::error FLW 941 "no macro of u_coef"
}
set macro_pins [lmap pin [get_pins -of_objects [get_cells [$macro getName]] -filter "direction == input"] {
  if {[regexp {^clk[0-9]$} [get_property $pin lib_pin_name]]} continue
  set pin
}]

# the enables of its port gates, whose latches must not see a change at a rising edge
set gate_pins [get_pins -quiet u_coef.g_gate*.u_gate.u_cell/GATE]
if {![llength $gate_pins]} {
  utl::error FLW 946 "no port gate of u_coef"
}

# registers whose outputs reach them through logic, with a clear or preset pin
set loads {}
foreach cell [get_fanin -to [concat $macro_pins $gate_pins] -flat -startpoints_only -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {[regexp {^(RESET_B|SET_B)$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      dict set loads [$inst getName] $iterm
    }
  }
}
if {![dict size $loads]} {
  utl::error FLW 944 "no register with a clear or preset pin drives u_coef"
}

# the tree's root, found from each register's pin up through the tree's buffers: the net that the
# synchroniser's test multiplexer drives, which also reads the synchroniser's output stage
set stage [get_cells -quiet {u_clk_rst.u_rsync_lane.stage[1]*}]
if {[llength $stage] != 1} {
  utl::error FLW 942 "[llength $stage] cells match the lane reset synchroniser's output stage"
}
set stage_inst [$block findInst [get_full_name $stage]]

# a buffer, in this kit's naming a cell whose only input is A and whose output is X
proc reset_branch_buffer {inst} {
  set inputs [lmap iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    [$iterm getMTerm] getName
  }]
  expr {$inputs eq "A" && [$inst findITerm X] ne "NULL"}
}

proc reset_branch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set root ""
dict for {name iterm} $loads {
  set net [$iterm getNet]
  set driver [reset_branch_driver $net]
  while {$driver ne "" && [reset_branch_buffer $driver]} {
    set net [[$driver findITerm A] getNet]
    set driver [reset_branch_driver $net]
  }
  set reads_stage 0
  if {$driver ne ""} {
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [reset_branch_driver [$input getNet]] eq $stage_inst} {
        set reads_stage 1
      }
    }
  }
  if {!$reads_stage} {
    set last [expr {$driver eq "" ? "no cell" : "[$driver getName] ([[$driver getMaster] getName])"}]
    utl::error FLW 943 "the clear of $name does not come from the lane reset synchroniser: [$net getName] is driven by $last"
  }
  if {$root ne "" && $net ne $root} {
    utl::error FLW 947 "the registers behind u_coef hang on two reset roots, [$root getName] and [$net getName]"
  }
  set root $net
}

# one buffer at their middle
set sx 0
set sy 0
dict for {name iterm} $loads {
  lassign [[$iterm getInst] getLocation] x y
  incr sx $x
  incr sy $y
}
set count [dict size $loads]
set branch [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_8] reset_branch_coef]
$branch setLocation [expr {$sx / $count}] [expr {$sy / $count}]
$branch setPlacementStatus PLACED
set out [odb::dbNet_create $block reset_branch_coef_out]
dict for {name iterm} $loads {
  $iterm disconnect
  $iterm connect $out
}
foreach iterm [$branch getITerms] {
  switch -- [[$iterm getMTerm] getName] {
    A { $iterm connect $root }
    X { $iterm connect $out }
  }
}
utl::info FLW 945 [format "reset branch for u_coef: %d registers (%s) from %s, buffer at (%.1f, %.1f) um" \
  $count [join [lrange [dict keys $loads] 0 3] ", "] [$root getName] [expr {$sx / $count / double($dbu)}] \
  [expr {$sy / $count / double($dbu)}]]

# The release edge reaches these registers 0.3 ns after their clock at ff, which passes removal.
# Hold repair would still pad it for margin, with delay cells on the branch or at the tree's root,
# which delay the assertion as much and make it reach u_coef's port gate after the next edge's
# setup time at ss. So the flow's repair leaves their removal checks alone, and the sign-off
# judges them.
set_false_path -hold -to [lmap name [dict keys $loads] {
  get_pins -of_objects [get_cells $name] -filter "name == RESET_B || name == SET_B"
}]
