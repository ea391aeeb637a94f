# Stage rules for one level, run as: make -f flow/lib/level.mk LEVEL=llr_channel place
# A stage is redone when the content of its inputs changes. Each stage has a
# stamp file that lists the checksums of its inputs and its settings; the stamp
# is rewritten only when that list changes, so make's date test follows content.
# The recipes in this file are not among the inputs, so that a change to one
# stage's recipe does not redo every stage. Remove a stage's stamp by hand
# after such a change.

LEVEL ?= llr_channel
BUILD ?= build
THREADS ?= 6
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:
.SUFFIXES:

export DESIGN := $(LEVEL)
export OUT := $(abspath $(BUILD))/$(LEVEL)
export BUILD_ROOT := $(abspath $(BUILD))

include flow/lib/asap7.mk
include flow/$(LEVEL)/setup.mk
export THREADS
export SDC_FILE := constraints/$(LEVEL).sdc
LOGS := $(OUT)/logs

json = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open("designs/$(LEVEL).json"))$(1)))')
export SYNTH_FILES := $(call json,["files"])

# views
export SLOW_LIBS := $(foreach vt,$(PLACE_VT),$(call vt_libs,$(vt),SS))
export FAST_LIBS := $(foreach vt,$(PLACE_VT),$(call vt_libs,$(vt),FF))
export TYPICAL_LIBS := $(foreach vt,$(PLACE_VT),$(call vt_libs,$(vt),TT))
export MACRO_LIBS
export BLOCK_SLOW_LIBS
export BLOCK_FAST_LIBS
export SYNTH_LIBS := $(foreach vt,$(SYNTH_VT),$(call vt_libs,$(vt),SS)) $(MACRO_LIBS) $(SYNTH_BLOCK_LIBS)
export CELL_LEFS := $(foreach vt,$(PLACE_VT),$(call vt_lef,$(vt))) $(MACRO_LEFS)

COMMON_INPUTS := flow/lib/asap7.mk
COMMON_SETTINGS := LEVEL THREADS FLOW_HOME
stage_settings = $(COMMON_SETTINGS) $(filter $(1)_%,$(.VARIABLES))

# $(1) stage, $(2) input files, $(3) setting names
# Each make writes the new stamp under its own name, because make -j signoff
# runs a level's stages from two targets at once, and with one shared name a
# half-written stamp read as changed inputs and synthesis ran again.
define write_stamp
@mkdir -p $(OUT) $(LOGS)
@new=$(OUT)/$(1).stamp.$$$$; \
 { sha256sum $(2) | sed 's|  $(CURDIR)/|  |'; $(foreach v,$(3),printf '%s=%s\n' '$(v)' '$(strip $($(v)))';) } > $$new; \
 if cmp -s $$new $(OUT)/$(1).stamp; then rm $$new; \
 else mv $$new $(OUT)/$(1).stamp; echo "$(LEVEL) $(1): inputs changed"; fi
endef

SYNTH_INPUTS := $(COMMON_INPUTS) flow/lib/synth.tcl designs/$(LEVEL).json $(SYNTH_FILES) $(SYNTH_LIBS)
FLOOR_INPUTS := $(COMMON_INPUTS) flow/lib/common.tcl flow/lib/scan.tcl flow/$(LEVEL)/floorplan.tcl $(SDC_FILE) $(FLOOR_BLOCK_VIEWS)
PDN_INPUTS := $(COMMON_INPUTS) flow/lib/common.tcl flow/$(LEVEL)/pdn.tcl
PLACE_INPUTS := $(COMMON_INPUTS) flow/lib/common.tcl flow/lib/scan.tcl flow/lib/global_place.tcl flow/lib/place.tcl \
  $(SDC_FILE)
CTS_INPUTS := $(COMMON_INPUTS) flow/lib/common.tcl flow/lib/cts.tcl flow/lib/skew.tcl flow/lib/upper_tree.tcl flow/lib/scan.tcl \
  flow/lib/restitch.tcl $(SDC_FILE) $(wildcard flow/$(LEVEL)/clock*.tcl)
GROUTE_INPUTS := $(COMMON_INPUTS) flow/lib/common.tcl flow/lib/groute.tcl $(SDC_FILE)
ROUTE_INPUTS := $(COMMON_INPUTS) flow/lib/common.tcl flow/lib/droute.tcl
ECO_INPUTS := $(COMMON_INPUTS) flow/lib/common.tcl flow/lib/clock_eco.tcl flow/lib/skew.tcl flow/lib/eco.tcl $(SDC_FILE)
ECO_INPUTS += $(if $(ECO_HOLD_UNTIMED_CLOCKS),flow/lib/untimed_hold.tcl)
CLOSE_INPUTS := $(COMMON_INPUTS) flow/lib/common.tcl flow/lib/close.tcl $(SDC_FILE)
SLEW_INPUTS := $(COMMON_INPUTS) flow/lib/common.tcl flow/lib/slew_eco.tcl $(SDC_FILE)
HOLD_INPUTS := $(COMMON_INPUTS) flow/lib/common.tcl flow/lib/hold_eco.tcl $(SDC_FILE)
SETUP_INPUTS := $(COMMON_INPUTS) flow/lib/common.tcl flow/lib/setup_eco.tcl $(SDC_FILE)
FINISH_INPUTS := $(COMMON_INPUTS) flow/lib/common.tcl flow/lib/finish.tcl $(SDC_FILE)
GDS_INPUTS := $(COMMON_INPUTS) $(CELL_GDS) $(BLOCK_GDS)
ABSTRACT_INPUTS := $(COMMON_INPUTS) flow/lib/common.tcl flow/lib/abstract.tcl flow/lib/view_derate.tcl $(SDC_FILE)

OPENROAD := openroad -exit -no_init -no_splash -threads $(THREADS)
# $(1) script, $(2) log name
run_openroad = $(OPENROAD) $(1) > $(LOGS)/$(2).log 2>&1 || { tail -20 $(LOGS)/$(2).log; exit 1; }

.PHONY: synth floorplan pdn place cts groute route eco close finish gds final abstract check picture rotated_macro \
  broken_scan_chain FORCE
synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_1_floorplan.odb
pdn: $(OUT)/2_2_pdn.odb
place: $(OUT)/3_place.odb
cts: $(OUT)/4_cts.odb
groute: $(OUT)/5_1_groute.odb
route: $(OUT)/5_2_route.odb
eco: $(OUT)/5_3_eco.odb
close: $(OUT)/5_4_close.odb
finish: $(OUT)/6_final.odb
gds: $(OUT)/6_final.gds
final: $(OUT)/6_final.gds
abstract: $(OUT)/$(LEVEL).lef

$(OUT)/synth.stamp: FORCE
	$(call write_stamp,synth,$(SYNTH_INPUTS),$(call stage_settings,SYNTH))
$(OUT)/floorplan.stamp: FORCE
	$(call write_stamp,floorplan,$(FLOOR_INPUTS),$(call stage_settings,FLOOR) PLACE_VT)
$(OUT)/pdn.stamp: FORCE
	$(call write_stamp,pdn,$(PDN_INPUTS),$(call stage_settings,PDN))
$(OUT)/place.stamp: FORCE
	$(call write_stamp,place,$(PLACE_INPUTS),$(call stage_settings,PLACE))
$(OUT)/groute.stamp: FORCE
	$(call write_stamp,groute,$(GROUTE_INPUTS),$(call stage_settings,GROUTE))
$(OUT)/cts.stamp: FORCE
	$(call write_stamp,cts,$(CTS_INPUTS),$(call stage_settings,CTS))
$(OUT)/route.stamp: FORCE
	$(call write_stamp,route,$(ROUTE_INPUTS),$(call stage_settings,ROUTE))
$(OUT)/eco.stamp: FORCE
	$(call write_stamp,eco,$(ECO_INPUTS),$(call stage_settings,ECO))
$(OUT)/close.stamp: FORCE
	$(call write_stamp,close,$(CLOSE_INPUTS),$(call stage_settings,CLOSE) ECO_MAX_UTILIZATION ECO_HOLD_UNTIMED_CLOCKS \
	  CTS_HOLD_BUFFER_PERCENT ROUTE_ITERATIONS)
$(OUT)/again.stamp: FORCE
	$(call write_stamp,again,$(CLOSE_INPUTS),$(call stage_settings,CLOSE) $(call stage_settings,AGAIN) \
	  ECO_MAX_UTILIZATION ECO_HOLD_UNTIMED_CLOCKS CTS_HOLD_BUFFER_PERCENT ROUTE_ITERATIONS)
$(OUT)/slew.stamp: FORCE
	$(call write_stamp,slew,$(SLEW_INPUTS),$(call stage_settings,SLEW) GROUTE_LAYERS GROUTE_CLOCK_LAYERS ROUTE_ITERATIONS \
	  CLOSE_ACCESS_RETRIES)
$(OUT)/hold.stamp: FORCE
	$(call write_stamp,hold,$(HOLD_INPUTS),$(call stage_settings,HOLD) ECO_HOLD_CELLS ECO_HOLD_UNTIMED_CLOCKS \
	  ECO_MAX_UTILIZATION GROUTE_LAYERS GROUTE_CLOCK_LAYERS ROUTE_ITERATIONS)
$(OUT)/setup.stamp: FORCE
	$(call write_stamp,setup,$(SETUP_INPUTS),$(call stage_settings,SETUP) ECO_MAX_UTILIZATION GROUTE_LAYERS GROUTE_CLOCK_LAYERS \
	  ROUTE_ITERATIONS CLOSE_ACCESS_RETRIES)
$(OUT)/finish.stamp: FORCE
	$(call write_stamp,finish,$(FINISH_INPUTS),$(call stage_settings,FINISH))
$(OUT)/gds.stamp: FORCE
	$(call write_stamp,gds,$(GDS_INPUTS),$(call stage_settings,GDS))
$(OUT)/abstract.stamp: FORCE
	$(call write_stamp,abstract,$(ABSTRACT_INPUTS),$(call stage_settings,ABSTRACT))

$(OUT)/1_synth.v: $(OUT)/synth.stamp
	yosys -q -l $(LOGS)/1_synth.log -c flow/lib/synth.tcl > /dev/null 2>&1 || { tail -20 $(LOGS)/1_synth.log; exit 1; }

$(OUT)/2_1_floorplan.odb: $(OUT)/floorplan.stamp $(OUT)/1_synth.v
	$(call run_openroad,flow/$(LEVEL)/floorplan.tcl,2_1_floorplan)

$(OUT)/2_2_pdn.odb: $(OUT)/pdn.stamp $(OUT)/2_1_floorplan.odb
	$(call run_openroad,flow/$(LEVEL)/pdn.tcl,2_2_pdn)

$(OUT)/3_place.odb: $(OUT)/place.stamp $(OUT)/2_2_pdn.odb
	$(call run_openroad,flow/lib/global_place.tcl,3_1_global)
	$(call run_openroad,flow/lib/place.tcl,3_place)

$(OUT)/4_cts.odb: $(OUT)/cts.stamp $(OUT)/3_place.odb
	$(call run_openroad,flow/lib/cts.tcl,4_cts)

$(OUT)/5_1_groute.odb: $(OUT)/groute.stamp $(OUT)/4_cts.odb
	$(call run_openroad,flow/lib/groute.tcl,5_1_groute)

$(OUT)/5_2_route.odb: $(OUT)/route.stamp $(OUT)/5_1_groute.odb
	$(call run_openroad,flow/lib/droute.tcl,5_2_route)

$(OUT)/5_3_eco.odb: $(OUT)/eco.stamp $(OUT)/5_2_route.odb
	$(call run_openroad,flow/lib/clock_eco.tcl,5_3_clock_eco)
	$(if $(ECO_HOLD_UNTIMED_CLOCKS),$(call run_openroad,flow/lib/untimed_hold.tcl,5_3_untimed_hold))
	$(call run_openroad,flow/lib/eco.tcl,5_3_eco)

# The closing stage reads its source's extraction: the ECO writes its own,
# and a routed database is extracted on its own.
$(OUT)/5_2_route.spef: $(OUT)/5_2_route.odb
	EXTRACT_STAGE=5_2_route $(call run_openroad,flow/lib/extract.tcl,5_2_extract)
$(OUT)/5_3_eco.spef: $(OUT)/5_3_eco.odb ;

$(OUT)/5_4_close.odb: $(OUT)/close.stamp $(OUT)/$(CLOSE_SOURCE).odb $(OUT)/$(CLOSE_SOURCE).spef
	$(call run_openroad,flow/lib/close.tcl,5_4_close)

# A second closing pass, in a folder of its own, on the first pass's routed
# database and extraction, routing only what it changes (AGAIN_REROUTE). A
# level may give it its own hold buffer recovery (AGAIN_HOLD_RECOVERY_MARGIN).
again_recovery = $(if $(filter undefined,$(origin AGAIN_HOLD_RECOVERY_MARGIN)),,CLOSE_HOLD_RECOVERY_MARGIN='$(AGAIN_HOLD_RECOVERY_MARGIN)')
$(OUT)/again/5_4_close.odb: $(OUT)/again.stamp $(OUT)/5_4_close.odb
	mkdir -p $(OUT)/again/reports
	cp $(OUT)/5_4_close.odb $(OUT)/5_4_close.spef $(OUT)/again/
	OUT=$(OUT)/again CLOSE_SOURCE=5_4_close CLOSE_REROUTE=$(AGAIN_REROUTE) $(again_recovery) \
	  $(call run_openroad,flow/lib/close.tcl,5_5_close_again)

# A slew ECO, in a folder of its own, on a closing pass's routed database and
# extraction (SLEW_SOURCE): every net with a load over SLEW_ECO_LIMIT gets a
# buffer halfway to its loads, and only those nets are routed again.
$(OUT)/slew/5_6_slew.odb: $(OUT)/slew.stamp $(OUT)/$(SLEW_SOURCE).odb
	mkdir -p $(OUT)/slew/reports
	cp $(OUT)/$(SLEW_SOURCE).odb $(OUT)/$(SLEW_SOURCE).spef $(OUT)/slew/
	OUT=$(OUT)/slew SLEW_SOURCE=$(notdir $(SLEW_SOURCE)) $(call run_openroad,flow/lib/slew_eco.tcl,5_6_slew)

# A hold ECO, in a folder of its own, on a routed database and extraction
# (HOLD_SOURCE), in sessions that read the fast corner alone: hold buffers
# on the AXI domain's paths in both modes, and only their nets are routed
# again; a second round when the first still misses once routed.
$(OUT)/hold/5_7_hold.odb: $(OUT)/hold.stamp $(OUT)/$(HOLD_SOURCE).odb
	mkdir -p $(OUT)/hold/reports
	cp $(OUT)/$(HOLD_SOURCE).odb $(OUT)/$(HOLD_SOURCE).spef $(OUT)/hold/
	OUT=$(OUT)/hold HOLD_SOURCE=$(notdir $(HOLD_SOURCE)) HOLD_ROUND=1 $(call run_openroad,flow/lib/hold_eco.tcl,5_7_hold)
	OUT=$(OUT)/hold HOLD_SOURCE=5_7_hold HOLD_ROUND=2 $(call run_openroad,flow/lib/hold_eco.tcl,5_7_hold_2)

# A setup ECO, in a folder of its own, on a routed database and its
# extraction (SETUP_SOURCE): threshold voltage swaps alone, to
# SETUP_ECO_MARGIN, and only the swapped cells' nets are routed again.
$(OUT)/setup/5_8_setup.odb: $(OUT)/setup.stamp $(OUT)/$(SETUP_SOURCE).odb
	mkdir -p $(OUT)/setup/reports
	cp $(OUT)/$(SETUP_SOURCE).odb $(OUT)/$(SETUP_SOURCE).spef $(OUT)/setup/
	OUT=$(OUT)/setup SETUP_SOURCE=$(notdir $(SETUP_SOURCE)) $(call run_openroad,flow/lib/setup_eco.tcl,5_8_setup)

$(OUT)/6_final.odb: $(OUT)/finish.stamp $(OUT)/$(FINISH_SOURCE).odb
	$(call run_openroad,flow/lib/finish.tcl,6_final)

# GDS, merged by the platform's stream script from the final DEF
$(OUT)/klayout.lyt: $(OUT)/gds.stamp
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $@ --lef-files $(TECH_LEF) $(CELL_LEFS) --reference-dir $(OUT) > $(LOGS)/6_klayout_tech.log 2>&1

$(OUT)/6_final.gds: $(OUT)/gds.stamp $(OUT)/6_final.odb $(OUT)/klayout.lyt
	GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(LEVEL) -rd in_def=$(OUT)/6_final.def \
	  -rd in_files="$(CELL_GDS) $(BLOCK_GDS)" -rd seal_file="" -rd out_file=$(OUT)/6_final.tmp.gds \
	  -rd tech_file=$(OUT)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/6_gds.log 2>&1 || { tail -20 $(LOGS)/6_gds.log; exit 1; }
	mv $(OUT)/6_final.tmp.gds $@

$(OUT)/$(LEVEL).lef: $(OUT)/abstract.stamp $(OUT)/$(ABSTRACT_SOURCE).odb
	VIEW_CORNER=fast $(call run_openroad,flow/lib/abstract.tcl,4_abstract_fast)
	VIEW_CORNER=typical $(call run_openroad,flow/lib/abstract.tcl,4_abstract_typical)
	VIEW_CORNER=slow $(call run_openroad,flow/lib/abstract.tcl,4_abstract_slow)

CHECK_DATABASE ?= $(OUT)/3_place.odb
export CHECK_DATABASE
CHECK_START_REPORT ?= $(OUT)/reports/2_1_floorplan.utilization
export CHECK_START_REPORT
check:
	$(OPENROAD) flow/check_floorplan.tcl

# layout picture, drawn on a virtual display
PICTURE_DATABASE ?= $(OUT)/3_place.odb
PICTURE_FILE ?= $(OUT)/$(LEVEL).png
export PICTURE_DATABASE PICTURE_FILE
export PICTURE_WIDTH ?= 600
export PICTURE_CLOCK ?= 0
picture:
	xvfb-run -a $(OPENROAD) flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# tap arrival report of the top, one corner a session, and its bad input
TAP_DATABASE ?= $(OUT)/4_cts.odb
TAP_CORNER ?= slow
CHECK_REPORTS ?= $(OUT)/reports
export TAP_DATABASE TAP_CORNER CHECK_REPORTS
.PHONY: tap_arrival slow_tap_branch
tap_arrival:
	$(OPENROAD) checks/tap_arrival.tcl
slow_tap_branch:
	$(OPENROAD) tests/cases/slow_tap_branch.tcl

# bad inputs for the check's own tests
rotated_macro:
	$(OPENROAD) tests/cases/rotated_macro.tcl
broken_scan_chain:
	$(OPENROAD) tests/cases/broken_scan_chain.tcl

# any script in the level's setting, for inspection
.PHONY: script
script:
	$(OPENROAD) $(SCRIPT)
