read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
set width 1000
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}
if {[info exists ::env(IMAGE_WIRES)] && $::env(IMAGE_WIRES)} {
  save_image -width $width \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_PNG)
} else {
  save_image -width $width \
    -display_option {Layers/* false} \
    -display_option {Nets/* false} \
    -display_option {Instances/Physical/* false} \
    $::env(IMAGE_PNG)
}
