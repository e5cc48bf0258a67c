foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# cells, macros and pins without wires, narrow enough to keep the file small, unless the
# wires are asked for
set options {}
if {![info exists ::env(IMAGE_WIRES)] || !$::env(IMAGE_WIRES)} {
  lappend options -display_option {Layers/* false} -display_option {Nets/* false}
} else {
  # the supply mesh on M8 and M9 would cover every wire below it
  lappend options -display_option {Layers/M8 false} -display_option {Layers/M9 false}
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
