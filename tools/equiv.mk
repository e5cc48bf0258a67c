# equivalence of each level's synthesized netlist with its RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# build folder and reads copies one folder below.
EQUIV_BUDGET_S := 900

# the tile has the register-port clock beside clk, so glitches and crossings go unchecked there
tile_EQUIV_KEYS := control_rule=off

define equiv_rules
$(1)_EQUIV_DIR = $$(realpath $(BUILD))/$(1)/equiv

$(BUILD)/$(1)/stamps/equiv: $(BUILD)/$(1)/1_synth.v $$($(1)_RTL) tools/equiv.mk FORCE
	$$(call update_stamp,'$$($(1)_RTL)' '$$($(1)_BLOCKS)' '$(VT_LIST)' $(EQUIV_BUDGET_S) $$($(1)_EQUIV_KEYS))

$(BUILD)/$(1)/reports/equiv.rpt: $(BUILD)/$(1)/stamps/equiv
	@echo "$(1): equivalence"
	@rm -rf $$($(1)_EQUIV_DIR) && mkdir -p $$($(1)_EQUIV_DIR)/in
	@$(SYNTH) ref --top $$($(1)_DESIGN) $$(foreach lib,$(SLOW_LIB_FILES) $$($(1)_MACRO_LIBS),--lib $$(lib)) \
	  $$(foreach box,$$($(1)_BLOCKS),--blackbox $$(box)) --findings $$($(1)_EQUIV_DIR)/in/ref.findings \
	  -o $$($(1)_EQUIV_DIR)/in/ref.v $$($(1)_RTL) > $(BUILD)/$(1)/logs/equiv_ref.log 2>&1
	@cp $(BUILD)/$(1)/1_synth.v $$($(1)_EQUIV_DIR)/in/net.v
	@cp -r $(BUILD)/$(1)/synth_stages $$($(1)_EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	   echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	   echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	   echo "verilog_design1_top: '$$($(1)_DESIGN)'"; \
	   echo "verilog_design2_top: '$$($(1)_DESIGN)'"; \
	   echo "liberty_files: [$$(subst $$(space),$$(comma) ,$$(strip $(SLOW_LIB_FILES) $$($(1)_MACRO_LIBS)))]"; \
	   echo "mode: replace"; \
	   echo "golden_x: free"; \
	   echo "coarse_cells: true"; \
	   echo "clock: [$$(subst $$(space),$$(comma) ,$$($(1)_CLOCKS))]"; \
	   echo "hints: ['in/stages']"; \
	   echo "report_json: 'equiv.json'"; \
	   echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
	   $$(foreach key,$$($(1)_EQUIV_KEYS),echo '$$(subst =,: ,$$(key))';) } > $$($(1)_EQUIV_DIR)/job.yaml
	@start=$$$$(date +%s); \
	if (cd $$($(1)_EQUIV_DIR) && $(EQUIV) --config job.yaml > $$(abspath $(BUILD)/$(1)/logs/equiv.log) 2>&1); then \
	  echo "$(1): equivalence proved in $$$$(( $$$$(date +%s) - start )) s"; tail -3 $(BUILD)/$(1)/logs/equiv.log > $$@; \
	else echo "$(1): equivalence not proved, see $(BUILD)/$(1)/logs/equiv.log"; tail -15 $(BUILD)/$(1)/logs/equiv.log; exit 1; fi

equiv-$(1): $(BUILD)/$(1)/reports/equiv.rpt
endef
