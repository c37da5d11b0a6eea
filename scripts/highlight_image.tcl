# picture of a layout with the cells whose names match IMAGE_PATTERNS highlighted, run in
# openroad -gui (offscreen), which alone can highlight; routing layers are hidden
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]
set count 0
foreach pattern $::env(IMAGE_PATTERNS) {
  set found [llength [lmap inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} continue
    set inst
  }]]
  if {$found == 0} {
    error "highlight_image: no cell matches $pattern"
  }
  select -type Inst -name $pattern -highlight 0
  incr count $found
}
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -width $::env(IMAGE_WIDTH) -area $area -display_option {Instances/Physical/* false} -display_option {Layers/* false} \
  $::env(IMAGE_PNG)
puts "highlight_image: $count cells highlighted, $::env(IMAGE_PNG)"
exit
