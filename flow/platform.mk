FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# threshold flavours available to synthesis and repair
VT_LIST ?= RVT LVT

vt_tag = $(patsubst %VT,%,$(1))

# standard cells at one corner (SS, FF or TT)
corner_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_LIB_FILES := $(call corner_libs,SS)
FAST_LIB_FILES := $(call corner_libs,FF)
TYP_LIB_FILES  := $(call corner_libs,TT)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
SC_LEF   := $(foreach vt,$(VT_LIST),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# the main flavour gives taps, ties and fill
MAIN_VT_TAG := $(call vt_tag,$(firstword $(VT_LIST)))
TAP_CELL    := TAPCELL_ASAP7_75t_$(MAIN_VT_TAG)

# DFFHQx4 and DFFLQx4 have no scan twin, and the scan cells come in by the swap after the floorplan
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*

# macros (fakeram views carry only the typical corner)
MACRO_DIR := $(LEF_DIR)
MACRO_LIB_DIR := $(LIB_DIR)

SETRC_TCL := $(PLATFORM_DIR)/setRC.tcl
MAKE_TRACKS := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

NUM_CORES ?= 4

# clock tree: BUFx12 trunk, leaves sized by their load
CTS_TREE_BUFFER := BUFx12_ASAP7_75t_$(MAIN_VT_TAG)
CTS_BUFFERS := $(foreach size,4 6f 8 12,BUFx$(size)_ASAP7_75t_$(MAIN_VT_TAG))

# memories clocked by a chain of their own, its buffers one every segment (um), with the delay
# of one at the fast corner before the chain is placed
MACRO_CLOCK_MASTERS := fakeram*
MACRO_CLOCK_BUFFER := BUFx12_ASAP7_75t_$(MAIN_VT_TAG)
MACRO_CLOCK_SEGMENT := 25
MACRO_CLOCK_STAGE_DELAY := 15

# routing, extraction and fill
ROUTE_ITERATIONS := 64
ROUTE_CALLS := 2
ECO_ROUNDS := 3
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
FILL_CELLS := $(foreach vt,$(VT_LIST),$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(call vt_tag,$(vt))))

# GDS merge
GDS_MERGE := klayout -zz -r
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
GDS_PIN_DATATYPE := 251
GDS_SETTINGS := $(KLAYOUT_TECH) $(CELL_GDS) $(GDS_PIN_DATATYPE)

ROUTE_PLATFORM_SETTINGS := $(CTS_TREE_BUFFER) $(CTS_BUFFERS) $(MACRO_CLOCK_MASTERS) $(MACRO_CLOCK_BUFFER) $(MACRO_CLOCK_SEGMENT) $(MACRO_CLOCK_STAGE_DELAY) \
  $(ROUTE_ITERATIONS) $(ROUTE_CALLS) $(ECO_ROUNDS) $(RCX_RULES) $(FILL_CELLS)

export CTS_TREE_BUFFER CTS_BUFFERS MACRO_CLOCK_MASTERS MACRO_CLOCK_BUFFER MACRO_CLOCK_SEGMENT MACRO_CLOCK_STAGE_DELAY ROUTE_ITERATIONS ROUTE_CALLS ECO_ROUNDS RCX_RULES FILL_CELLS KLAYOUT_TECH GDS_PIN_DATATYPE
