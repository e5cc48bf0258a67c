source [file join $::env(FLOW_DIR) common.tcl]

load_stage 3_3_detail_place
set_routing_layers -signal $::env(SIGNAL_LAYERS)

set congestion_file [file join $reports 3_5_congestion_edges.rpt]
file delete $congestion_file
global_route -allow_congestion -congestion_report_file $congestion_file

# gcell edges short of tracks, as boxes with their overflow
proc read_overflow {file} {
  set edges {}
  if {![file exists $file]} {
    return $edges
  }
  set channel [open $file r]
  set overflow 0
  while {[gets $channel line] >= 0} {
    if {[regexp {capacity:([0-9]+) usage:([0-9]+)} $line -> capacity usage]} {
      set overflow [expr {$usage - $capacity}]
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> xa ya xb yb]} {
      lappend edges [list $xa $ya $xb $yb $overflow]
    }
  }
  close $channel
  return $edges
}

proc overlaps {box x_low y_low x_high y_high} {
  lassign $box bx0 by0 bx1 by1
  return [expr {$x_low < $bx1 && $x_high > $bx0 && $y_low < $by1 && $y_high > $by0}]
}

# standard cell area and free row area inside a box
proc cell_density {box} {
  lassign $box bx0 by0 bx1 by1
  set block [ord::get_db_block]
  set free 0.0
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    set w [expr {min($bx1, [um [$rbox xMax]]) - max($bx0, [um [$rbox xMin]])}]
    set h [expr {min($by1, [um [$rbox yMax]]) - max($by0, [um [$rbox yMin]])}]
    if {$w > 0 && $h > 0} {
      set free [expr {$free + $w * $h}]
    }
  }
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![string match CORE* [$master getType]]} {
      continue
    }
    lassign [$inst getLocation] x y
    set cx [expr {[um $x] + [um [$master getWidth]] / 2}]
    set cy [expr {[um $y] + [um [$master getHeight]] / 2}]
    if {$cx >= $bx0 && $cx < $bx1 && $cy >= $by0 && $cy < $by1} {
      set cells [expr {$cells + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return [list $cells $free]
}

set edges [read_overflow $congestion_file]
set total 0
foreach edge $edges {
  incr total [lindex $edge 4]
}

# regions of the level: name and box
source [file join $flow_dir $level regions.tcl]

set report [open [file join $reports 3_5_congestion.rpt] w]
puts $report [format "%-12s %30s %10s %10s %8s %8s %9s" region box "cells um2" "rows um2" density edges overflow]
foreach {name box} [report_regions] {
  lassign [cell_density $box] cells free
  set count 0
  set overflow 0
  foreach edge $edges {
    if {[overlaps $box {*}[lrange $edge 0 3]]} {
      incr count
      incr overflow [lindex $edge 4]
    }
  }
  set density [expr {$free > 0 ? 100.0 * $cells / $free : 0}]
  puts $report [format "%-12s %30s %10.1f %10.1f %7.1f%% %8d %9d" $name \
                  [format "%.1f %.1f %.1f %.1f" {*}$box] $cells $free $density $count $overflow]
}
puts $report "die: [llength $edges] gcell edges short of tracks, overflow $total tracks"
close $report
puts [read [open [file join $reports 3_5_congestion.rpt]]]
