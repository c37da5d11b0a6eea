proc measure_fail {script message} {
  puts "$script: ERROR $message"
  exit 2
}

proc measure_env {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set project_dir [file normalize [file join [file dirname [info script]] ..]]
set pdk_ref [file join [measure_env PDK_ROOT /opt/pdk] sky130A libs.ref]
set platform_dir [file join [measure_env FLOW_HOME /opt/orfs/flow] platforms sky130hd]
set srams {sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8}

# layout as DEF, or a database
set layout [measure_env LAYOUT]
if {$layout eq "" || ![file exists $layout]} {
  measure_fail $script_name "no layout: set LAYOUT to a DEF (given '$layout')"
}
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef [file join $platform_dir lef sky130_fd_sc_hd.tlef]
  read_lef [file join $platform_dir lef sky130_fd_sc_hd_merged.lef]
  foreach sram $srams {
    read_lef [file join $pdk_ref sky130_sram_macros lef $sram.lef]
  }
  read_def $layout
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  measure_fail $script_name "$layout holds no design"
}

# macro masters, less fill and decap
set macro_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isBlock] && ![regexp {decap|fill} [$master getName]]} {
      lappend macro_masters [$master getName]
    }
  }
}

proc cell_kind {master} {
  set name [$master getName]
  if {[lsearch -exact $::macro_masters $name] >= 0} {
    return macro
  }
  switch -- [$master getType] {
    CORE_SPACER {
      return fill
    }
    CORE_WELLTAP {
      return tap
    }
  }
  if {[regexp {decap|__fill_} $name]} {
    return [expr {[string match *decap* $name] ? "decap" : "fill"}]
  }
  return cell
}
