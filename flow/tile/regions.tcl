# the band, the head and the channels between engines, from the placed engines
proc report_regions {} {
  set engines [find_macros atb_engine {u_engine_[0-9]+$}]
  set band_low 0
  set band_high 1e9
  set head 1e9
  set edges {}
  foreach engine $engines {
    set box [$engine getBBox]
    if {[$engine getOrient] eq "MX"} {
      set band_low [expr {max($band_low, [um [$box yMax]])}]
    } else {
      set band_high [expr {min($band_high, [um [$box yMin]])}]
    }
    set head [expr {min($head, [um [$box xMin]])}]
    lappend edges [um [$box xMin]] [um [$box xMax]]
  }
  lassign [core_box] x0 y0 x1 y1
  set regions [list head [list $x0 $y0 $head $y1] band [list $head $band_low $x1 $band_high]]
  set edges [lsort -real -unique $edges]
  for {set i 1} {$i + 1 < [llength $edges]} {incr i 2} {
    set left [lindex $edges $i]
    set right [lindex $edges [expr {$i + 1}]]
    set number [expr {($i + 1) / 2}]
    lappend regions "channel_${number}_south" [list $left $y0 $right $band_low]
    lappend regions "channel_${number}_north" [list $left $band_high $right $y1]
  }
  return $regions
}
