# views for chip integration, from the routed databases of both levels
HANDOFF := $(BUILD)/handoff
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func bist shift capture
TILE_VIEWS := $(BUILD)/tile/views
tile_PIN_EDGE := 2

# The chip's grid meets the tile from above on its M9 straps, and the M8 straps under them
# reach both the west and the east edge. Both layers carry supply alone, since signals route
# on M2 to M7, so their straps are the supply pins. The straps of M7 and below stay under the
# obstruction.
TILE_STRAP_LAYERS := M8 M9

.PHONY: handoff handoff-engine handoff-tile handoff-checks check-tile-lef check-tile-liberty views-tile

# tile views, one session a corner, each with the engine views of its own corner
# The LEF comes from the slow session, and its SPEF serves the sessions of the modes.
$(BUILD)/tile/stamps/views: $(BUILD)/tile/6_final.odb flow/views.tcl flow/parasitics.tcl $(tile_ROUTE_FLOW) $(ENGINE_VIEWS) FORCE
	$(call update_stamp,$(tile_ROUTE_SETTINGS))

define tile_view_rule
$(TILE_VIEWS)/atb_tile_$(1).lib $(BUILD)/tile/6_final_$(1).spef $(2) &: $(BUILD)/tile/stamps/views
	$$(call pnr_stage,tile,7_views_$(1),$(FLOW_DIR)/views.tcl,$$(call route_env,tile) CORNER=$(1) \
	  BLOCK_LIBS=$(abspath $(ENGINE_ABSTRACT)/atb_engine_$(1).lib) ABSTRACT_DIR=$(abspath $(TILE_VIEWS)))
endef
$(eval $(call tile_view_rule,slow,$(TILE_VIEWS)/atb_tile.lef $(TILE_VIEWS)/atb_tile_exact.lef))
$(eval $(call tile_view_rule,typical))
$(eval $(call tile_view_rule,fast))

views-tile: $(foreach corner,$(HANDOFF_CORNERS),$(TILE_VIEWS)/atb_tile_$(corner).lib)

# constraints of each mode, and with the first the netlist and the supply straps
# $(1) level, $(2) mode, $(3) outputs besides the SDC, $(4) extra environment
define handoff_mode_rule
$(HANDOFF)/$(1)/$$($(1)_DESIGN)_$(2).sdc $(3) &: $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final_slow.spef flow/handoff.tcl $$($(1)_SDC) $$($(1)_FLOW)
	$$(call pnr_stage,$(1),8_handoff_$(2),$(FLOW_DIR)/handoff.tcl,MODE=$(2) HANDOFF_DIR=$(abspath $(HANDOFF)/$(1)) \
	  SPEF_FILE=$(abspath $(BUILD)/$(1)/6_final_slow.spef) $(4))
endef
$(eval $(call handoff_mode_rule,engine,func,$(HANDOFF)/engine/atb_engine.v,NETLIST=$(abspath $(HANDOFF)/engine/atb_engine.v)))
$(eval $(call handoff_mode_rule,engine,bist))
$(eval $(call handoff_mode_rule,engine,shift))
$(eval $(call handoff_mode_rule,engine,capture))
$(eval $(call handoff_mode_rule,tile,func,$(HANDOFF)/tile/atb_tile.v $(TILE_VIEWS)/supply_straps.txt,\
  NETLIST=$(abspath $(HANDOFF)/tile/atb_tile.v) STRAPS_FILE=$(abspath $(TILE_VIEWS)/supply_straps.txt) STRAP_LAYERS="$(TILE_STRAP_LAYERS)"))
$(eval $(call handoff_mode_rule,tile,bist))
$(eval $(call handoff_mode_rule,tile,shift))
$(eval $(call handoff_mode_rule,tile,capture))

# the tile's LEF: pins opened at the west edge, supply pins on the top straps
$(HANDOFF)/tile/atb_tile.lef: $(TILE_VIEWS)/atb_tile.lef $(TILE_VIEWS)/atb_tile_exact.lef $(TILE_VIEWS)/supply_straps.txt flow/pin_access.py flow/supply_pins.py
	@mkdir -p $(@D)
	cp $< $@.tmp
	python3 flow/pin_access.py $@.tmp $(TILE_VIEWS)/atb_tile_exact.lef $(tile_PIN_EDGE)
	python3 flow/supply_pins.py $@.tmp $(TILE_VIEWS)/supply_straps.txt $(TILE_STRAP_LAYERS)
	mv $@.tmp $@

# copies of files that the flow writes as they are
define handoff_copy
$(HANDOFF)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(eval $(call handoff_copy,engine/atb_engine.gds,$(BUILD)/engine/6_final.gds))
$(eval $(call handoff_copy,engine/atb_engine.lef,$(ENGINE_ABSTRACT)/atb_engine.lef))
$(eval $(call handoff_copy,tile/atb_tile.gds,$(BUILD)/tile/6_final.gds))
$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_copy,engine/atb_engine_$(corner).lib,$(ENGINE_ABSTRACT)/atb_engine_$(corner).lib))\
  $(eval $(call handoff_copy,tile/atb_tile_$(corner).lib,$(TILE_VIEWS)/atb_tile_$(corner).lib))\
  $(eval $(call handoff_copy,tile/atb_tile_$(corner).spef,$(BUILD)/tile/6_final_$(corner).spef)))

# the engine's SPEF files come with its Liberty views
$(foreach corner,$(HANDOFF_CORNERS),$(eval $(HANDOFF)/engine/atb_engine_$(corner).spef: $(ENGINE_ABSTRACT)/atb_engine_$(corner).lib ; @mkdir -p $$(@D) && cp $(BUILD)/engine/6_final_$(corner).spef $$@))
$(BUILD)/engine/6_final_slow.spef: $(ENGINE_ABSTRACT)/atb_engine_slow.lib

level_handoff = $(addprefix $(HANDOFF)/$(1)/$($(1)_DESIGN),.gds .lef .v \
  $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))

handoff-engine: $(call level_handoff,engine)
handoff-tile: $(call level_handoff,tile)
handoff: handoff-engine handoff-tile
	@cd $(HANDOFF) && ls -l */

# own checks of the views
# The Liberty check reads the engine's netlist and SPEF from the hand-off too, and writes its
# report to $(HANDOFF)/checks/liberty_vs_flat.rpt.
handoff-checks: handoff check-tile-lef check-tile-liberty

check-tile-lef: handoff-tile
	$(own_check) python3 scripts/handoff/check_lef_pins $(HANDOFF)/tile/atb_tile.lef $(BUILD)/tile/6_final.def \
	  --supply-layers $(TILE_STRAP_LAYERS) --grown $(tile_PIN_EDGE) --tech-lef $(TECH_LEF)

check-tile-liberty: handoff-tile handoff-engine
	$(own_check) scripts/handoff/liberty_vs_flat $(HANDOFF)/tile $(HANDOFF)/checks
