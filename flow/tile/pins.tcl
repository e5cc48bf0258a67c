# Every port lies on the west edge, on M4 and M6 between the straps. The clock enters at the
# middle of the edge, where its trunk turns east along the band.
lassign [core_box] x0 y0 x1 y1

place_pin -pin_name clk -layer M4 -location [list $x0 [expr {($y0 + $y1) / 2}]] -force_to_die_boundary

place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks \
  -exclude top:* -exclude bottom:* -exclude right:*
