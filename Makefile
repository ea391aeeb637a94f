BUILD ?= build
THREADS ?= 6
LEVELS := llr_channel llr_rxbuf llr_top
PARTITIONS := llr_channel llr_rxbuf
STAGES := synth floorplan pdn place cts groute route eco finish gds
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
floorplan-llr_top pdn-llr_top place-llr_top cts-llr_top groute-llr_top route-llr_top eco-llr_top finish-llr_top: abstracts
gds-llr_top: gds-llr_channel gds-llr_rxbuf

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

# Murphi models, outside CI
.PHONY: model
model:
	MODEL_BUILD=$(abspath $(BUILD))/model sh model/run.sh

# Full sign-off of every level, the partitions first, because the top's
# check of its levels reads their runs. Every run is made, and the target
# fails at the end if any verdict was not a pass.
SIGNOFF_THREADS ?= 8
.PHONY: signoff $(foreach level,$(LEVELS),signoff-$(level))
$(foreach level,$(LEVELS),signoff-$(level)): signoff-%: gds-%
	@mkdir -p $(BUILD)/signoff
	rm -f $(BUILD)/signoff/$*.failed
	signoff run signoff/$*.toml -D build=$(BUILD) -j $(SIGNOFF_THREADS) > $(BUILD)/signoff/$*.log 2>&1 \
	  || touch $(BUILD)/signoff/$*.failed
	tail -1 $(BUILD)/signoff/$*.log
signoff-llr_top: signoff-llr_channel signoff-llr_rxbuf
signoff: signoff-llr_top own-checks
	@failed=$$(ls $(BUILD)/signoff/*.failed 2>/dev/null); \
	if [ -n "$$failed" ]; then echo "not signed off: $$failed"; exit 1; fi

# hand-off views of every level
HANDOFF := $(BUILD)/handoff
.PHONY: handoff
handoff: gds-llr_top abstracts abstract-llr_top tap-arrival
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for level in $(LEVELS); do \
	  mkdir -p $(HANDOFF)/$$level; \
	  cp $(BUILD)/$$level/6_final.gds $(HANDOFF)/$$level/$$level.gds; \
	  cp $(BUILD)/$$level/6_final.v $(HANDOFF)/$$level/$$level.v; \
	  cp $(BUILD)/$$level/6_final.spef $(HANDOFF)/$$level/$$level.spef; \
	  cp constraints/$$level.sdc $(HANDOFF)/$$level/$$level.sdc; \
	  cp $(BUILD)/$$level/scan_chains_tree.txt $(HANDOFF)/$$level/$$level.scan_chains.txt; \
	done
	for level in $(LEVELS); do \
	  cp $(BUILD)/$$level/$$level.lef $(BUILD)/$$level/$${level}_*.lib $(HANDOFF)/$$level/; \
	done
	cp $(BUILD)/llr_top/reports/tap_arrival_*.summary $(HANDOFF)/llr_top/
	cp flow/llr_top/clock.tcl $(HANDOFF)/llr_top/htree.tcl
	ls -R $(HANDOFF)

# supply feed points of the top, written from its power grid into the
# committed sign-off settings
.PHONY: bumps
bumps: pdn-llr_top
	BUMPS_FILE=$(abspath signoff/llr_top.bumps.toml) $(LEVEL_MAKE) LEVEL=llr_top script SCRIPT=flow/llr_top/bumps.tcl

# the project's own checks of the targets that sign-off does not measure,
# with the shift simulation on the final databases
include flow/lib/checks.mk
own-checks: four-state scan-sim-llr_channel scan-sim-llr_rxbuf scan-sim-llr_top tap-arrival
signoff own-checks: SCAN_DATABASE = 6_final
