ROOT := $(abspath ../..)
CASES := workload two_blocks short range_ends tile_tails small_blocks
CASES_DIR ?= $(ROOT)/tests/cases
SCRATCH := $(ROOT)/build/arith/cases

.PHONY: all check

# rewrite the cases
all:
	cd $(ROOT) && python3 -m model.cases $(CASES_DIR) $(CASES)

# the files in the tree must equal what the model writes
check:
	rm -rf $(SCRATCH)
	cd $(ROOT) && python3 -m model.cases $(SCRATCH) $(CASES)
	for name in $(CASES); do diff -rq $(CASES_DIR)/$$name $(SCRATCH)/$$name || exit 1; done
	@echo "cases match the model"
