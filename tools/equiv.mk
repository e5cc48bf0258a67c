# equivalence of each level's netlist with its RTL
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# build folder and reads copies one folder below.
EQUIV_BUDGET_S := 900
EQUIV_THREADS  := 4

# the tile has the register-port clock beside clk, so glitches and crossings go unchecked there
tile_EQUIV_KEYS := control_rule=off

# placed netlist
# Only the engine is compared after placement. The tile's stitch moves the engines' scan
# pins from the ports to its own chains and lockup latches, and the boxes are compared at
# their pins, so the tile would fail on wiring that scan_en makes harmless.
EQUIV_PLACED_LEVELS := engine
EQUIV_SCAN_OUTPUTS := scan_out
EQUIV_SCAN_HOLD := {scan_en: 0, test_mode: 0}

# reference: $(1) level, $(2) folder, $(3) further options
equiv_reference = $(SYNTH) ref --top $($(1)_DESIGN) $(foreach lib,$(SLOW_LIB_FILES) $($(1)_MACRO_LIBS),--lib $(lib)) \
  $(foreach box,$($(1)_BLOCKS),--blackbox $(box)) $(3) --findings $(2)/in/ref.findings -o $(2)/in/ref.v $($(1)_RTL)

# job file: $(1) level, $(2) folder, $(3) further lines
equiv_job = { echo "input_paths:"; \
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
  echo "verilog_design1_top: '$($(1)_DESIGN)'"; \
  echo "verilog_design2_top: '$($(1)_DESIGN)'"; \
  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(SLOW_LIB_FILES) $($(1)_MACRO_LIBS)))]"; \
  echo "mode: replace"; \
  echo "golden_x: free"; \
  echo "coarse_cells: true"; \
  echo "clock: [$(subst $(space),$(comma) ,$($(1)_CLOCKS))]"; \
  echo "hints: ['in/stages']"; \
  echo "report_json: 'equiv.json'"; \
  echo "budget_wall_s: $(EQUIV_BUDGET_S)"; \
  echo "threads: $(EQUIV_THREADS)"; \
  $(foreach key,$($(1)_EQUIV_KEYS),echo '$(subst =,: ,$(key))';) $(3) } > $(2)/job.yaml

# Exit 1 is a difference and 2 no answer, which can hide a real fault, so both fail.
# $(1) check, $(2) folder, $(3) log, $(4) report
equiv_run = start=$$(date +%s); \
  (cd $(2) && $(EQUIV) --config job.yaml > $(abspath $(3)) 2>&1); status=$$?; \
  if [ $$status -eq 0 ]; then \
    echo "$(1): proved in $$(( $$(date +%s) - start )) s"; tail -3 $(3) > $(4); \
  else echo "$(1): not proved (exit $$status), see $(3)"; tail -15 $(3); exit 1; fi

define equiv_rules
$(1)_EQUIV_DIR = $$(realpath $(BUILD))/$(1)/equiv

$(BUILD)/$(1)/stamps/equiv: $(BUILD)/$(1)/1_synth.v $$($(1)_RTL) tools/equiv.mk FORCE
	$$(call update_stamp,'$$($(1)_RTL)' '$$($(1)_BLOCKS)' '$(VT_LIST)' $(EQUIV_BUDGET_S) $$($(1)_EQUIV_KEYS))

$(BUILD)/$(1)/reports/equiv.rpt: $(BUILD)/$(1)/stamps/equiv
	@echo "$(1): equivalence"
	@rm -rf $$($(1)_EQUIV_DIR) && mkdir -p $$($(1)_EQUIV_DIR)/in
	@$$(call equiv_reference,$(1),$$($(1)_EQUIV_DIR)) > $(BUILD)/$(1)/logs/equiv_ref.log 2>&1
	@cp $(BUILD)/$(1)/1_synth.v $$($(1)_EQUIV_DIR)/in/net.v
	@cp -r $(BUILD)/$(1)/synth_stages $$($(1)_EQUIV_DIR)/in/stages
	@$$(call equiv_job,$(1),$$($(1)_EQUIV_DIR))
	@$$(call equiv_run,$(1): equivalence,$$($(1)_EQUIV_DIR),$(BUILD)/$(1)/logs/equiv.log,$$@)

equiv-$(1): $(BUILD)/$(1)/reports/equiv.rpt

ifneq ($(filter $(1),$(EQUIV_PLACED_LEVELS)),)
$(1)_EQUIV_PLACED_DIR = $$(realpath $(BUILD))/$(1)/equiv_placed

# The placed netlist holds the scan flops, the chains and the clock gates' test enables on
# test_mode, so scan_en and test_mode are held low and the scan outputs, which the RTL ties
# low, are left out of both designs.
$(BUILD)/$(1)/stamps/equiv_placed: $(BUILD)/$(1)/3_3_detail_place.odb $$($(1)_RTL) flow/write_netlist.tcl tools/equiv.mk FORCE
	$$(call update_stamp,'$$($(1)_RTL)' '$$($(1)_BLOCKS)' '$(VT_LIST)' $(EQUIV_BUDGET_S) $$($(1)_EQUIV_KEYS) '$(EQUIV_SCAN_OUTPUTS)' '$$(EQUIV_SCAN_HOLD)')

$(BUILD)/$(1)/reports/equiv_placed.rpt: $(BUILD)/$(1)/stamps/equiv_placed
	@rm -rf $$($(1)_EQUIV_PLACED_DIR) && mkdir -p $$($(1)_EQUIV_PLACED_DIR)/in
	$$(call pnr_stage,$(1),equiv_placed_netlist,$(FLOW_DIR)/write_netlist.tcl,INPUT_DB=$$(abspath $(BUILD)/$(1)/3_3_detail_place.odb) NETLIST=$$($(1)_EQUIV_PLACED_DIR)/in/net.v REMOVE_PORTS='$(EQUIV_SCAN_OUTPUTS)')
	@echo "$(1): equivalence after placement"
	@$$(call equiv_reference,$(1),$$($(1)_EQUIV_PLACED_DIR),$(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port))) \
	  > $(BUILD)/$(1)/logs/equiv_placed_ref.log 2>&1
	@cp -r $(BUILD)/$(1)/synth_stages $$($(1)_EQUIV_PLACED_DIR)/in/stages
	@$$(call equiv_job,$(1),$$($(1)_EQUIV_PLACED_DIR),echo 'constants: $$(EQUIV_SCAN_HOLD)';)
	@$$(call equiv_run,$(1): equivalence after placement,$$($(1)_EQUIV_PLACED_DIR),$(BUILD)/$(1)/logs/equiv_placed.log,$$@)

.PHONY: equiv-placed-$(1)
equiv-placed-$(1): $(BUILD)/$(1)/reports/equiv_placed.rpt
endif
endef

# surviving mutants
# make equiv-mutant-NUMBER-TOP proves the mutant of tests/mutants/survivors.tsv, synthesized
# at module TOP, equal to the original RTL from reset. MUTANT_RESET names an active-high reset.
MUTANT_LIST     := tests/mutants/survivors.tsv
MUTANT_LIBS     := $(SLOW_LIB_FILES) $(foreach m,fakeram7_128x64 fakeram7_64x256 fakeram_256x64,$(MACRO_LIB_DIR)/$(m).lib)
MUTANT_BUDGET_S := 600
MUTANT_RESET    := rst_n: 0

equiv-mutant-%: FORCE
	@LIBS="$(MUTANT_LIBS)" BUDGET_S=$(MUTANT_BUDGET_S) THREADS=$(EQUIV_THREADS) RESET="$(MUTANT_RESET)" \
	  tools/mutant_equiv.sh $(MUTANT_LIST) $(firstword $(subst -, ,$*)) $(word 2,$(subst -, ,$*)) $(BUILD)/mutants/$*
