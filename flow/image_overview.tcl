foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEFS) $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)
set block [ord::get_db_block]

# engines, the first pair marking the head's east edge
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "atb_engine"} {
    lappend engines $inst
  }
}
if {[llength $engines] != 8} {
  utl::error FLW 61 "expected eight engines, found [llength $engines]"
}
set head_edge [lindex [lsort -integer [lmap engine $engines {[$engine getBBox] xMin}]] 0]

# The highlight groups have fixed colours: 0 green for the head, 1 yellow for the band,
# 3 magenta for the dQ banks and 7 blue for the engines.
set counts [dict create head 0 band 0 banks 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "atb_engine"} {
    gui::highlight_inst [$inst getName] 7
  } elseif {[$master isBlock]} {
    gui::highlight_inst [$inst getName] 3
    dict incr counts banks
  } elseif {[$master getType] eq "CORE"} {
    if {[[$inst getBBox] xMin] < $head_edge} {
      gui::highlight_inst [$inst getName] 0
      dict incr counts head
    } else {
      gui::highlight_inst [$inst getName] 1
      dict incr counts band
    }
  }
}
puts "overview cells: $counts"
if {[dict get $counts banks] != 4} {
  utl::error FLW 62 "expected four dQ banks, found [dict get $counts banks]"
}

# engine names
set dbu [$block getDbUnitsPerMicron]
foreach engine $engines {
  set box [$engine getBBox]
  gui::add_label [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] [$engine getName] center white 20
}

# no supply, wires, obstructions or the viewer's own instance names
set die [$block getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $dbu}}]
save_image -area $area -width $::env(IMAGE_WIDTH) \
  -display_option {Layers/* false} -display_option {Nets/* false} \
  -display_option {Misc/Instances/Names false} -display_option {Misc/Instances/Blockages false} \
  $::env(IMAGE)
