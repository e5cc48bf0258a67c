source [file join $::env(FLOW_DIR) common.tcl]
source [file join $flow_dir scenes.tcl]
source [file join $flow_dir parasitics.tcl]

load_scenes 5_2_route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set summary [file join $reports 5_3_eco.rpt]
file delete $summary

# hold counts as failing below its margin, which flat timing across the levels will spend
proc failing_scenes {} {
  set failing {}
  foreach scene [scenes] {
    if {[worst_slack -max -scene $scene] < 0 || [worst_slack -min -scene $scene] < $::env(HOLD_MARGIN)} {
      lappend failing $scene
    }
  }
  return $failing
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

# pins and places of a net's instances, to find the nets that the repair touched
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]"
  }
  return [lsort $pins]
}

proc signal_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial]} {
      lappend nets $net
    }
  }
  return $nets
}

# A route that left shorts cannot be extracted, and a repair judged by the global routes would
# only crowd the places that the router could not close, so the database is passed on as it is.
set extracted [routed_parasitics 5_2_route]
report_scenes [expr {$extracted ? "routed, extracted" : "routed, not extracted, global routes"}] $summary
set failing [failing_scenes]
set electrical [electrical_violations]
puts "scenes short of their margins: [expr {[llength $failing] ? $failing : {none}}], slew, load and fanout violations: $electrical"

if {!$extracted} {
  utl::warn FLW 52 "the route has shorts, no ECO is made"
} elseif {[llength $failing] || $electrical} {
  foreach net [signal_nets] {
    set before([$net getName]) [net_signature $net]
  }

  # repair on the extracted routes, with only new and resized cells free to move
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  repair_design
  repair_timing -setup -setup_margin 0
  repair_hold $::env(HOLD_MARGIN)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  set touched 0
  foreach net [signal_nets] {
    set name [$net getName]
    if {![info exists before($name)] || $before($name) ne [net_signature $net]} {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  puts "nets touched by the repair: $touched"
  global_route -end_incremental

  # A pin that the router finds no way into (DRT-1231) can stop the route on nets that were
  # not touched. Their wires are removed as well and the route is run once more.
  set route_args [list -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
                    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
                    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc [file join $reports 5_3_eco_drc.rpt]]
  if {[catch {detailed_route {*}$route_args} message]} {
    puts "route stopped: $message"
    set cleared 0
    foreach word [regexp -all -inline {[^ ]+/[^ ,.;]+} $message] {
      set iterm [$block findITerm [string trim $word "'\""]]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL" && [[$iterm getNet] getWire] ne "NULL"} {
        odb::dbWire_destroy [[$iterm getNet] getWire]
        incr cleared
      }
    }
    if {!$cleared} {
      error $message
    }
    detailed_route {*}$route_args
  }
  run_hook detail_route

  routed_parasitics 5_3_eco
  report_scenes "after the ECO" $summary
  puts "slew, load and fanout violations after the ECO: [electrical_violations]"
}

report_clock_scenes $summary
report_utilization
save_stage 5_3_eco
