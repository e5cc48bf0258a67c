engine_DESIGN := atb_engine
engine_MACROS := fakeram7_128x64 fakeram7_64x256

engine_RTL_ALL := $(wildcard rtl/common/*.sv rtl/arith/*.sv rtl/engine/*.sv)
engine_RTL := $(sort $(filter %_pkg.sv,$(engine_RTL_ALL))) $(sort $(filter-out %_pkg.sv,$(engine_RTL_ALL)))

# outline: 3336 sites by 368 rows (180.144 x 99.36 um)
engine_CORE_SITES := 3336
engine_CORE_ROWS  := 368
engine_EDGE_SPACE := 0
engine_PLACE_DENSITY := 0.62
engine_MODES := func bist shift
engine_SIGNAL_LAYERS := M2-M5
engine_IMAGE_WIDTH := 1000
engine_CLOCKS := clk

# Before the clock tree the placement is spread evenly at the density given, with the slots
# and their mouths, and the macro corners at the mouths, held below their own densities
# (percent, and um below the slot or around the corner).
engine_SPREAD_DENSITY := 0.56
engine_SLOT_DENSITY := 45
engine_SLOT_MOUTH := 8
engine_CORNER_DENSITY := 20
engine_CORNER_REACH := 8
engine_CTS_INPUT := 4_0_spread

# clock tree and routing
engine_CLOCK_LAYERS := M4-M5
engine_CTS_MAX_SKEW := 25
engine_MACRO_CLOCK_LEAD := 20
engine_SETUP_MARGIN := 10
# Hold before routing is only mended where it fails. The ECO mends it on the extracted routes
# only where a scene falls below the margin, which flat timing across the levels spends: hold
# inside an engine there reads up to 6 ps worse than in the engine alone.
engine_EARLY_HOLD_MARGIN := 0
engine_HOLD_MARGIN := 6
engine_SLEW_MARGIN := 15
# test enables, held in every mode, whose trees are repaired with the holds lifted
engine_HELD_PORTS := test_mode scan_en
engine_ROUTING_ADJUSTMENT := 0
engine_ROUTE_TIME_LIMIT := 2400
# the abstract shows the pin layer's own metal this far (um) inside the edges, so that the top's
# wires can reach the pins between the engine's wires
engine_PIN_EDGE := 2
# The abstract gives the M5 supply straps in pieces, one for each M6 strap of the top that
# crosses them, because the top's static drop analysis spreads a block's current over its
# pin shapes and a whole strap then drew its share through a single via. The cuts fall
# more than 1 um clear of the top's M6 straps in both engine orientations.
engine_SUPPLY_PIECE_ORIGIN := 2.7
engine_SUPPLY_PIECE_PITCH := 5.4

# hold repair takes the delay cells, which give a scan path its delay in less area than
# buffers do
engine_HOLD_CELLS := $(foreach size,1 2 3 4,HB$(size)xp67_ASAP7_75t_$(MAIN_VT_TAG))

# the chains visit the clock leaves one after another once the tree is built
engine_SCAN_LEAF_ORDER := 1

engine_ROUTE_ENV := SCAN_LEAF_ORDER=$(engine_SCAN_LEAF_ORDER) HOLD_CELLS="$(engine_HOLD_CELLS)" SPREAD_DENSITY=$(engine_SPREAD_DENSITY) SLOT_DENSITY=$(engine_SLOT_DENSITY) SLOT_MOUTH=$(engine_SLOT_MOUTH) \
  CORNER_DENSITY=$(engine_CORNER_DENSITY) CORNER_REACH=$(engine_CORNER_REACH) CTS_INPUT=$(engine_CTS_INPUT)
