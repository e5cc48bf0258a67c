source [file join $::env(FLOW_DIR) common.tcl]

load_stage 3_3_detail_place
set_routing_layers -signal $::env(SIGNAL_LAYERS)

# roomy regions
# The placement goes on from where the cells stand, spread evenly at a density just above the
# cells' own, with a partial blockage over each slot and its mouth and a tighter one round the
# macro corners at the mouth. The placer then moves the logic that does not serve the macros
# out of the slots, whose mouths must carry every wire to the macro pins. The detailed placer
# takes a partial blockage as a hard one, so the blockages are removed before it runs.
source [file join $flow_dir $level macros.tcl]
set blockages {}
foreach {name box} [slot_regions] {
  lassign $box x0 y0 x1 y1
  lappend blockages [create_blockage -region [list $x0 [expr {$y0 - $::env(SLOT_MOUTH)}] $x1 $y1] -max_density $::env(SLOT_DENSITY)]
  puts [format "slot %s held to %s%% from %.1f %.1f to %.1f %.1f" $name $::env(SLOT_DENSITY) $x0 [expr {$y0 - $::env(SLOT_MOUTH)}] $x1 $y1]
}

# The lowest read data pins sit at the macros' corners, one on every M4 track, and their
# wires turn down through the mouth right there, so the corners are kept emptier still.
foreach corner [mouth_corners $::env(CORNER_REACH)] {
  lappend blockages [create_blockage -region $corner -max_density $::env(CORNER_DENSITY)]
}
global_placement -incremental -timing_driven -routability_driven -density $::env(SPREAD_DENSITY)
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
detailed_placement

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_utilization
save_stage 4_0_spread
