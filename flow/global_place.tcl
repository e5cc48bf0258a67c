source [file join $::env(FLOW_DIR) common.tcl]

load_stage 2_4_pins

set_routing_layers -signal $::env(SIGNAL_LAYERS)

# groups of cells that a level holds in regions while they are first spread
set block [ord::get_db_block]
set groups [file join $flow_dir $level groups.tcl]
if {[file exists $groups]} {
  source $groups
}
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# the regions end here, so that the buffers of later repairs and the legalizer are free
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# cells go to legal sites here already, so that the chain stitching and the floorplan checks
# see them in their rows and outside the macro keep-outs
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_utilization
save_stage 3_1_global_place
