# tables of the hand-off documents, from the routed tile
PIN_ORDER_DEF ?= $(BUILD)/tile/6_final.def
PIN_ORDER_RUN ?= R9

.PHONY: pin-order check-pin-order

pin-order:
	python3 scripts/doc/pin_order.py $(PIN_ORDER_DEF) --run $(PIN_ORDER_RUN) -o doc/pin_order.rst

check-pin-order:
	python3 scripts/doc/pin_order.py $(PIN_ORDER_DEF) --check doc/pin_order.rst
