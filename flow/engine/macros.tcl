# macro roles: master and a pattern on the wrapper's instance path
set macro_roles {
  dk_even  {fakeram7_64x256 {dk[^.]*\.u_even$}}
  dk_odd   {fakeram7_64x256 {dk[^.]*\.u_odd$}}
  dv_even  {fakeram7_64x256 {dv[^.]*\.u_even$}}
  dv_odd   {fakeram7_64x256 {dv[^.]*\.u_odd$}}
  k        {fakeram7_128x64 {(^|\.)u_k(ey)?(_mem)?\.}}
  v        {fakeram7_128x64 {(^|\.)u_v(alue)?(_mem)?\.}}
  staging  {fakeram7_128x64 {stag}}
}
foreach {role spec} $macro_roles {
  set macro($role) [find_macro {*}$spec]
}

# the slots between facing pairs, from the placed macros
proc slot_regions {} {
  global macro
  set regions {}
  foreach {name left right} {dk dk_even dk_odd dv dv_even dv_odd} {
    set left_box [$macro($left) getBBox]
    set right_box [$macro($right) getBBox]
    lappend regions $name [list [um [$left_box xMax]] [um [$left_box yMin]] [um [$right_box xMin]] [um [$left_box yMax]]]
  }
  return $regions
}

# the macro corners at the slots' mouths, each with the given reach round it
proc mouth_corners {reach} {
  set boxes {}
  foreach {name box} [slot_regions] {
    lassign $box x0 y0 x1 y1
    foreach x [list $x0 $x1] {
      lappend boxes [list [expr {$x - $reach}] [expr {$y0 - $reach}] [expr {$x + $reach}] [expr {$y0 + $reach}]]
    }
  }
  return $boxes
}
