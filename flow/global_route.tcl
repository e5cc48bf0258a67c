source [file join $::env(FLOW_DIR) common.tcl]
source [file join $flow_dir scenes.tcl]

load_scenes 4_1_cts
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(ROUTING_ADJUSTMENT)

set summary [file join $reports 5_1_global_route.rpt]
file delete $summary

set congestion_file [file join $reports 5_1_congestion.rpt]
file delete $congestion_file
global_route -congestion_report_file $congestion_file -verbose
estimate_parasitics -global_routing
report_scenes "global routes" $summary

# repair on the routes, which are brought up to date afterwards
# Extraction reads the slews of long nets higher than the global routes do, so repair keeps
# a share of each limit in hand.
global_route -start_incremental
# a hook may run the repair with the tool's own settings instead
if {![run_hook repair_design_routes]} {
  repair_design -slew_margin $::env(SLEW_MARGIN)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(EARLY_HOLD_MARGIN)
repair_held_ports
detailed_placement
global_route -end_incremental -congestion_report_file $congestion_file
check_placement -verbose

estimate_parasitics -global_routing
report_scenes "after repair" $summary
report_clock_scenes $summary
report_utilization
save_stage 5_1_global_route
