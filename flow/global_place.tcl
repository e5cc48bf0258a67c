source [file join $::env(FLOW_DIR) common.tcl]

load_stage 2_4_pins

set_routing_layers -signal $::env(SIGNAL_LAYERS)
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# cells go to legal sites here already, so that the chain stitching and the floorplan checks
# see them in their rows and outside the macro keep-outs
detailed_placement

estimate_parasitics -placement
report_worst_slack -max
report_utilization
save_stage 3_1_global_place
