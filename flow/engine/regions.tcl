source [file join $flow_dir engine macros.tcl]

# each slot, and its mouth: the slot's width from 6 um below its opening to 6 um inside it
proc report_regions {} {
  set regions {}
  foreach {name box} [slot_regions] {
    lassign $box x0 y0 x1 y1
    lappend regions "${name}_slot" $box
    lappend regions "${name}_mouth" [list $x0 [expr {$y0 - 6.0}] $x1 [expr {$y0 + 6.0}]]
  }
  lassign [core_box] cx0 cy0 cx1 cy1
  lappend regions band [list $cx0 $cy0 $cx1 [lindex [lindex [slot_regions] 1] 1]]
  return $regions
}
