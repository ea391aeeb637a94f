BUILD ?= build
THREADS ?= 6
LEVELS := llr_channel llr_rxbuf llr_top
PARTITIONS := llr_channel llr_rxbuf
STAGES := synth floorplan pdn place cts groute route eco close finish gds
LEVEL_MAKE = $(MAKE) -f flow/lib/level.mk BUILD=$(BUILD) THREADS=$(THREADS)

.PHONY: all ci $(LEVELS) abstracts

all: $(LEVELS)

# stages by level, as make STAGE-LEVEL
define level_targets
.PHONY: $(foreach stage,$(STAGES) abstract,$(stage)-$(1)) check-$(1) early-$(1)
$(foreach stage,$(STAGES) abstract,$(stage)-$(1)):
	$$(LEVEL_MAKE) LEVEL=$(1) $$(firstword $$(subst -, ,$$@))
$(1): gds-$(1)
check-$(1): place-$(1)
	$$(LEVEL_MAKE) LEVEL=$(1) check
endef
$(foreach level,$(LEVELS),$(eval $(call level_targets,$(level))))

# The top is built on the partitions' views, written from their routed
# databases, and its GDS holds theirs.
abstracts: abstract-llr_channel abstract-llr_rxbuf
# A level's views are written once its GDS make has ended, so that two makes
# never run one level's stages at once: under make -j 2 gds-llr_top the
# views' make and the GDS make of the buffer partition both ran its closing
# stage, sharing its log and its temporary extraction, until one of them
# ran out of memory (run rxbuf-23).
abstract-llr_channel: gds-llr_channel
abstract-llr_rxbuf: gds-llr_rxbuf
floorplan-llr_top pdn-llr_top place-llr_top cts-llr_top groute-llr_top route-llr_top eco-llr_top close-llr_top finish-llr_top: abstracts
gds-llr_top: abstracts gds-llr_channel gds-llr_rxbuf

# early sign-off, each run in its own folder
early-llr_channel early-llr_rxbuf: early-%: place-%
	signoff run signoff/$*.toml -D build=$(BUILD) --early $(BUILD)/$*/3_place.odb --out $(BUILD)/signoff/$*.early
early-llr_top: synth-llr_top
	signoff run signoff/llr_top.toml -D build=$(BUILD) --early $(BUILD)/llr_top/1_synth.v --out $(BUILD)/signoff/llr_top.early

# on the synthesized netlist, where a level is not placed
early-synth-%: synth-%
	signoff run signoff/$*.toml -D build=$(BUILD) --early $(BUILD)/$*/1_synth.v --out $(BUILD)/signoff/$*.early_synth

# layout pictures for the run records
.PHONY: $(foreach level,$(LEVELS),picture-$(level))
$(foreach level,$(LEVELS),picture-$(level)): picture-%:
	$(LEVEL_MAKE) LEVEL=$* picture

# the merged GDS of a level, with the partitions' contents, for the README
.PHONY: $(foreach level,$(LEVELS),gds-picture-$(level))
$(foreach level,$(LEVELS),gds-picture-$(level)): gds-picture-%:
	klayout -zz -r flow/gds_picture.py -rd gds=$(BUILD)/$*/6_final.gds -rd out=$(BUILD)/$*/$*_gds.png \
	  -rd width=600 -rd lyp=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp

# The floorplan check must reject a database with a rotated macro.
.PHONY: test-check-floorplan
test-check-floorplan: place-llr_channel
	$(LEVEL_MAKE) LEVEL=llr_channel CHECK_DATABASE=$(abspath $(BUILD))/llr_channel/rotated_macro.odb rotated_macro
	! $(LEVEL_MAKE) LEVEL=llr_channel CHECK_DATABASE=$(abspath $(BUILD))/llr_channel/rotated_macro.odb check \
	  > $(BUILD)/llr_channel/rotated_macro.log 2>&1
	grep -q "has orientation MX" $(BUILD)/llr_channel/rotated_macro.log

# Continuous integration: the main partition through placement, where the
# flow stops on an unconstrained endpoint, a constraint that matches nothing,
# an illegal macro or an unconnected supply, then the floorplan check and
# early sign-off of every level, the buffer partition on its netlist. It is
# run as make -j 4 -O ci, so that the function checks run beside the
# channel's placement.
ci: test-reference four-state function-llr_top function-llr_channel function-llr_rxbuf \
    place-llr_channel check-llr_channel test-check-floorplan scan-sim-llr_channel test-scan-sim test-check-scan \
    early-llr_channel early-synth-llr_rxbuf early-llr_top

# scan shift simulation through every chain, and its bad inputs
SCAN_DATABASE ?= 3_place
.PHONY: scan-sim-llr_channel scan-sim-llr_rxbuf scan-sim-llr_top test-scan-sim test-check-scan
scan-sim-llr_channel scan-sim-llr_rxbuf: scan-sim-%: place-%
	bash tests/scan/run.sh --build $(BUILD) $* $(BUILD)/$*/$(SCAN_DATABASE).odb
scan-sim-llr_top:
	bash tests/scan/run.sh --build $(BUILD) llr_top $(BUILD)/llr_top/$(SCAN_DATABASE).odb \
	  $(BUILD)/llr_channel/$(SCAN_DATABASE).odb $(BUILD)/llr_rxbuf/$(SCAN_DATABASE).odb

# The shift simulation must reject a chain whose flops are out of order.
test-scan-sim: place-llr_channel
	bash tests/scan/run.sh --build $(BUILD) --reordered llr_channel $(BUILD)/llr_channel/3_place.odb

# The floorplan check must reject a chain with one SI pin cut.
test-check-scan: place-llr_channel
	$(LEVEL_MAKE) LEVEL=llr_channel CHECK_DATABASE=$(abspath $(BUILD))/llr_channel/broken_scan_chain.odb broken_scan_chain
	! $(LEVEL_MAKE) LEVEL=llr_channel CHECK_DATABASE=$(abspath $(BUILD))/llr_channel/broken_scan_chain.odb check \
	  > $(BUILD)/llr_channel/broken_scan_chain.log 2>&1
	grep -q "feeds 0 chain pins" $(BUILD)/llr_channel/broken_scan_chain.log

# tap arrival at both corners, and the report's rejection of a slowed arm
.PHONY: tap-arrival test-tap-arrival
tap-arrival: cts-llr_top
	$(LEVEL_MAKE) LEVEL=llr_top TAP_CORNER=slow tap_arrival
	$(LEVEL_MAKE) LEVEL=llr_top TAP_CORNER=fast tap_arrival
test-tap-arrival: cts-llr_top
	$(LEVEL_MAKE) LEVEL=llr_top TAP_DATABASE=$(abspath $(BUILD))/llr_top/slow_tap_branch.odb slow_tap_branch
	! $(LEVEL_MAKE) LEVEL=llr_top TAP_DATABASE=$(abspath $(BUILD))/llr_top/slow_tap_branch.odb \
	  CHECK_REPORTS=$(abspath $(BUILD))/llr_top/slow_tap_branch tap_arrival > $(BUILD)/llr_top/slow_tap_branch.log 2>&1
	grep -q "^FAIL tap arrival spread" $(BUILD)/llr_top/slow_tap_branch.log

# reference model
.PHONY: test-reference
test-reference:
	python3 -m pytest -q tests

# lock, bench, coverage and mutants of each level, each in its own folder
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
FUNCTION_THREADS ?= 4
.PHONY: $(foreach level,$(LEVELS),function-$(level))
$(foreach level,$(LEVELS),function-$(level)): function-%:
	signoff run signoff/$*.toml -D build=$(BUILD) -j $(FUNCTION_THREADS) --only $(FUNCTION_CHECKS) --out $(BUILD)/signoff/$*.function

# no control output unknown after reset, and the check's own bad input
.PHONY: four-state
four-state:
	bash tests/four_state/run.sh
	bash tests/four_state/run.sh --unreset

# the same on the final netlists of every level, outside CI
.PHONY: four-state-netlists
four-state-netlists: gds-llr_top
	bash tests/four_state/run.sh --netlist $(BUILD)/llr_channel/6_final.v
	bash tests/four_state/run.sh --netlist $(BUILD)/llr_rxbuf/6_final.v
	bash tests/four_state/run.sh --netlist $(BUILD)/llr_top/6_final.v --netlist $(BUILD)/llr_channel/6_final.v \
	  --netlist $(BUILD)/llr_rxbuf/6_final.v

# Murphi models, outside CI
.PHONY: model
model:
	MODEL_BUILD=$(abspath $(BUILD))/model sh model/run.sh

# Full sign-off of every level, the partitions first, because the top's
# check of its levels reads their runs. Every run is made and recorded in
# runs/signoff.csv, and the target fails at the end if any verdict was not a
# pass.
SIGNOFF_THREADS ?= 8
.PHONY: signoff $(foreach level,$(LEVELS),signoff-$(level))
$(foreach level,$(LEVELS),signoff-$(level)): signoff-%: gds-%
	@mkdir -p $(BUILD)/signoff
	rm -f $(BUILD)/signoff/$*.failed
	signoff run signoff/$*.toml -D build=$(BUILD) -j $(SIGNOFF_THREADS) --record > $(BUILD)/signoff/$*.log 2>&1 \
	  || touch $(BUILD)/signoff/$*.failed
	tail -1 $(BUILD)/signoff/$*.log
signoff-llr_top: signoff-llr_channel signoff-llr_rxbuf
signoff: signoff-llr_top final-checks
	@failed=$$(ls $(BUILD)/signoff/*.failed 2>/dev/null); \
	if [ -n "$$failed" ]; then echo "not signed off: $$failed"; exit 1; fi

# hand-off views of every level, collected under HANDOFF
HANDOFF ?= $(BUILD)/handoff
.PHONY: handoff
handoff: $(foreach level,$(LEVELS),views-$(level)) tap-arrival-final boundary-slack
	cp flow/llr_top/clock.tcl $(HANDOFF)/llr_top/htree.tcl
	cp $(CHECK_REPORTS)/boundary_slack_*.summary $(HANDOFF)/
	$(MAKE) readback BUILD=$(BUILD) HANDOFF=$(HANDOFF)

# supply feed points of the top, written from its power grid into the
# committed sign-off settings
.PHONY: bumps
bumps: pdn-llr_top
	BUMPS_FILE=$(abspath signoff/llr_top.bumps.toml) $(LEVEL_MAKE) LEVEL=llr_top script SCRIPT=flow/llr_top/bumps.tcl

# Static IR drop of the top with each partition's current entering at the
# joins of the top's grid to its pins (checks/top_ir.tcl), which stands in
# for the sign-off's ir check (signoff/pending, llr_top:ir). It reads the
# top's sign-off power and each partition's own sign-off power and drop, so
# it runs after sign-off. Its bad input feeds each rail at one point.
IR_CHECK = $(BUILD)/checks/top_ir
IR_PARTITIONS = $(shell python3 flow/llr_top/ir_partitions.py $(BUILD)/signoff)
IR_RUN = IR_DATABASE=$(abspath $(BUILD))/llr_top/6_final.odb \
  IR_POWER=$(abspath $(BUILD))/signoff/llr_top/power/instances.tsv IR_PARTITIONS="$(IR_PARTITIONS)" \
  IR_SUPPLY_V=0.7 IR_LIMIT_PCT=$$(sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/llr_top.limits.toml) \
  openroad -no_init -exit -threads $(THREADS) checks/top_ir.tcl
.PHONY: top-ir test-top-ir
top-ir:
	@mkdir -p $(IR_CHECK)
	IR_SOURCES=signoff/llr_top.bumps.toml IR_REPORT=$(IR_CHECK)/top_ir.txt IR_STEP=prepare $(IR_RUN) > $(IR_CHECK)/prepare.log 2>&1 \
	  || { tail -5 $(IR_CHECK)/prepare.log; exit 1; }
	IR_SOURCES=signoff/llr_top.bumps.toml IR_REPORT=$(IR_CHECK)/top_ir.txt IR_STEP=solve $(IR_RUN) > $(IR_CHECK)/solve.log 2>&1 \
	  || { grep "^FAIL" $(IR_CHECK)/solve.log; exit 1; }
	grep "^PASS\|^FAIL" $(IR_CHECK)/solve.log
test-top-ir:
	@mkdir -p $(IR_CHECK)
	awk '/^sources/ { print; getline; print; print "]"; next } /^  \[/ || /^\]/ { next } { print }' \
	  signoff/llr_top.bumps.toml > $(IR_CHECK)/one_bump.toml
	IR_SOURCES=$(IR_CHECK)/one_bump.toml IR_REPORT=$(IR_CHECK)/one_bump.txt IR_STEP=prepare $(IR_RUN) \
	  > $(IR_CHECK)/one_bump_prepare.log 2>&1
	! IR_SOURCES=$(IR_CHECK)/one_bump.toml IR_REPORT=$(IR_CHECK)/one_bump.txt IR_STEP=solve $(IR_RUN) \
	  > $(IR_CHECK)/one_bump.log 2>&1
	grep -q "^FAIL top ir: VDD top cells" $(IR_CHECK)/one_bump.log

# the project's own checks of the targets that sign-off does not measure,
# with the shift simulation on the final databases
include flow/lib/checks.mk
own-checks: four-state four-state-netlists scan-sim-llr_channel scan-sim-llr_rxbuf scan-sim-llr_top tap-arrival
own-checks: top-ir test-top-ir
own-checks: SCAN_DATABASE = 6_final
# In make signoff they start once every level is built, since their
# prerequisites name earlier stages of the same levels, and two makes must
# not run one level's stages at once, and once the top is signed off, since
# flat timing, the flat clock check and the top's IR check read its
# sign-off outputs (started beside it, flat timing found none of them).
.PHONY: final-checks
final-checks: gds-llr_top signoff-llr_top
	$(MAKE) own-checks

# Views of one level from its final database and parasitics, a session for
# each corner and mode. The top's views are timed on the partitions'. As in
# the stage rules, a level's views are written again only when the content
# of their inputs has changed.
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_MAKE = $(LEVEL_MAKE) HANDOFF=$(abspath $(HANDOFF)) LEVEL=$* script SCRIPT=flow/lib/handoff.tcl
VIEW_INPUTS = $(addprefix $(BUILD)/$*/,6_final.odb 6_final.spef 6_final.gds scan_chains_tree.txt) \
  flow/lib/handoff.tcl flow/lib/view_derate.tcl flow/lib/common.tcl constraints/$*.sdc \
  $(if $(filter llr_top,$*),$(foreach block,$(PARTITIONS),$(HANDOFF)/$(block)/.stamp))
.PHONY: $(foreach level,$(LEVELS),views-$(level) write-views-$(level))
$(foreach level,$(LEVELS),views-$(level)): views-%: gds-%
	@mkdir -p $(BUILD)/$*
	@sha256sum $(VIEW_INPUTS) | sed 's|  $(CURDIR)/|  |' > $(BUILD)/$*/views.stamp
	@if cmp -s $(BUILD)/$*/views.stamp $(HANDOFF)/$*/.stamp; then echo "$* views up to date"; \
	else $(MAKE) write-views-$*; fi
views-llr_top: views-llr_channel views-llr_rxbuf
$(foreach level,$(LEVELS),write-views-$(level)): write-views-%:
	rm -rf $(HANDOFF)/$*
	mkdir -p $(HANDOFF)/$* $(BUILD)/$*/logs
	for corner in $(HANDOFF_CORNERS); do \
	  VIEW_CORNER=$$corner HANDOFF_BLOCKS="$(if $(filter llr_top,$*),$(PARTITIONS))" \
	    $(HANDOFF_MAKE) > $(BUILD)/$*/logs/handoff_$$corner.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/handoff_$$corner.log; exit 1; }; \
	done
	for mode in $(HANDOFF_MODES); do \
	  SIGNOFF_MODE=$$mode HANDOFF_BLOCKS="$(if $(filter llr_top,$*),$(PARTITIONS))" \
	    $(HANDOFF_MAKE) > $(BUILD)/$*/logs/handoff_$$mode.log 2>&1 \
	    || { tail -20 $(BUILD)/$*/logs/handoff_$$mode.log; exit 1; }; \
	done
	cp $(BUILD)/$*/6_final.gds $(HANDOFF)/$*/$*.gds
	cp $(BUILD)/$*/scan_chains_tree.txt $(HANDOFF)/$*/$*.scan_chains.txt
	cp $(BUILD)/$*/views.stamp $(HANDOFF)/$*/.stamp

# Every view is read back by the tool that consumes it. Each finding is one
# line, and the target fails after all levels are read if there is any.
PYTHON_EXE ?= python3
READBACK_PLATFORM ?= /opt/orfs/flow/platforms/asap7
READBACK_THREADS ?= 2
# timing sessions as corner-mode, every corner in func and the slow one in shift
READBACK_SESSIONS ?= $(foreach corner,$(HANDOFF_CORNERS),$(corner)-func) slow-shift
READBACK_ENV = HANDOFF=$(abspath $(HANDOFF)) READBACK_LEVEL=$$level READBACK_BLOCKS="$$blocks" \
  PLATFORM_DIR=$(READBACK_PLATFORM)
.PHONY: readback test-readback
readback:
	@failed=0; \
	for level in $(LEVELS); do \
	  blocks=""; \
	  [ $$level != llr_top ] || blocks="$(PARTITIONS)"; \
	  log=$(HANDOFF)/$$level/readback_layout.log; \
	  $(READBACK_ENV) openroad -exit -no_init -no_splash -threads $(READBACK_THREADS) checks/readback_layout.tcl \
	    > $$log 2>&1 || { failed=1; grep -q '^FAIL' $$log || echo "FAIL $$level: layout read-back stopped, see $$log"; }; \
	  grep '^FAIL' $$log || true; \
	  for session in $(READBACK_SESSIONS); do \
	    log=$(HANDOFF)/$$level/readback_timing_$$session.log; \
	    $(READBACK_ENV) READBACK_CORNER=$${session%-*} READBACK_MODE=$${session#*-} \
	      sta -no_init -no_splash -exit -threads $(READBACK_THREADS) checks/readback_timing.tcl > $$log 2>&1 \
	      || { failed=1; grep -q '^FAIL' $$log || echo "FAIL $$level $$session: timing read-back stopped, see $$log"; }; \
	    grep '^FAIL' $$log || true; \
	  done; \
	  log=$(HANDOFF)/$$level/readback_gds.log; \
	  $(PYTHON_EXE) checks/readback_gds.py $(HANDOFF) $$level --cells $$blocks \
	    > $$log 2>&1 || { failed=1; grep -q '^FAIL' $$log || echo "FAIL $$level: GDS read-back stopped, see $$log"; }; \
	  grep '^FAIL' $$log || true; \
	done; \
	if [ $$failed = 1 ]; then echo "readback: views of $(HANDOFF) have findings"; exit 1; fi; \
	echo "readback: every view of $(LEVELS) read back clean"

# The read-back must reject a channel SPEF with one net taken out.
READBACK_TEST = $(BUILD)/tests/readback
test-readback:
	rm -rf $(READBACK_TEST)
	mkdir -p $(READBACK_TEST)/llr_channel
	ln -s $(abspath $(HANDOFF))/llr_channel/llr_channel* $(READBACK_TEST)/llr_channel/
	rm $(READBACK_TEST)/llr_channel/llr_channel_slow.spef
	python3 tests/cases/spef_without_net.py $(HANDOFF)/llr_channel/llr_channel_slow.spef \
	  $(READBACK_TEST)/llr_channel/llr_channel_slow.spef > $(READBACK_TEST)/removed_net.txt
	! $(MAKE) readback HANDOFF=$(READBACK_TEST) LEVELS=llr_channel READBACK_SESSIONS=slow-func > $(READBACK_TEST)/readback.log 2>&1
	grep -q "^FAIL llr_channel slow func: net $$(cat $(READBACK_TEST)/removed_net.txt) has no parasitics" $(READBACK_TEST)/readback.log

# tap arrival on the routed top with its extracted parasitics, the
# partitions' sinks taken from their hand-off views
TAP_FINAL = $(LEVEL_MAKE) LEVEL=llr_top TAP_DATABASE=$(abspath $(BUILD))/llr_top/6_final.odb \
  TAP_PARASITICS=$(abspath $(BUILD))/llr_top/6_final.spef CHECK_REPORTS=$(abspath $(HANDOFF))/llr_top \
  BLOCK_SLOW_LIBS="$(foreach block,$(PARTITIONS),$(abspath $(HANDOFF))/$(block)/$(block)_slow.lib)" \
  BLOCK_FAST_LIBS="$(foreach block,$(PARTITIONS),$(abspath $(HANDOFF))/$(block)/$(block)_fast.lib)"
.PHONY: tap-arrival-final test-tap-arrival-final
tap-arrival-final: views-llr_top
	$(TAP_FINAL) TAP_CORNER=slow tap_arrival
	$(TAP_FINAL) TAP_CORNER=fast tap_arrival

# The routed report must stop when its parasitics are missing.
TAP_TEST = $(BUILD)/tests/tap_arrival
test-tap-arrival-final: views-llr_channel views-llr_rxbuf finish-llr_top
	rm -rf $(TAP_TEST)
	mkdir -p $(TAP_TEST)
	! $(TAP_FINAL) TAP_CORNER=slow TAP_PARASITICS=$(abspath $(TAP_TEST))/6_final.spef \
	  CHECK_REPORTS=$(abspath $(TAP_TEST)) tap_arrival > $(TAP_TEST)/tap_arrival.log 2>&1
	grep -q "^FAIL parasitics .*/6_final.spef cannot be read" $(TAP_TEST)/tap_arrival.log

# worst flat slack across each partition's port groups, against the
# partitions' own constraints as handed off
BOUNDARY_SESSIONS := boundary-slack-SS boundary-slack-FF
.PHONY: boundary-slack $(BOUNDARY_SESSIONS) test-boundary-slack
boundary-slack: $(BOUNDARY_SESSIONS)
	cat $(CHECK_REPORTS)/boundary_slack_*.summary
$(BOUNDARY_SESSIONS): boundary-slack-%: views-llr_channel views-llr_rxbuf
	$(STA_MAKE) sta-session SCRIPT=checks/boundary_slack.tcl SIGNOFF_MODE=func FLAT_CORNER=$* \
	  BOUNDARY_VIEWS=$(abspath $(HANDOFF))

# The boundary report must reject channel constraints without the pfc
# input delays.
BOUNDARY_TEST = $(CHECK_TESTS)/boundary_slack
test-boundary-slack: views-llr_channel views-llr_rxbuf
	rm -rf $(BOUNDARY_TEST)
	mkdir -p $(BOUNDARY_TEST)/llr_channel
	ln -s $(abspath $(HANDOFF))/llr_rxbuf $(BOUNDARY_TEST)/llr_rxbuf
	grep -v "get_ports {pfc_" $(HANDOFF)/llr_channel/llr_channel_func.sdc > $(BOUNDARY_TEST)/llr_channel/llr_channel_func.sdc
	! $(STA_MAKE) sta-session SCRIPT=checks/boundary_slack.tcl SIGNOFF_MODE=func FLAT_CORNER=SS \
	  BOUNDARY_VIEWS=$(abspath $(BOUNDARY_TEST)) CHECK_REPORTS=$(abspath $(BOUNDARY_TEST)) \
	  > $(BOUNDARY_TEST)/boundary_slack.log 2>&1
	grep -q "^FAIL llr_channel pfc_\* has no port delay in llr_channel_func.sdc" $(BOUNDARY_TEST)/boundary_slack.log
