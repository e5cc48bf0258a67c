source [file join $flow_dir engine macros.tcl]

lassign [core_box] x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
set pair_width [um [[$macro(dk_even) getMaster] getWidth]]
set pair_height [um [[$macro(dk_even) getMaster] getHeight]]
set band_width [um [[$macro(k) getMaster] getWidth]]
set band_height [um [[$macro(k) getMaster] getHeight]]
set macro_halo 0.9

# macro origins on the 48 nm pitch of M4, so that their pins sit on tracks
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Macros that stand one above the other keep a gap of four rows (1.08 um): the lowest
# read-data pin lies 48 nm above a macro's bottom edge and needs room for its M4 exit.
set stack_gap 1.08

# north row: the pins of each pair face its slot and the backs meet in the middle, so the
# width beyond the four macros is shared by the two slots. The read data pins fill every M4
# track of a macro's lowest 12.3 um, so the inner macro of each pair is mirrored top to
# bottom: its read data leaves at the top of the slot, and the two macros' read data pins
# no longer share the rows at the mouth.
set pair_y [snap [expr {$height - $pair_height}] 0.048]
set slot [expr {($width - 4 * $pair_width) / 2}]
# Mirrored, a pin's centre lies half a pitch off the M4 tracks (y offset 12 nm, pitch 48 nm)
# unless the macro stands 24 nm lower.
set mirrored_y [expr {$pair_y - 0.024}]
place_fixed $macro(dk_even) 0 $pair_y MY
place_fixed $macro(dk_odd) [expr {$pair_width + $slot}] $mirrored_y MX
place_fixed $macro(dv_even) [expr {2 * $pair_width + $slot}] $mirrored_y R180
place_fixed $macro(dv_odd) [expr {$width - $pair_width}] $pair_y R0

# band macros stand at the ends of the band with their pins toward its middle: K over the
# staging macro on the west edge, V on the east edge, so east-west wires cross the band freely
set k_y [snap [expr {$pair_y - $stack_gap - $band_height}] 0.048]
place_fixed $macro(k) 0 $k_y MY
place_fixed $macro(staging) 0 [snap [expr {$k_y - $stack_gap - $band_height}] 0.048] MY
place_fixed $macro(v) [expr {$width - $band_width}] $k_y R0

foreach role [lsort [array names macro]] {
  set inst $macro($role)
  set box [$inst getBBox]
  puts [format "macro %-8s %-28s %-4s %8.3f %8.3f %8.3f %8.3f" $role [$inst getName] [$inst getOrient] \
          [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
