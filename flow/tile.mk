tile_DESIGN := atb_tile
tile_MACROS := fakeram_256x64
tile_BLOCKS := atb_engine

tile_RTL_ALL := $(wildcard rtl/common/*.sv rtl/arith/*.sv rtl/engine/*.sv rtl/spine/*.sv) $(wildcard rtl/atb_tile.sv)
tile_RTL := $(sort $(filter %_pkg.sv,$(tile_RTL_ALL))) $(sort $(filter-out %_pkg.sv,$(tile_RTL_ALL)))

# outline: 15040 sites by 814 rows and one row's height free at the north and south edges
# (812.16 x 220.32 um)
tile_CORE_SITES := 15040
tile_CORE_ROWS  := 814
tile_EDGE_SPACE := 0.27
tile_PLACE_DENSITY := 0.55
# Capture is repaired with the other modes: only in capture do the clk_reg flip-flops, on clk
# through the test clock multiplexer, take D from core flip-flops, which no other mode times.
tile_MODES := func bist shift capture
tile_SIGNAL_LAYERS := M2-M7
tile_IMAGE_WIDTH := 3200
tile_CLOCKS := clk clk_reg

# clock tree and routing
tile_CTS_INPUT := 3_3_detail_place
tile_CLOCK_LAYERS := M4-M7
tile_CTS_MAX_SKEW := 25
tile_MACRO_CLOCK_LEAD := 20
tile_SETUP_MARGIN := 10
# Hold before routing is only mended where it fails. The ECO mends it on the extracted routes
# only where a scene falls below the margin.
tile_EARLY_HOLD_MARGIN := 0
tile_HOLD_MARGIN := 3
tile_SLEW_MARGIN := 15
# test enables, held in every mode, whose trees are repaired with the holds lifted
tile_HELD_PORTS := test_mode scan_en
tile_ROUTING_ADJUSTMENT := 0
tile_ROUTE_TIME_LIMIT := 2400
# no repair of nets for the noise of their neighbours, which no limit asks for and which
# strung thousands of buffers along the band
tile_NOISE_CURES := 0
tile_ROUTE_ENV := CTS_INPUT=$(tile_CTS_INPUT) NOISE_CURES=$(tile_NOISE_CURES)
