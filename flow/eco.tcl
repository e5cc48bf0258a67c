source [file join $::env(FLOW_DIR) common.tcl]
source [file join $flow_dir scenes.tcl]
source [file join $flow_dir parasitics.tcl]

load_scenes 5_2_route
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set summary [file join $reports 5_3_eco.rpt]
file delete $summary

# scenes short of setup, or of the hold margin, which flat timing across the levels will spend
proc scenes_short {check} {
  set margin [expr {$check eq "min" ? $::env(HOLD_MARGIN) : 0}]
  set short {}
  foreach scene [scenes] {
    if {[worst_slack -$check -scene $scene] < $margin} {
      lappend short $scene
    }
  }
  return $short
}

proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + [sta::max_fanout_violation_count]}]
}

# pins and places of a net's instances, to find the nets that the repair touched
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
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

# the slew, load and fanout limits that the route breaks, printed and kept in the summary
proc report_violators {summary} {
  with_output_to_variable violators {report_check_types -max_slew -max_capacitance -max_fanout -violators}
  puts $violators
  set channel [open $summary a]
  puts $channel $violators
  close $channel
}

# one repair on the extracted routes, with only new and resized cells free to move, and the
# route of the nets that it touched
proc eco_round {summary} {
  global block flow_dir level reports
  foreach net [signal_nets] {
    set before([$net getName]) [net_signature $net]
  }
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # Buffers that drive a net over the slew limit are sized up first, in place: a stronger
  # driver mends a long routed wire without a new cell to place and route beside the macros.
  with_output_to_variable violators {report_check_types -max_slew -violators}
  set upsized 0
  foreach line [split $violators \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins -quiet [lindex $line 0]]]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [[sta::sta_to_db_pin $driver] getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUFx([0-9]+)f?_(ASAP7_75t_.)$} $master -> drive suffix] && $drive < 12} {
        replace_cell [$inst getName] BUFx12f_$suffix
        $inst setPlacementStatus PLACED
        incr upsized
      }
    }
  }
  puts "buffers sized up: $upsized"
  repair_design

  # Timing is repaired only where the design repair leaves a scene short of its margin, since
  # the hold repair also pads endpoints that meet their margin narrowly, and every cell it adds
  # crowds wires that are already routed.
  set setup_short [scenes_short max]
  set hold_short [scenes_short min]
  puts "short of setup: [expr {[llength $setup_short] ? $setup_short : {none}}], short of the hold margin: [expr {[llength $hold_short] ? $hold_short : {none}}]"
  if {[llength $setup_short]} {
    repair_timing -setup -setup_margin 0
  }
  if {[llength $hold_short]} {
    repair_hold $::env(HOLD_MARGIN)
  }

  # New cells keep out of the macro corners at the slots' mouths, where the macros' pins take
  # every track: beside a new cell there the route of the touched nets left shorts.
  set pockets {}
  if {[info exists ::env(CORNER_REACH)]} {
    uplevel #0 [list source [file join $flow_dir $level macros.tcl]]
    foreach box [mouth_corners $::env(CORNER_REACH)] {
      lassign $box x0 y0 x1 y1
      lappend pockets [odb::dbBlockage_create $block [dbu $x0] [dbu $y0] [dbu $x1] [dbu $y1]]
    }
  }
  detailed_placement
  foreach pocket $pockets {
    odb::dbBlockage_destroy $pocket
  }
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
  set drc_file [file join $reports 5_3_eco_drc.rpt]
  set route_args [list -bottom_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 0] \
                    -top_routing_layer [lindex [split $::env(SIGNAL_LAYERS) -] 1] \
                    -droute_time_limit $::env(ROUTE_TIME_LIMIT) -output_drc $drc_file]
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

  set markers [route_while_gaining $route_args $drc_file]

  # Where the touched nets cannot be routed again beside the wires that stay, as at the pockets
  # of the slots' mouths, every signal wire is taken up and the block is routed anew on its
  # guides, as the route stage does.
  if {$markers > 0} {
    puts "router markers left: $markers, the block is routed anew"
    foreach net [signal_nets] {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    detailed_route {*}$route_args -droute_end_iter $::env(ROUTE_ITERATIONS)
    route_while_gaining $route_args $drc_file
  }
  run_hook detail_route
  return [routed_parasitics 5_3_eco]
}

# A route that left shorts cannot be extracted, and a repair judged by the global routes would
# only crowd the places that the router could not close, so the database is passed on as it is.
set extracted [routed_parasitics 5_2_route]
report_scenes [expr {$extracted ? "routed, extracted" : "routed, not extracted, global routes"}] $summary
set failing [lsort -unique [concat [scenes_short max] [scenes_short min]]]
set electrical [electrical_violations]
puts "scenes short of their margins: [expr {[llength $failing] ? $failing : {none}}], slew, load and fanout violations: $electrical"
if {$electrical} {
  report_violators $summary
}

# The cells that a round adds are placed and routed on estimates, so their own wires can break
# a limit again. Rounds go on while a scene falls short or a limit is broken, up to a bound.
if {!$extracted} {
  utl::warn FLW 52 "the route has shorts, no ECO is made"
}
for {set round 1} {$extracted && ([llength $failing] || $electrical) && $round <= $::env(ECO_ROUNDS)} {incr round} {
  set extracted [eco_round $summary]
  report_scenes "after ECO round $round" $summary
  set failing [lsort -unique [concat [scenes_short max] [scenes_short min]]]
  set left [electrical_violations]
  puts "ECO round $round: scenes short [expr {[llength $failing] ? $failing : {none}}], slew, load and fanout violations $left"
  if {$left} {
    report_violators $summary
  }
  set electrical $left
}

# the stage passes on a clean route only
set check_file [file join $reports 5_3_eco_check.rpt]
drt::check_drc -output_file $check_file
set markers [marker_count $check_file]
puts "router markers left: $markers"
if {$markers} {
  error "the route leaves $markers router markers, see $check_file"
}

report_clock_scenes $summary
report_utilization
save_stage 5_3_eco
