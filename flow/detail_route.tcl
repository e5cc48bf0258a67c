source [file join $::env(FLOW_DIR) common.tcl]
source [file join $flow_dir scenes.tcl]

load_scenes 5_1_global_route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# A route that stops with markers left is taken up again from its wires, while that gains.
set drc_file [file join $reports 5_2_route_drc.rpt]
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_file \
                  -droute_end_iter $::env(ROUTE_ITERATIONS) -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1]
detailed_route {*}$route_args
set markers [marker_count $drc_file]
for {set call 2} {$markers > 0 && $call <= $::env(ROUTE_CALLS)} {incr call} {
  puts "router markers left: $markers, route call $call"
  detailed_route {*}$route_args
  set left [marker_count $drc_file]
  if {$left >= $markers} {
    set markers $left
    break
  }
  set markers $left
}
run_hook detail_route
set check_file [file join $reports 5_2_route_check.rpt]
drt::check_drc -output_file $check_file
puts "router markers left: [marker_count $check_file]"

save_stage 5_2_route
