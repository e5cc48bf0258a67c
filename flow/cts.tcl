source [file join $::env(FLOW_DIR) common.tcl]
source [file join $flow_dir scenes.tcl]

load_scenes $::env(CTS_INPUT) 0
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set block [ord::get_db_block]
set summary [file join $reports 4_1_cts.rpt]
file delete $summary
estimate_parasitics -placement
report_scenes "placement, ideal clocks" $summary

# memory clock pins off the net
# The tree builder would give the memories a tree of their own, clocked well apart from the
# registers. They are taken off here and tapped from the register tree below. Hardened
# blocks stay on the net, and the tree waits for their own insertion delay.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match $::env(MACRO_CLOCK_MASTERS) [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
    if {[sta::is_clock $pin]} {
      set iterm [$inst findITerm [get_property $pin lib_pin_name]]
      lappend macro_clocks [list $inst [$iterm getMTerm] [$iterm getNet]]
      $iterm disconnect
    }
  }
}
puts "[llength $macro_clocks] macro clock pins taken off the tree"

clock_tree_synthesis -root_buf $::env(CTS_TREE_BUFFER) -tree_buf $::env(CTS_TREE_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) -max_skew $::env(CTS_MAX_SKEW)
set ::clock_tree_built 1
estimate_parasitics -placement

# macro clock taps
# Each macro is clocked by a chain of buffers from the ungated part of the register tree, from
# the branch whose arrival, with the chain's delay, lies closest to a lead ahead of the
# registers' mean. The lead is hold margin for the macro inputs (50 ps of hold time), which
# have over 500 ps of setup to spare, and the read data leaves the macro earlier too. The
# 64x256 clock pins lie on the north edge, far from the ungated branches, so the chain has a
# buffer every segment: a single long clock wire is routed far slower than it is estimated.
proc pin_arrival {scene pin} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {[regexp {r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    return [expr {($early + $late) / 2}]
  }
  utl::error FLW 41 "no arrival at [get_full_name $pin]"
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return {}
}

# buffers of the tree reached from a net through buffers alone
proc ungated_buffers {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$iterm isInputSignal] && [$master getType] eq "CORE" && [string match BUF* [$master getName]]
            && ![string match macro_clock_* [$inst getName]]} {
          lappend found $inst
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc branch_distance {buffer pin_x pin_y} {
  lassign [$buffer getLocation] x y
  return [um [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
}

proc chain_length {distance} {
  return [expr {max(1, int(ceil($distance / $::env(MACRO_CLOCK_SEGMENT))))}]
}

# the branch whose arrival, with the delay of a chain to the pin, comes closest to the
# target; each buffer of the chain takes the delay given
proc choose_branch {net pin_x pin_y stage_delay target} {
  set best {}
  set best_cost 1e12
  foreach buffer [ungated_buffers $net] {
    set arrival [pin_arrival $::tap_scene [get_pins [$buffer getName]/Y]]
    set stages [chain_length [branch_distance $buffer $pin_x $pin_y]]
    set cost [expr {abs($arrival + $stages * $stage_delay - $target) + 2.0 * $stages}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $buffer
    }
  }
  return $best
}

# buffers spaced evenly from the branch to the pin, first along x, then along y
proc build_chain {inst pin branch pin_x pin_y} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
  lassign [$branch getLocation] x0 y0
  set stages [chain_length [branch_distance $branch $pin_x $pin_y]]
  set run_x [expr {$pin_x - $x0}]
  set run_y [expr {$pin_y - $y0}]
  set total [expr {abs($run_x) + abs($run_y)}]
  set name macro_clock_[regsub -all {[^A-Za-z0-9]} [$inst getName] _]
  set net [[$branch findITerm Y] getNet]
  set chain {}
  for {set stage 1} {$stage <= $stages} {incr stage} {
    set along [expr {$total * $stage / $stages}]
    if {$along <= abs($run_x)} {
      set x [expr {$x0 + ($run_x < 0 ? -$along : $along)}]
      set y $y0
    } else {
      set x $pin_x
      set y [expr {$y0 + ($run_y < 0 ? -1 : 1) * ($along - abs($run_x))}]
    }
    set buffer [odb::dbInst_create $block $master ${name}_$stage]
    set output [odb::dbNet_create $block ${name}_${stage}_net]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    set net $output
  }
  [$inst findITerm $pin] connect $net
  return $chain
}

proc remove_chain {inst pin chain} {
  [$inst findITerm $pin] disconnect
  foreach buffer $chain {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
}

set tap_scene "[lindex $::env(MODES) 0]_fast"
set register_mean [mean_clock_arrival [get_name [lindex [all_clocks] 0]] $tap_scene]
set target [expr {$register_mean - $::env(MACRO_CLOCK_LEAD)}]

# first with the stage delay given, then again with the one that each chain shows in place
set taps {}
foreach item $macro_clocks {
  lassign $item inst mterm net
  set pin [$mterm getName]
  set pin_box [[$inst findITerm $pin] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set branch [choose_branch $net $pin_x $pin_y $::env(MACRO_CLOCK_STAGE_DELAY) $target]
  lappend taps [list $inst $pin $net $pin_x $pin_y $branch [build_chain $inst $pin $branch $pin_x $pin_y]]
}
global_connect
detailed_placement
estimate_parasitics -placement

set chosen {}
foreach item $taps {
  lassign $item inst pin net pin_x pin_y branch chain
  set start [pin_arrival $tap_scene [get_pins [$branch getName]/Y]]
  set stage_delay [expr {([pin_arrival $tap_scene [get_pins [$inst getName]/$pin]] - $start) / [llength $chain]}]
  set better [choose_branch $net $pin_x $pin_y $stage_delay $target]
  puts [format "macro %s: %d buffers of %.1f ps from %s" [$inst getName] [llength $chain] $stage_delay [$branch getName]]
  if {$better ne $branch} {
    remove_chain $inst $pin $chain
    set branch $better
    set chain [build_chain $inst $pin $branch $pin_x $pin_y]
  }
  lappend chosen [list $inst $pin $net $pin_x $pin_y $branch $chain]
}
set taps $chosen
global_connect
detailed_placement
estimate_parasitics -placement

set channel [open $summary a]
puts $channel [format "register mean arrival at %s: %.1f ps, macro target %.1f ps" $tap_scene $register_mean $target]
foreach item $taps {
  lassign $item inst pin net pin_x pin_y branch chain
  set arrival [pin_arrival $tap_scene [get_pins [$inst getName]/$pin]]
  set line [format "macro %-18s %d buffers from %-24s arrival %6.1f ps, lead %5.1f ps" [$inst getName] \
              [llength $chain] [$branch getName] $arrival [expr {$register_mean - $arrival}]]
  puts $line
  puts $channel $line
}
close $channel

if {[info exists ::env(SCAN_LEAF_ORDER)] && $::env(SCAN_LEAF_ORDER)} {
  source [file join $flow_dir scan leaf_order.tcl]
}

# port budgets follow the tree
# A second read adds delays against the tree's reference pins beside the ideal ones of the
# first, which would then still set every hold check on the ports (at the tile, 800 ps of
# false hold misses that hold repair padded with buffers), so the first ones go before it.
foreach mode $::env(MODES) {
  set_mode $mode
  foreach clock [all_clocks] {
    unset_input_delay -clock $clock [all_inputs -no_clocks]
    unset_output_delay -clock $clock [all_outputs]
  }
}
read_scene_constraints
estimate_parasitics -placement
report_scenes "tree built" $summary
report_clock_scenes $summary

# repair after the tree
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_hold $::env(EARLY_HOLD_MARGIN)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_scenes "after repair" $summary
report_clock_scenes $summary
report_utilization
report_vt_share
save_stage 4_1_cts
