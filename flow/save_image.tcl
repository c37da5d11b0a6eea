# a picture of a placed or routed DEF: IMAGE_DEF in, IMAGE_PNG out (QT_QPA_PLATFORM=offscreen)
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)
save_image -width 1000 \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  -display_option {Instances/Physical/* false} \
  $::env(IMAGE_PNG)
