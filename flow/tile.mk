tile_DESIGN := atb_tile
tile_MACROS := fakeram_256x64
tile_BLOCKS := atb_engine

tile_RTL_ALL := $(wildcard rtl/common/*.sv rtl/arith/*.sv rtl/engine/*.sv rtl/spine/*.sv) $(wildcard rtl/atb_tile.sv)
tile_RTL := $(sort $(filter %_pkg.sv,$(tile_RTL_ALL))) $(sort $(filter-out %_pkg.sv,$(tile_RTL_ALL)))

# outline: 14264 sites by 792 rows (770.256 x 213.84 um)
tile_CORE_SITES := 14264
tile_CORE_ROWS  := 792
tile_PLACE_DENSITY := 0.55
tile_MODES := func bist shift
tile_SIGNAL_LAYERS := M2-M7
tile_IMAGE_WIDTH := 3200
tile_CLOCKS := clk clk_reg
