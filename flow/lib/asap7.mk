FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM

# libraries by threshold voltage and corner
vt_libs = $(foreach group,AO INVBUF OA SIMPLE SEQ,$(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_$(2)_nldm_2*.lib*))))
vt_lef = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(patsubst RVT,R,$(patsubst LVT,L,$(patsubst SLVT,SL,$(1))))_1x_220121a.lef

export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SITE := asap7sc7p5t
export TAP_CELL := TAPCELL_ASAP7_75t_R
export TIE_HIGH := TIEHIx1_ASAP7_75t_R H
export TIE_LOW := TIELOx1_ASAP7_75t_R L
export SET_RC_TCL := $(PLATFORM_DIR)/setRC.tcl
export TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
CELL_GDS = $(foreach vt,$(PLACE_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(patsubst RVT,R,$(patsubst LVT,L,$(patsubst SLVT,SL,$(vt))))_220121a.gds)
