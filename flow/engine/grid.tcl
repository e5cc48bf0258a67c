# The M5 straps are the engine's supply pins. The top reaches them from M6.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# the macros' M4 rails meet the straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default
add_pdn_connect -grid macros -layers {M4 M5}

# Band rows that end beside a K, V or staging macro draw their current from one side only, so
# such a row end with no strap of a net within 2 um gets one of its own. At the band's west
# end, 4.2 um from the nearest straps, the macro clock buffers and the lanes beside them
# dropped 0.59 % (run RC2, limit 0.5 %). The slots keep their M5 tracks for the read data.
set strap_width 0.12
set strap_step 0.192
set rail_reach 2.0
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set strap_x {}
foreach {net first} {VSS 0.3 VDD 0.492} {
  for {set x [expr {$core_x0 + $first}]} {$x < $core_x1} {set x [expr {$x + 5.4}]} {
    lappend strap_x [list $x $net]
  }
}
set band_edges {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_128x64"} {
    set box [$inst getBBox]
    lappend band_edges [um [$box xMin]] [um [$box xMax]]
  }
}
proc beside_band {x} {
  foreach edge $::band_edges {
    if {abs($x - $edge) < 1.5} {
      return 1
    }
  }
  return 0
}
set row_ends {}
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[um [$box xMin]] > $core_x0 + 0.01 && [beside_band [um [$box xMin]]]} {
    lappend row_ends [list [um [$box xMin]] 1]
  }
  if {[um [$box xMax]] < $core_x1 - 0.01 && [beside_band [um [$box xMax]]]} {
    lappend row_ends [list [um [$box xMax]] -1]
  }
}
foreach end [lsort -unique $row_ends] {
  lassign $end row_x inward
  foreach net {VDD VSS} {
    set reach 1e9
    foreach strap $strap_x {
      lassign $strap x strap_net
      set depth [expr {($x - $row_x) * $inward - $strap_width / 2}]
      if {$strap_net eq $net && $depth >= 0 && $depth < $reach} {
        set reach $depth
      }
    }
    if {$reach <= $rail_reach} {
      continue
    }
    # the first place inside the row end that keeps the straps' own spacing to the others
    for {set x [expr {$row_x + $inward * 0.2}]} {1} {set x [expr {$x + $inward * $strap_step}]} {
      set clear 1
      foreach strap $strap_x {
        if {abs([lindex $strap 0] - $x) < $strap_step - 1e-6} {
          set clear 0
        }
      }
      if {$clear} {
        break
      }
    }
    lappend strap_x [list $x $net]
    puts [format "row end at %.3f um: %s strap at %.3f um" $row_x $net $x]
    add_pdn_stripe -grid core -layer M5 -width $strap_width -pitch [expr {$core_x1 - $core_x0}] \
      -offset [expr {$x - $core_x0}] -nets $net
  }
}
