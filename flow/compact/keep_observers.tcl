# the port gates' observation flops load nothing until the scan chains are stitched, so they are
# kept from the floorplan's removal of dead logic, and freed again for the scan swap
global kept_observers
set kept {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isSequential]} continue
  set loaded 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" &&
        ([llength [[$iterm getNet] getITerms]] > 1 || [llength [[$iterm getNet] getBTerms]] > 0)} {
      set loaded 1
    }
  }
  if {!$loaded} {
    $inst setDoNotTouch 1
    lappend kept [$inst getName]
  }
}
if {![llength $kept]} {
  utl::error FLW 965 "no observation flop found"
}
set kept_observers $kept
utl::info FLW 966 "[llength $kept] flops with no load kept for scan: [lsort $kept]"
