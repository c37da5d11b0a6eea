set block [ord::get_db_block]
set db [ord::get_db]
set twins {dfxtp sdfxtp dfrtp sdfrtp dfstp sdfstp edfxtp sedfxtp}

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  utl::error FLW 920 "the design has no scan_en net"
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^sky130_fd_sc_hd__([a-z]+)_([0-9]+)$} $master -> kind size]} continue
  if {![dict exists $twins $kind]} {
    if {[regexp {^(df|edf)} $kind]} {
      lappend left "[$inst getName] ($master)"
    }
    continue
  }
  set twin [$db findMaster sky130_fd_sc_hd__[dict get $twins $kind]_$size]
  if {$twin eq "NULL"} {
    set twin [$db findMaster sky130_fd_sc_hd__[dict get $twins $kind]_1]
  }

  # the masters differ in their pins, so the flop is made anew on the old nets
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set dont_touch [$inst isDoNotTouch]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  # SCD stays open until the chains are stitched after global placement
  [$scan findITerm SCE] connect $scan_en
  $scan setDoNotTouch $dont_touch
  incr swapped
}

if {[llength $left]} {
  utl::error FLW 921 "flops without a scan twin: [lrange $left 0 9]"
}
utl::info FLW 922 "$swapped flops replaced by scan flops"
