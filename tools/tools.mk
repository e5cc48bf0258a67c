# synthesis, layout, equivalence and picture programs
SYNTH   := gatesyn
PNR     := laypnr
EQUIV   := eqcheck
VIEWER  := openroad

SYNTH_THREADS := 4
PNR_THREADS   := 4

TOOLS_DIR := $(abspath tools)
HOOK_DIR  := $(TOOLS_DIR)/hooks

# $(1): script, $(2): log
run_synth = $(SYNTH) $(TOOLS_DIR)/synth.tcl > $(2) 2>&1
run_pnr   = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit $(1) > $(2) 2>&1
run_view  = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads 1 -exit $(1) > $(2) 2>&1

# log lines that fail a CI run: unmatched SDC objects and unconstrained ends
CI_LOG_ERRORS := $(TOOLS_DIR)/ci_log_errors.txt

export SYNTH_THREADS HOOK_DIR
