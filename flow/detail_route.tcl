source [file join $::env(FLOW_DIR) common.tcl]
source [file join $flow_dir scenes.tcl]

load_scenes 5_1_global_route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Nets that leave a slot are routed first, so that they take the short ways through its mouth
# before the nets that have room elsewhere.
set first_nets {}
if {[info exists ::env(CORNER_REACH)]} {
  source [file join $flow_dir $level macros.tcl]
  set slot_boxes {}
  foreach {name box} [slot_regions] {
    lappend slot_boxes $box
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
      continue
    }
    set sides {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getInst] isBlock]} {
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set inside 0
      foreach box $slot_boxes {
        lassign $box x0 y0 x1 y1
        if {[um $x] > $x0 && [um $x] < $x1 && [um $y] > $y0} {
          set inside 1
        }
      }
      lappend sides $inside
    }
    if {[lsort -unique $sides] eq {0 1}} {
      lappend first_nets [$net getName]
    }
  }
  puts "nets that leave a slot, routed first: [llength $first_nets]"
}

# route
set drc_file [file join $reports 5_2_route_drc.rpt]
lassign [split $::env(SIGNAL_LAYERS) -] bottom top
set route_args [list -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $drc_file \
                  -droute_end_iter $::env(ROUTE_ITERATIONS) -droute_time_limit $::env(ROUTE_TIME_LIMIT) -verbose 1]
if {[llength $first_nets]} {
  lappend route_args -first_nets $first_nets
}
detailed_route {*}$route_args
route_while_gaining $route_args $drc_file
run_hook detail_route
set check_file [file join $reports 5_2_route_check.rpt]
drt::check_drc -output_file $check_file
puts "router markers left: [marker_count $check_file]"

save_stage 5_2_route
