source [file join $::env(FLOW_DIR) common.tcl]

read_libraries
read_db $::env(INPUT_DB)
set block [ord::get_db_block]
set failures {}

# constraints of this mode
set mode $::env(MODE)
read_constraints $mode
check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops

# macros: fixed, inside the core, turned only by mirror or half turn, apart from each other
lassign [core_box] cx0 cy0 cx1 cy1
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is not fixed ([$inst getPlacementStatus])"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    lappend failures "macro $name is turned to [$inst getOrient]"
  }
  lassign $corners x0 y0 x1 y1
  if {$x0 < $cx0 - 1e-6 || $y0 < $cy0 - 1e-6 || $x1 > $cx1 + 1e-6 || $y1 > $cy1 + 1e-6} {
    lappend failures "macro $name at $corners leaves the core"
  }
  foreach other $macros {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$x0 < $ox1 - 1e-6 && $x1 > $ox0 + 1e-6 && $y0 < $oy1 - 1e-6 && $y1 > $oy0 + 1e-6} {
      lappend failures "macro $name overlaps $other_name"
    }
  }
  lappend macros [list $name {*}$corners]
}
puts "[llength $macros] macros checked"

# supplies: every supply pin on its net, and every grid in one piece
# Cells are not yet in their rows after global placement, so the grid is judged without them.
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open_pins
      if {$open_pins <= 20} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$open_pins > 20} {
  lappend failures "[expr {$open_pins - 20}] more supply pins are open"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning -error_file [file join $reports 3_1_grid_$net.rpt]} message]} {
    lappend failures "supply net $net: $message"
  }
}

# taps: every site of every row within 30 um of a tap along both of its wells
# A tap in the site's own row serves both wells, one in the row above or below only the well
# shared with that row. Rows are judged instead of cells, which are not yet legal here.
set tap_reach 30.0
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
array set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    lassign [$inst getLocation] x y
    set width [um [[$inst getMaster] getWidth]]
    lappend taps([expr {round([um $y] / $row_height)}]) [expr {[um $x] + $width / 2}]
  }
}
proc tap_distance {row x} {
  global taps
  set best 1e9
  if {[info exists taps($row)]} {
    foreach tap $taps($row) {
      set best [expr {min($best, abs($tap - $x))}]
    }
  }
  return $best
}
set far_sites 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set index [expr {round([um [$box yMin]] / $row_height)}]
  for {set x [um [$box xMin]]} {$x <= [um [$box xMax]]} {set x [expr {$x + 0.5}]} {
    set own [tap_distance $index $x]
    set below [expr {min($own, [tap_distance [expr {$index - 1}] $x])}]
    set above [expr {min($own, [tap_distance [expr {$index + 1}] $x])}]
    if {max($below, $above) > $tap_reach} {
      incr far_sites
      if {$far_sites <= 10} {
        lappend failures "row [$row getName] at x [format %.1f $x] is [format %.1f [expr {max($below, $above)}]] um from a tap"
      }
    }
  }
}
puts "$far_sites row points beyond $tap_reach um of a tap"

set report [open [file join $reports 3_1_checks_$mode.rpt] w]
foreach failure $failures {
  puts $report $failure
  puts "check failed: $failure"
}
close $report
if {[llength $failures]} {
  exit 1
}
puts "checks passed"
