engine_DESIGN := atb_engine
engine_MACROS := fakeram7_128x64 fakeram7_64x256

engine_RTL_ALL := $(wildcard rtl/common/*.sv rtl/arith/*.sv rtl/engine/*.sv)
engine_RTL := $(sort $(filter %_pkg.sv,$(engine_RTL_ALL))) $(sort $(filter-out %_pkg.sv,$(engine_RTL_ALL)))

# outline: 3336 sites by 368 rows (180.144 x 99.36 um)
engine_CORE_SITES := 3336
engine_CORE_ROWS  := 368
engine_PLACE_DENSITY := 0.62
engine_MODES := func bist shift
engine_SIGNAL_LAYERS := M2-M5
engine_IMAGE_WIDTH := 1000
engine_CLOCKS := clk
