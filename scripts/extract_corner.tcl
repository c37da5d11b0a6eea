set script_name extract_corner
source [file join [file dirname [info script]] read_layout.tcl]

# rules per corner, as the sign-off extracts: maximum at ss, nominal at tt, minimum at ff
set corner [measure_env CORNER]
set rc_rules {ss max tt nom ff min}
if {![dict exists $rc_rules $corner]} {
  measure_fail $script_name "CORNER is '$corner', not ss, tt or ff"
}
set out [measure_env SPEF_OUT]
if {$out eq ""} {
  measure_fail $script_name "no SPEF_OUT given"
}
set pdk_tech [file join [measure_env PDK_ROOT /opt/pdk] sky130A libs.tech openlane]
set rules [file join $pdk_tech rules.openrcx.sky130A.[dict get $rc_rules $corner].calibre]
if {![file exists $rules]} {
  measure_fail $script_name "no extraction rules $rules"
}

# via resistance from the kit's nominal technology LEF at every corner, since the platform's LEF
# gives other values and the extraction rules hold none
set kit_lef [file join $pdk_ref sky130_fd_sc_hd techlef sky130_fd_sc_hd__nom.tlef]
if {![file exists $kit_lef]} {
  measure_fail $script_name "no technology LEF $kit_lef"
}
set handle [open $kit_lef r]
set layer ""
set cuts {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> layer]} continue
  if {[regexp {^\s*TYPE\s+(\S+)\s*;} $line -> type]} {
    set kind($layer) $type
    continue
  }
  if {$layer ne "" && [info exists kind($layer)] && $kind($layer) eq "CUT" &&
      [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cuts $layer $ohms
  }
}
close $handle
set tech [[ord::get_db] getTech]
foreach name {mcon via via2 via3 via4} {
  if {![dict exists $cuts $name]} {
    measure_fail $script_name "$kit_lef gives no resistance for $name"
  }
  set tech_layer [$tech findLayer $name]
  if {$tech_layer eq "NULL"} {
    measure_fail $script_name "the layout has no layer $name"
  }
  $tech_layer setResistance [dict get $cuts $name]
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
file mkdir [file dirname $out]
write_spef $out
puts "$script_name: PASS $corner from [file tail $layout], rules [file tail $rules], cuts $cuts"
