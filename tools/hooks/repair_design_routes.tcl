# On the global routes laypnr's repair_design also holds the nets that cross or pass
# between the engines to a slew limit of its own (about 118 ps, RSZ-9972), which is tighter
# than the cells' and which no sign-off limit asks for. Taking the slew margin off that
# limit too strung 14,580 buffers along the band at the tile and left setup 820 ps worse,
# so the margin applies to the Liberty and SDC limits only.
repair_design -slew_margin $::env(SLEW_MARGIN) -spare_tight_limits
