# tables of the hand-off documents, from the routed tile
PIN_ORDER_DEF ?= $(BUILD)/tile/6_final.def
PIN_ORDER_RUN ?= R15

.PHONY: pin-order check-pin-order scan-listing

pin-order:
	python3 scripts/doc/pin_order.py $(PIN_ORDER_DEF) --run $(PIN_ORDER_RUN) -o doc/pin_order.rst

check-pin-order:
	python3 scripts/doc/pin_order.py $(PIN_ORDER_DEF) --check doc/pin_order.rst

# scan chains in shift order, for pattern generation
SCAN_TILE_DEF ?= $(BUILD)/tile/6_final.def
SCAN_ENGINE_DEF ?= $(BUILD)/engine/6_final.def
SCAN_LISTING ?= $(BUILD)/handoff/tile/scan_chains.txt

scan-listing:
	@mkdir -p $(dir $(SCAN_LISTING))
	python3 scripts/scan_shift/chain_listing --engine $(SCAN_ENGINE_DEF) --tile $(SCAN_TILE_DEF) -o $(SCAN_LISTING)

# engine pin groups, from the sign-off runs of both levels
SIGNOFF_DIR ?= $(BUILD)/signoff
BUDGET_ENGINE_RUN ?= R15
BUDGET_TILE_RUN ?= R15

.PHONY: budget-tables

budget-tables:
	python3 scripts/doc/budget_slack.py --engine $(SIGNOFF_DIR)/engine --tile $(SIGNOFF_DIR)/tile \
	  --engine-run $(BUDGET_ENGINE_RUN) --tile-run $(BUDGET_TILE_RUN) -o doc/budget_slack.rst
