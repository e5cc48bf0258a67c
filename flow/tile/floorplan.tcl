lassign [core_box] x0 y0 x1 y1
lassign [die_box] die_x0 die_y0 die_x1 die_y1
set macro_halo 1.0

# engines: engine e in pair e/2 from the west, even ones in the north row at R0, odd ones
# in the south row mirrored about x, so that every engine's pins face the band
set channel 3.888
set engines [find_macros atb_engine {u_engine_[0-9]+$}]
if {[llength $engines] != 8} {
  utl::error FLW 2 "expected eight engines, found [llength $engines]"
}
set engine_width [um [[[lindex $engines 0] getMaster] getWidth]]
set engine_height [um [[[lindex $engines 0] getMaster] getHeight]]
# The engines' M5 straps end 23 nm past their outer edge, so the engines stand two M1 pitches
# inside the north and south edges.
set engine_inset 0.054

# the head takes the width that the engines and channels leave
set head_width [expr {$x1 - $x0 - 4 * $engine_width - 3 * $channel}]
foreach engine $engines {
  regexp {u_engine_([0-9]+)$} [$engine getName] -> index
  set x [expr {$head_width + ($index / 2) * ($engine_width + $channel)}]
  if {$index % 2 == 0} {
    place_fixed $engine $x [expr {$die_y1 - $engine_inset - $engine_height}] R0
  } else {
    place_fixed $engine $x [expr {$die_y0 + $engine_inset}] MX
  }
}

# dQ banks: two stacked pairs against the first engines, above and below the band, with
# their pins toward the head's logic in the west
set banks [find_macros fakeram_256x64 {g_bank\\?\[[0-9]}]
if {[llength $banks] != 4} {
  utl::error FLW 3 "expected four dQ banks, found [llength $banks]"
}
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set bank_x [expr {$head_width - $bank_width}]
# The banks of a pair stand apart, because abutted their M4 rails would be too close.
set bank_gap 0.192
set bank_low [expr {ceil($y0 / 0.048 - 1e-6) * 0.048}]
set bank_high [expr {floor(($y1 - $bank_height) / 0.048 + 1e-6) * 0.048}]
set bank_y [list \
  [expr {floor(($bank_high - $bank_height - $bank_gap) / 0.048 + 1e-6) * 0.048}] \
  $bank_high \
  $bank_low \
  [expr {ceil(($bank_low + $bank_height + $bank_gap) / 0.048 - 1e-6) * 0.048}]]
foreach bank $banks {
  regexp {g_bank\\?\[([0-9])} [$bank getName] -> index
  place_fixed $bank $bank_x [lindex $bank_y $index] R0
}

foreach inst [concat $engines $banks] {
  set box [$inst getBBox]
  puts [format "macro %-44s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
          [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
