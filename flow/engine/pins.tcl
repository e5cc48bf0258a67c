# Every pin lies on the south edge, which faces the spine band, on M5 between the straps.
# The pin placer orders them by a trial placement of the engine's own cells, and all eight
# copies share the result. The clock enters at the middle of the edge.
lassign [core_box] x0 y0 x1 y1

place_pin -pin_name clk -layer M5 -location [list [expr {($x0 + $x1) / 2}] $y0] -force_to_die_boundary

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:*
