source [file join $::env(FLOW_DIR) common.tcl]
source [file join $flow_dir scenes.tcl]
source [file join $flow_dir parasitics.tcl]

load_scenes 6_final
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set summary [file join $reports 6_final.rpt]
file delete $summary

set extracted [routed_parasitics 6_final]
report_scenes [expr {$extracted ? "final, extracted" : "final, not extracted, global routes"}] $summary

foreach scene [scenes] {
  set_mode [lindex [split $scene _] 0]
  set prefix [file join $reports 6_final_$scene]
  report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
  report_checks -scenes $scene -path_delay min -group_path_count 5 -digits 1 > $prefix.hold.rpt
}
set_mode [lindex $::env(MODES) 0]
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports 6_final_electrical.rpt]

# registers on port paths against the mean arrival of all registers, at each corner
# Ports reach their registers through buffers and a few gates at most, so the search stops
# after four cells.
proc port_registers {} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set nets [list $net]
    for {set depth 0} {$depth < 4 && [llength $nets]} {incr depth} {
      set next {}
      foreach current $nets {
        foreach iterm [$current getITerms] {
          set inst [$iterm getInst]
          set master [$inst getMaster]
          if {[$master isBlock]} {
            continue
          }
          if {[$master isSequential]} {
            if {[string match ICG* [$master getName]]} {
              continue
            }
            lappend found [$inst getName]
          } elseif {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
            foreach output [$inst getITerms] {
              if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend next [$output getNet]
              }
            }
          } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
            foreach input [$inst getITerms] {
              if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
  }
  return [lsort -unique $found]
}

set clock [get_name [lindex [all_clocks] 0]]
set port_registers [port_registers]
set channel [open $summary a]
foreach corner $scene_corners {
  set scene "[lindex $::env(MODES) 0]_$corner"
  set mean [mean_clock_arrival $clock $scene]
  set spread 0.0
  set worst {}
  foreach name $port_registers {
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == input"] {
      if {![sta::is_clock $pin]} {
        continue
      }
      with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
      if {[regexp {r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        set gap [expr {abs(($early + $late) / 2 - $mean)}]
        if {$gap > $spread} {
          set spread $gap
          set worst [get_full_name $pin]
        }
      }
    }
  }
  puts $channel [format "%s: mean register arrival %.1f ps, %d port registers within %.1f ps of it (%s)" \
                   $scene $mean [llength $port_registers] $spread $worst]
}
close $channel

# arrival at every register's clock pin, the registers' own skew and insertion delay
set channel [open $summary a]
foreach corner $scene_corners {
  set scene "[lindex $::env(MODES) 0]_$corner"
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    set cell [get_property $pin instance]
    if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  set arrivals [lsort -real $arrivals]
  puts $channel [format "%s: %d register clock pins, arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $scene \
                   [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] \
                   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
                   [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
close $channel
report_clock_scenes $summary

set channel [open $summary a]
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE" && ![$master isBlock]} {
    incr cells
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
puts $channel [format "cells %d, cell area %.1f um2 (taps, fill and decap left out)" $cells $area]
close $channel
report_utilization
drt::check_drc -output_file [file join $reports 6_final_drc.rpt]
run_hook route_check

puts [read [open $summary]]
