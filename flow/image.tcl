foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# cells, macros and pins without wires, narrow enough to keep the file small
save_image -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/* false} \
  -display_option {Nets/* false} \
  $::env(IMAGE)
