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
