SHELL := /bin/bash
.SUFFIXES:
.DELETE_ON_ERROR:
.SECONDARY:

BUILD    := build

include tools/tools.mk
include tools/view.mk
include flow/platform.mk
include flow/engine.mk
include flow/tile.mk

FLOW_DIR := $(abspath flow)

export FLOW_DIR PLATFORM_DIR TECH_LEF SC_LEF SLOW_LIB_FILES FAST_LIB_FILES TYP_LIB_FILES
export DONT_USE_CELLS TAP_CELL SETRC_TCL MAKE_TRACKS NUM_CORES

.PHONY: all clean FORCE
.PHONY: synth-engine floorplan-engine place-engine report-engine abstract-engine image-engine ci-engine equiv-engine
.PHONY: synth-tile floorplan-tile place-tile report-tile image-tile ci-tile equiv-tile
.PHONY: cts-engine route-engine final-engine gds-engine abstract-engine-placed cts-tile route-tile final-tile gds-tile
.PHONY: image-overview-tile

all: report-engine abstract-engine image-engine equiv-engine report-tile image-tile equiv-tile

FORCE:

space := $(subst ,, )
comma := ,

# content stamps
# A stamp holds the hashes of a stage's inputs and settings and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone.
define update_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(filter-out FORCE,$^)) | sed 's|  $(CURDIR)/|  |'; printf '%s\n' $(1); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

# stage environment of a level
level_env = LEVEL=$(1) DESIGN_NAME=$($(1)_DESIGN) \
  RESULTS_DIR=$(abspath $(BUILD)/$(1)) REPORTS_DIR=$(abspath $(BUILD)/$(1)/reports) \
  SDC_FILE=$(abspath $($(1)_SDC)) MACRO_LEFS="$($(1)_MACRO_LEFS)" MACRO_LIBS="$($(1)_MACRO_LIBS)" \
  SIGNAL_LAYERS=$($(1)_SIGNAL_LAYERS) CORE_SITES=$($(1)_CORE_SITES) CORE_ROWS=$($(1)_CORE_ROWS) EDGE_SPACE=$($(1)_EDGE_SPACE) PLACE_DENSITY=$($(1)_PLACE_DENSITY) \
  BLOCK_LEFS="$($(1)_BLOCK_LEFS)" BLOCK_LIBS="$($(1)_BLOCK_LIBS)"

# one place-and-route session: $(1) level, $(2) stage name, $(3) script, $(4) extra environment
define pnr_stage
	@mkdir -p $(BUILD)/$(1)/logs $(BUILD)/$(1)/reports
	@echo "$(1): $(2)"
	@start=$$(date +%s); \
	if $(call level_env,$(1)) STAGE=$(2) $(4) $(call run_pnr,$(3),$(BUILD)/$(1)/logs/$(2).log); then \
	  echo "$(1): $(2) done in $$(( $$(date +%s) - start )) s"; \
	else echo "$(1): $(2) failed, see $(BUILD)/$(1)/logs/$(2).log"; tail -20 $(BUILD)/$(1)/logs/$(2).log; exit 1; fi
endef

# stages of one level
define level_rules
$(1)_DIR := $(BUILD)/$(1)
$(1)_SDC := constraints/$(1).sdc
$(1)_MACRO_LEFS := $$(foreach m,$$($(1)_MACROS),$(MACRO_DIR)/$$(m).lef)
$(1)_MACRO_LIBS := $$(foreach m,$$($(1)_MACROS),$(MACRO_LIB_DIR)/$$(m).lib)
$(1)_SETTINGS := '$$(call level_env,$(1))' '$(VT_LIST)' '$(DONT_USE_CELLS)'
$(1)_FLOW := flow/common.tcl tools/tools.mk $$(wildcard $(HOOK_DIR)/*.tcl)

$$($(1)_DIR)/stamps/1_synth: $$($(1)_RTL) $$($(1)_SDC) tools/synth.tcl tools/tools.mk FORCE
	$$(call update_stamp,'$$($(1)_RTL)' '$$($(1)_BLOCKS)' '$(VT_LIST)' '$(DONT_USE_CELLS)')

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/stamps/1_synth
	@mkdir -p $$(@D)/logs $$(@D)/reports
	@echo "$(1): synthesis"
	@start=$$$$(date +%s); \
	if $$(call level_env,$(1)) RTL_FILES="$$($(1)_RTL)" BLACKBOXES="$$($(1)_BLOCKS)" NETLIST=$$(abspath $$@) STAGES_DIR=$$(abspath $$(@D)/synth_stages) \
	  $$(call run_synth,,$$(@D)/logs/1_synth.log); then echo "$(1): synthesis done in $$$$(( $$$$(date +%s) - start )) s"; \
	else echo "$(1): synthesis failed, see $$(@D)/logs/1_synth.log"; tail -20 $$(@D)/logs/1_synth.log; exit 1; fi

$$($(1)_DIR)/stamps/2_1_floorplan: $$($(1)_DIR)/1_synth.v $$($(1)_SDC) flow/floorplan.tcl $$(wildcard flow/$(1)/floorplan.tcl flow/$(1)/macros.tcl) $$($(1)_FLOW) $$($(1)_BLOCK_LEFS) $$($(1)_BLOCK_LIBS) FORCE
	$$(call update_stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/2_1_floorplan.odb: $$($(1)_DIR)/stamps/2_1_floorplan
	$$(call pnr_stage,$(1),2_1_floorplan,$(FLOW_DIR)/floorplan.tcl)

$$($(1)_DIR)/stamps/2_2_scan: $$($(1)_DIR)/2_1_floorplan.odb flow/scan_swap.tcl $$($(1)_FLOW) FORCE
	$$(call update_stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/2_2_scan.odb: $$($(1)_DIR)/stamps/2_2_scan
	$$(call pnr_stage,$(1),2_2_scan,$(FLOW_DIR)/scan_swap.tcl)

$$($(1)_DIR)/stamps/2_3_pdn: $$($(1)_DIR)/2_2_scan.odb flow/pdn.tcl flow/$(1)/grid.tcl $$($(1)_FLOW) FORCE
	$$(call update_stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/2_3_pdn.odb: $$($(1)_DIR)/stamps/2_3_pdn
	$$(call pnr_stage,$(1),2_3_pdn,$(FLOW_DIR)/pdn.tcl)

$$($(1)_DIR)/stamps/2_4_pins: $$($(1)_DIR)/2_3_pdn.odb flow/pins.tcl flow/$(1)/pins.tcl $$($(1)_FLOW) FORCE
	$$(call update_stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/2_4_pins.odb: $$($(1)_DIR)/stamps/2_4_pins
	$$(call pnr_stage,$(1),2_4_pins,$(FLOW_DIR)/pins.tcl)

$$($(1)_DIR)/stamps/3_1_global_place: $$($(1)_DIR)/2_4_pins.odb flow/global_place.tcl $$(wildcard flow/$(1)/groups.tcl) $$($(1)_FLOW) FORCE
	$$(call update_stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/3_1_global_place.odb: $$($(1)_DIR)/stamps/3_1_global_place
	$$(call pnr_stage,$(1),3_1_global_place,$(FLOW_DIR)/global_place.tcl)

# scan chains, stitched by location between global and detailed placement
ifneq ($(wildcard flow/scan/stitch.tcl),)
$$($(1)_DIR)/stamps/3_2_scan: $$($(1)_DIR)/3_1_global_place.odb $$(wildcard flow/scan/*.tcl) $$($(1)_FLOW) $$($(1)_SCAN_INPUTS) FORCE
	$$(call update_stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/3_2_scan.odb: $$($(1)_DIR)/stamps/3_2_scan
	$$(call pnr_stage,$(1),3_2_scan,$(FLOW_DIR)/scan/stitch.tcl,INPUT_DB=$$(abspath $$($(1)_DIR)/3_1_global_place.odb))
$(1)_PLACED_GLOBAL := $$($(1)_DIR)/3_2_scan.odb
else
$(1)_PLACED_GLOBAL := $$($(1)_DIR)/3_1_global_place.odb
endif

$$($(1)_DIR)/stamps/3_3_detail_place: $$($(1)_PLACED_GLOBAL) flow/detail_place.tcl $$($(1)_FLOW) FORCE
	$$(call update_stamp,$$($(1)_SETTINGS) '$$(notdir $$($(1)_PLACED_GLOBAL))')
$$($(1)_DIR)/3_3_detail_place.odb: $$($(1)_DIR)/stamps/3_3_detail_place
	$$(call pnr_stage,$(1),3_3_detail_place,$(FLOW_DIR)/detail_place.tcl,INPUT_DB=$$(abspath $$($(1)_PLACED_GLOBAL)))

# timing of the placement, one session a mode
$$($(1)_DIR)/stamps/3_4_timing_%: $$($(1)_DIR)/3_3_detail_place.odb flow/report_timing.tcl $$($(1)_FLOW) FORCE
	$$(call update_stamp,$$($(1)_SETTINGS) $$*)
$$($(1)_DIR)/reports/3_4_timing_%.rpt: $$($(1)_DIR)/stamps/3_4_timing_%
	$$(call pnr_stage,$(1),3_4_timing_$$*,$(FLOW_DIR)/report_timing.tcl,MODE=$$*)

# cell density and global routing of the placement
$$($(1)_DIR)/stamps/3_5_congestion: $$($(1)_DIR)/3_3_detail_place.odb flow/congestion.tcl $$(wildcard flow/$(1)/regions.tcl flow/$(1)/macros.tcl) $$($(1)_FLOW) FORCE
	$$(call update_stamp,$$($(1)_SETTINGS))
$$($(1)_DIR)/reports/3_5_congestion.rpt: $$($(1)_DIR)/stamps/3_5_congestion
	$$(call pnr_stage,$(1),3_5_congestion,$(FLOW_DIR)/congestion.tcl)

# checks after global placement, for CI, one session a mode
$$($(1)_DIR)/stamps/3_1_checks_%: $$($(1)_DIR)/3_1_global_place.odb flow/checks.tcl $$($(1)_FLOW) $$(CI_LOG_ERRORS) FORCE
	$$(call update_stamp,$$($(1)_SETTINGS) $$*)
$$($(1)_DIR)/reports/3_1_checks_%.rpt: $$($(1)_DIR)/stamps/3_1_checks_%
	$$(call pnr_stage,$(1),3_1_checks_$$*,$(FLOW_DIR)/checks.tcl,INPUT_DB=$$(abspath $$($(1)_DIR)/3_1_global_place.odb) MODE=$$*)
	@if grep -H -f $$(CI_LOG_ERRORS) $$($(1)_DIR)/logs/2_*.log $$($(1)_DIR)/logs/3_1_global_place.log $$($(1)_DIR)/logs/3_1_checks_$$*.log; then \
	  echo "$(1): the lines above name constraints that match nothing or ends without timing"; rm -f $$@; exit 1; fi

$$($(1)_DIR)/stamps/picture: $$($(1)_DIR)/3_3_detail_place.odb flow/image.tcl flow/palette_png.py tools/tools.mk FORCE
	$$(call update_stamp,$$($(1)_SETTINGS) $$($(1)_IMAGE_WIDTH))
$$($(1)_DIR)/$(1)_placed.png: $$($(1)_DIR)/stamps/picture
	@echo "$(1): picture"
	@$$(call level_env,$(1)) INPUT_DEF=$$(abspath $$($(1)_DIR)/3_3_detail_place.def) IMAGE=$$(abspath $$@) IMAGE_WIDTH=$$($(1)_IMAGE_WIDTH) \
	  $$(call run_view,$(FLOW_DIR)/image.tcl,$$($(1)_DIR)/logs/image.log) || { tail $$($(1)_DIR)/logs/image.log; exit 1; }
	@python3 flow/palette_png.py $$@
	@ls -l $$@

# the routed layout, wires shown
$$($(1)_DIR)/stamps/picture_routed: $$($(1)_DIR)/6_final.def flow/image.tcl flow/palette_png.py tools/tools.mk FORCE
	$$(call update_stamp,$$($(1)_SETTINGS) $$($(1)_IMAGE_WIDTH))
$$($(1)_DIR)/$(1)_routed.png: $$($(1)_DIR)/stamps/picture_routed
	@echo "$(1): routed picture"
	@$$(call level_env,$(1)) INPUT_DEF=$$(abspath $$($(1)_DIR)/6_final.def) IMAGE=$$(abspath $$@) IMAGE_WIDTH=$$($(1)_IMAGE_WIDTH) IMAGE_WIRES=1 \
	  $$(call run_view,$(FLOW_DIR)/image.tcl,$$($(1)_DIR)/logs/image_routed.log) || { tail $$($(1)_DIR)/logs/image_routed.log; exit 1; }
	@python3 flow/palette_png.py $$@
	@ls -l $$@
image-routed-$(1): $$($(1)_DIR)/$(1)_routed.png

synth-$(1): $$($(1)_DIR)/1_synth.v
floorplan-$(1): $$($(1)_DIR)/2_4_pins.odb
place-$(1): $$($(1)_DIR)/3_3_detail_place.odb
report-$(1): $$(foreach m,$$($(1)_MODES),$$($(1)_DIR)/reports/3_4_timing_$$(m).rpt) $$($(1)_DIR)/reports/3_5_congestion.rpt
image-$(1): $$($(1)_DIR)/$(1)_placed.png
ci-$(1): $$(foreach m,$$($(1)_MODES),$$($(1)_DIR)/reports/3_1_checks_$$(m).rpt)
	@echo "$(1): checks passed"
endef

# settings of the stages after placement
route_env = MODES="$($(1)_MODES)" CLOCK_LAYERS=$($(1)_CLOCK_LAYERS) CTS_MAX_SKEW=$($(1)_CTS_MAX_SKEW) \
  MACRO_CLOCK_LEAD=$($(1)_MACRO_CLOCK_LEAD) SETUP_MARGIN=$($(1)_SETUP_MARGIN) HOLD_MARGIN=$($(1)_HOLD_MARGIN) EARLY_HOLD_MARGIN=$($(1)_EARLY_HOLD_MARGIN) \
  SLEW_MARGIN=$($(1)_SLEW_MARGIN) ROUTING_ADJUSTMENT=$($(1)_ROUTING_ADJUSTMENT) ROUTE_TIME_LIMIT=$($(1)_ROUTE_TIME_LIMIT) \
  BLOCK_VIEWS="$($(1)_BLOCK_VIEWS)" HELD_PORTS="$($(1)_HELD_PORTS)" $($(1)_ROUTE_ENV)

# clock tree, routing, ECO, fill, final report and GDS of one level
define route_rules
$(1)_ROUTE_SETTINGS = $$($(1)_SETTINGS) '$$(call route_env,$(1))' '$(ROUTE_PLATFORM_SETTINGS)'
$(1)_ROUTE_FLOW = $$($(1)_FLOW) flow/scenes.tcl

$$($(1)_DIR)/stamps/4_0_spread: $$($(1)_DIR)/3_3_detail_place.odb flow/spread.tcl $$(wildcard flow/$(1)/macros.tcl) $$($(1)_ROUTE_FLOW) FORCE
	$$(call update_stamp,$$($(1)_ROUTE_SETTINGS))
$$($(1)_DIR)/4_0_spread.odb: $$($(1)_DIR)/stamps/4_0_spread
	$$(call pnr_stage,$(1),4_0_spread,$(FLOW_DIR)/spread.tcl,$$(call route_env,$(1)))

$$($(1)_DIR)/stamps/4_1_cts: $$($(1)_DIR)/$$($(1)_CTS_INPUT).odb flow/cts.tcl $$(wildcard flow/scan/*.tcl) $$($(1)_ROUTE_FLOW) $$($(1)_BLOCK_VIEW_FILES) FORCE
	$$(call update_stamp,$$($(1)_ROUTE_SETTINGS))
$$($(1)_DIR)/4_1_cts.odb: $$($(1)_DIR)/stamps/4_1_cts
	$$(call pnr_stage,$(1),4_1_cts,$(FLOW_DIR)/cts.tcl,$$(call route_env,$(1)))

$$($(1)_DIR)/stamps/5_1_global_route: $$($(1)_DIR)/4_1_cts.odb flow/global_route.tcl $$($(1)_ROUTE_FLOW) FORCE
	$$(call update_stamp,$$($(1)_ROUTE_SETTINGS))
$$($(1)_DIR)/5_1_global_route.odb: $$($(1)_DIR)/stamps/5_1_global_route
	$$(call pnr_stage,$(1),5_1_global_route,$(FLOW_DIR)/global_route.tcl,$$(call route_env,$(1)))

$$($(1)_DIR)/stamps/5_2_route: $$($(1)_DIR)/5_1_global_route.odb flow/detail_route.tcl $$($(1)_ROUTE_FLOW) FORCE
	$$(call update_stamp,$$($(1)_ROUTE_SETTINGS))
$$($(1)_DIR)/5_2_route.odb: $$($(1)_DIR)/stamps/5_2_route
	$$(call pnr_stage,$(1),5_2_route,$(FLOW_DIR)/detail_route.tcl,$$(call route_env,$(1)))

$$($(1)_DIR)/stamps/5_3_eco: $$($(1)_DIR)/5_2_route.odb flow/eco.tcl flow/parasitics.tcl $$($(1)_ROUTE_FLOW) FORCE
	$$(call update_stamp,$$($(1)_ROUTE_SETTINGS))
$$($(1)_DIR)/5_3_eco.odb: $$($(1)_DIR)/stamps/5_3_eco
	$$(call pnr_stage,$(1),5_3_eco,$(FLOW_DIR)/eco.tcl,$$(call route_env,$(1)))

$$($(1)_DIR)/stamps/6_1_fill: $$($(1)_DIR)/5_3_eco.odb flow/fill.tcl $$($(1)_ROUTE_FLOW) FORCE
	$$(call update_stamp,$$($(1)_ROUTE_SETTINGS))
$$($(1)_DIR)/6_final.odb $$($(1)_DIR)/6_final.def &: $$($(1)_DIR)/stamps/6_1_fill
	$$(call pnr_stage,$(1),6_1_fill,$(FLOW_DIR)/fill.tcl,$$(call route_env,$(1)))

$$($(1)_DIR)/stamps/6_2_report: $$($(1)_DIR)/6_final.odb flow/final_report.tcl flow/parasitics.tcl $$($(1)_ROUTE_FLOW) FORCE
	$$(call update_stamp,$$($(1)_ROUTE_SETTINGS))
$$($(1)_DIR)/reports/6_final.rpt: $$($(1)_DIR)/stamps/6_2_report
	$$(call pnr_stage,$(1),6_2_report,$(FLOW_DIR)/final_report.tcl,$$(call route_env,$(1)))

# The merge reads LEF and GDS paths from the DEF's folder, so the blocks' are given in full.
$$($(1)_DIR)/stamps/6_3_gds: $$($(1)_DIR)/6_final.def flow/gds.py $$($(1)_BLOCK_GDS) FORCE
	$$(call update_stamp,'$(GDS_SETTINGS)' '$$(abspath $$($(1)_BLOCK_GDS))')
$$($(1)_DIR)/6_final.gds: $$($(1)_DIR)/stamps/6_3_gds
	@echo "$(1): gds"
	@start=$$$$(date +%s); \
	if DEF_FILE=$$(abspath $$($(1)_DIR)/6_final.def) GDS_FILE=$$(abspath $$@) DESIGN_NAME=$$($(1)_DESIGN) \
	  MACRO_LEFS="$$($(1)_MACRO_LEFS)" BLOCK_LEFS="$$(abspath $$($(1)_BLOCK_LEFS))" CELL_GDS="$(CELL_GDS) $$(abspath $$($(1)_BLOCK_GDS))" \
	  $(GDS_MERGE) $(FLOW_DIR)/gds.py > $$($(1)_DIR)/logs/6_3_gds.log 2>&1; then \
	  echo "$(1): gds done in $$$$(( $$$$(date +%s) - start )) s"; tail -3 $$($(1)_DIR)/logs/6_3_gds.log; \
	else echo "$(1): gds failed, see $$($(1)_DIR)/logs/6_3_gds.log"; tail -20 $$($(1)_DIR)/logs/6_3_gds.log; exit 1; fi

cts-$(1): $$($(1)_DIR)/4_1_cts.odb
route-$(1): $$($(1)_DIR)/5_3_eco.odb
final-$(1): $$($(1)_DIR)/6_final.odb $$($(1)_DIR)/reports/6_final.rpt
gds-$(1): $$($(1)_DIR)/6_final.gds
endef

# the tile places the engine by the views of the routed engine
ENGINE_ABSTRACT := $(BUILD)/engine/abstract
VIEW_CORNERS := slow fast typical
ENGINE_VIEWS := $(ENGINE_ABSTRACT)/atb_engine.lef $(foreach corner,$(VIEW_CORNERS),$(ENGINE_ABSTRACT)/atb_engine_$(corner).lib)
tile_BLOCK_LEFS := $(ENGINE_ABSTRACT)/atb_engine.lef
tile_BLOCK_LIBS := $(ENGINE_ABSTRACT)/atb_engine_slow.lib
tile_BLOCK_VIEWS := $(ENGINE_ABSTRACT)/atb_engine_%CORNER%.lib
tile_BLOCK_VIEW_FILES := $(ENGINE_VIEWS)
tile_BLOCK_GDS := $(BUILD)/engine/6_final.gds

# the tile's chains run through the engines' own
tile_SCAN_INPUTS := $(BUILD)/engine/3_2_scan.odb

$(eval $(call level_rules,engine))
$(eval $(call level_rules,tile))
$(eval $(call route_rules,engine))
$(eval $(call route_rules,tile))

# the routed tile with its parts in colour and the engines named, for chip integration
tile_OVERVIEW_WIDTH := 1600
$(BUILD)/tile/stamps/picture_overview: $(BUILD)/tile/6_final.def flow/image_overview.tcl flow/palette_png.py tools/view.mk FORCE
	$(call update_stamp,$(tile_SETTINGS) $(tile_OVERVIEW_WIDTH))
$(BUILD)/tile/tile_overview.png: $(BUILD)/tile/stamps/picture_overview
	@echo "tile: overview picture"
	@$(call level_env,tile) INPUT_DEF=$(abspath $(BUILD)/tile/6_final.def) IMAGE=$(abspath $@) IMAGE_WIDTH=$(tile_OVERVIEW_WIDTH) \
	  $(call run_view_window,$(FLOW_DIR)/image_overview.tcl,$(BUILD)/tile/logs/image_overview.log) || { tail $(BUILD)/tile/logs/image_overview.log; exit 1; }
	@python3 flow/palette_png.py $@
	@ls -l $@
image-overview-tile: $(BUILD)/tile/tile_overview.png

include tools/equiv.mk
$(eval $(call equiv_rules,engine))
$(eval $(call equiv_rules,tile))

include scripts/doc.mk

# an early view of the placed engine, for trials at the top before the engine is routed
ENGINE_PLACED_ABSTRACT := $(BUILD)/engine/abstract_placed
$(BUILD)/engine/stamps/abstract: $(BUILD)/engine/3_3_detail_place.odb flow/abstract.tcl $(engine_FLOW) FORCE
	$(call update_stamp,$(engine_SETTINGS))
$(ENGINE_PLACED_ABSTRACT)/atb_engine.lef $(ENGINE_PLACED_ABSTRACT)/atb_engine_slow.lib &: $(BUILD)/engine/stamps/abstract
	$(call pnr_stage,engine,4_abstract_slow,$(FLOW_DIR)/abstract.tcl,CORNER=slow ABSTRACT_DIR=$(abspath $(ENGINE_PLACED_ABSTRACT)))

abstract-engine-placed: $(ENGINE_PLACED_ABSTRACT)/atb_engine.lef $(ENGINE_PLACED_ABSTRACT)/atb_engine_slow.lib

# views of the routed engine, one session a corner, the LEF with the slow one
# along the edges the LEF then takes the pin layer's exact shapes, opened over the pins
$(BUILD)/engine/stamps/views: $(BUILD)/engine/6_final.odb flow/views.tcl flow/parasitics.tcl flow/pin_access.py flow/supply_pieces.py $(engine_ROUTE_FLOW) FORCE
	$(call update_stamp,$(engine_ROUTE_SETTINGS) '$(engine_PIN_EDGE)' '$(engine_SUPPLY_PIECE_ORIGIN) $(engine_SUPPLY_PIECE_PITCH)')
$(ENGINE_ABSTRACT)/atb_engine.lef $(ENGINE_ABSTRACT)/atb_engine_slow.lib &: $(BUILD)/engine/stamps/views
	$(call pnr_stage,engine,7_views_slow,$(FLOW_DIR)/views.tcl,$(call route_env,engine) CORNER=slow ABSTRACT_DIR=$(abspath $(ENGINE_ABSTRACT)))
	python3 flow/pin_access.py $(ENGINE_ABSTRACT)/atb_engine.lef $(ENGINE_ABSTRACT)/atb_engine_exact.lef $(engine_PIN_EDGE)
	python3 flow/supply_pieces.py $(ENGINE_ABSTRACT)/atb_engine.lef M5 $(engine_SUPPLY_PIECE_ORIGIN) $(engine_SUPPLY_PIECE_PITCH)

define view_rule
$(ENGINE_ABSTRACT)/atb_engine_$(1).lib: $(BUILD)/engine/stamps/views
	$$(call pnr_stage,engine,7_views_$(1),$(FLOW_DIR)/views.tcl,$$(call route_env,engine) CORNER=$(1) ABSTRACT_DIR=$(abspath $(ENGINE_ABSTRACT)))
endef
$(foreach corner,$(filter-out slow,$(VIEW_CORNERS)),$(eval $(call view_rule,$(corner))))

abstract-engine: $(ENGINE_VIEWS)

include flow/handoff.mk

# sign-off
# Each level is judged in a whole run of the command, and no two such runs overlap, because a
# run of the tile takes most of the machine's memory. The engine's run goes beside the tile's
# layout. The project's own checks and the hand-off views go beside the tile's run at a lower
# priority, since its design-rule check keeps every core busy for most of its time.
SIGNOFF_JOBS ?= 4
SIGNOFF_RECORD ?=
BESIDE := nice -n 10
# Timer sessions of the own checks at once beside the tile's run. Each of the flat timing
# takes about 6.5 GB, and with three of them beside the tile's run the machine used 41 of
# its 47 GB.
BESIDE_JOBS ?= 2
.PHONY: signoff signoff-engine signoff-tile own-checks-engine own-checks-tile checks-beside layout layout-engine layout-tile

layout-engine: gds-engine final-engine abstract-engine
layout-tile: gds-tile final-tile image-routed-tile
layout: layout-engine layout-tile

signoff:
	$(MAKE) layout-engine
	$(MAKE) -j 2 signoff-engine layout-tile
	$(MAKE) -j 2 -k signoff-tile checks-beside

checks-beside:
	JOBS=$(BESIDE_JOBS) $(BESIDE) $(MAKE) -j 1 -k own-checks-engine own-checks-tile handoff-checks

signoff-engine:
	signoff run signoff/engine.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) | tee $(BUILD)/signoff-engine.log
	@tail -n 1 $(BUILD)/signoff-engine.log | grep -Eq '^SIGNOFF (PASS|OPEN) '

signoff-tile:
	signoff run signoff/tile.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD) | tee $(BUILD)/signoff-tile.log
	@tail -n 1 $(BUILD)/signoff-tile.log | grep -Eq '^SIGNOFF (PASS|OPEN) '

# each check a target of its own, so that make -k runs them all and fails at the end
# A check that fails passes as open while a row of signoff/pending stands under its target's
# name, and a row under a check that passes fails it.
own_check = scripts/own_check $@ --
OWN_ENGINE_CHECKS := floorplan chains sram vt
OWN_TILE_CHECKS := feed floorplan chains shift flat sram vt capture extent xcheck
.PHONY: $(addprefix own-engine-,$(OWN_ENGINE_CHECKS)) $(addprefix own-tile-,$(OWN_TILE_CHECKS))
own-checks-engine: $(addprefix own-engine-,$(OWN_ENGINE_CHECKS))
own-checks-tile: $(addprefix own-tile-,$(OWN_TILE_CHECKS))

own-engine-floorplan:
	$(own_check) python3 scripts/check_floorplan engine $(BUILD)/engine/6_final.def
own-engine-chains:
	$(own_check) python3 scripts/scan_shift/check_chains --engine $(BUILD)/engine/6_final.def
own-engine-sram:
	$(own_check) scripts/timing/sram_slack engine
own-engine-vt:
	$(own_check) scripts/timing/vt_share engine

own-tile-feed:
	$(own_check) scripts/power/feed_points --check
own-tile-floorplan:
	$(own_check) python3 scripts/check_floorplan tile $(BUILD)/tile/6_final.def --lef $(ENGINE_ABSTRACT)/atb_engine.lef
own-tile-chains:
	$(own_check) python3 scripts/scan_shift/check_chains --engine $(BUILD)/engine/6_final.def --tile $(BUILD)/tile/6_final.def
own-tile-shift:
	$(own_check) python3 scripts/scan_shift/shift_sim --engine $(BUILD)/engine/6_final.def --tile $(BUILD)/tile/6_final.def
own-tile-flat:
	$(own_check) scripts/timing/flat_timing tile
own-tile-sram:
	$(own_check) scripts/timing/sram_slack tile
own-tile-vt:
	$(own_check) scripts/timing/vt_share
own-tile-capture:
	$(own_check) scripts/check_capture $(BUILD)/tile/6_final.def
own-tile-extent:
	$(own_check) python3 scripts/layout/check_extent $(BUILD)/tile/6_final.gds $(BUILD)/tile/6_final.def
own-tile-xcheck:
	$(own_check) tests/xcheck/run.sh

clean:
	rm -rf $(BUILD)/engine $(BUILD)/tile
