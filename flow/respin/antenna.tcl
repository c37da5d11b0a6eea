# the buffer of u_ffw_dl128's din0[6] beside the macro's pin
# The routed trim leaves this net's route over a met4 bridge that the router takes for an antenna
# cure. The sign-off's antenna check gives a macro input no credit for the driver's diffusion on
# met4 and finds 1,741 times the pin's gate area there against 400 (runs/release-12.rst). With its
# buffer beside the pin the net is short, and the long wire moves to the buffer's input, whose
# gate passes. This ECO names the net and cells of this routed database, and stops if they differ.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [$block findInst rebuffer5593]
set net [$block findNet net5593]
if {$buffer eq "NULL" || $net eq "NULL" || [[$buffer findITerm X] getNet] ne $net} {
  utl::error FLW 948 "rebuffer5593 does not drive net5593 on this database"
}
set loads {}
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
if {[llength $loads] != 1 || [lindex $loads 0] ne "u_ffw_dl128.u_mem/din0\[6\]"} {
  utl::error FLW 949 "net5593 feeds [join $loads {, }], not u_ffw_dl128.u_mem/din0\[6\] alone"
}

global_route -start_incremental
set input [[$buffer findITerm A] getNet]
$buffer setLocation [expr {round(515.0 * $dbu)}] [expr {round(522.0 * $dbu)}]
foreach changed [list $net $input] {
  if {[$changed getWire] ne "NULL"} {
    odb::dbWire_destroy [$changed getWire]
  }
}
detailed_placement
check_placement -verbose
lassign [$buffer getLocation] x y
utl::info FLW 939 [format "rebuffer5593 at (%.2f, %.2f) um, beside u_ffw_dl128.u_mem/din0\[6\]" \
  [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_antenna_drc.rpt -verbose 1
global_connect
