# close-up of ECO cells in a final layout, run in openroad -gui (offscreen), which alone can
# highlight: the cells named in IMAGE_CELLS and the nets in IMAGE_NETS are highlighted in the box
# IMAGE_AREA (um); routing layers are hidden unless IMAGE_WIRES is 1
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
foreach name $::env(IMAGE_CELLS) {
  if {[$block findInst $name] eq "NULL"} {
    error "eco1_image: no cell $name"
  }
  select -type Inst -name $name -highlight 0
}
if {[info exists ::env(IMAGE_NETS)]} {
  foreach name $::env(IMAGE_NETS) {
    if {[$block findNet $name] eq "NULL"} {
      error "eco1_image: no net $name"
    }
    # the name is a pattern to select, so a bus bit's brackets match as any character
    select -type Net -name [string map {[ ? ] ?} $name] -highlight 1
  }
}
set options [list -display_option {Instances/Physical/* false}]
if {!([info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES))} {
  lappend options -display_option {Layers/* false}
}
save_image -width $::env(IMAGE_WIDTH) -area $::env(IMAGE_AREA) {*}$options $::env(IMAGE_PNG)
puts "eco1_image: [llength $::env(IMAGE_CELLS)] cells highlighted, $::env(IMAGE_PNG)"
exit
