# The root Makefile includes this file. The static timing sessions read it
# again after the kit's settings, which only the second part uses.
ifeq ($(filter flow/lib/asap7.mk,$(MAKEFILE_LIST)),)

# Sign-off writes each level's run under build/signoff unless it is given --out.
CHECK_SIGNOFF ?= build/signoff
CHECK_REPORTS ?= $(BUILD)/checks
CHECK_THREADS ?= 4
CHECK_TESTS = $(CHECK_REPORTS)/tests
STA_MAKE = $(MAKE) -s -f flow/lib/asap7.mk -f flow/lib/checks.mk THREADS=$(CHECK_THREADS) \
  FLAT_SIGNOFF=$(abspath $(CHECK_SIGNOFF)) CHECK_REPORTS=$(abspath $(CHECK_REPORTS))
LEVELS ?= llr_channel llr_rxbuf llr_top

.PHONY: own-checks test-own-checks flat-timing check-clock-tree check-shares
own-checks: flat-timing check-clock-tree check-shares $(foreach level,$(LEVELS),check-$(level))
test-own-checks: test-flat-timing test-clock-tree test-check-shares test-check-floorplan-utilization \
  test-check-floorplan-channels

# flat timing, a session for each mode and corner
FLAT_SESSIONS := $(foreach mode,func shift,$(foreach corner,SS FF,flat-timing-$(mode)-$(corner)))
.PHONY: $(FLAT_SESSIONS)
flat-timing: $(FLAT_SESSIONS)
	cat $(CHECK_REPORTS)/flat_*.summary
$(FLAT_SESSIONS): flat-timing-%:
	$(STA_MAKE) sta-session SCRIPT=checks/flat_timing.tcl \
	  SIGNOFF_MODE=$(word 1,$(subst -, ,$*)) FLAT_CORNER=$(word 2,$(subst -, ,$*))

# insertion and skew over the flat design
CLOCK_SESSIONS := check-clock-tree-SS check-clock-tree-FF
.PHONY: $(CLOCK_SESSIONS)
check-clock-tree: $(CLOCK_SESSIONS)
$(CLOCK_SESSIONS): check-clock-tree-%:
	$(STA_MAKE) sta-session SCRIPT=checks/clock_tree.tcl FLAT_CORNER=$*

# With sign-off in the same run, the flat checks wait for its outputs.
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
$(FLAT_SESSIONS) $(CLOCK_SESSIONS): signoff-llr_top
endif

# hold buffer and SLVT shares of each level's final database
SHARES_CHECKS := $(foreach level,$(LEVELS),check-shares-$(level))
.PHONY: $(SHARES_CHECKS)
check-shares: $(SHARES_CHECKS)
$(SHARES_CHECKS): check-shares-%: finish-%
	SHARES_DATABASE=$(BUILD)/$*/6_final.odb CHECK_REPORTS=$(CHECK_REPORTS) \
	  openroad -exit -no_init -no_splash -threads 1 checks/layout_shares.tcl

# The flat checks must reject sign-off outputs in which one partition is
# clocked late through a resistive joint, and a run without parasitics.
LATE_CLOCK = $(CHECK_TESTS)/late_partition_clock
NO_PARASITICS = $(CHECK_TESTS)/no_parasitics
.PHONY: late-partition-clock test-flat-timing test-clock-tree
late-partition-clock:
	rm -rf $(LATE_CLOCK)
	python3 tests/cases/late_partition_clock.py --signoff $(CHECK_SIGNOFF) --out $(LATE_CLOCK)
test-flat-timing: late-partition-clock
	! $(STA_MAKE) sta-session SCRIPT=checks/flat_timing.tcl SIGNOFF_MODE=func FLAT_CORNER=SS \
	  FLAT_SIGNOFF=$(abspath $(LATE_CLOCK)) CHECK_REPORTS=$(abspath $(LATE_CLOCK)) > $(LATE_CLOCK)/flat_timing.log 2>&1
	grep -q "^FAIL hold at SS in func" $(LATE_CLOCK)/flat_timing.log
	rm -rf $(NO_PARASITICS)
	cp -rs $(abspath $(CHECK_SIGNOFF)) $(NO_PARASITICS)
	rm $(NO_PARASITICS)/llr_rxbuf/parasitics/SS.spef
	! $(STA_MAKE) sta-session SCRIPT=checks/flat_timing.tcl SIGNOFF_MODE=func FLAT_CORNER=SS \
	  FLAT_SIGNOFF=$(abspath $(NO_PARASITICS)) CHECK_REPORTS=$(abspath $(NO_PARASITICS)) > $(CHECK_TESTS)/no_parasitics.log 2>&1
	grep -q "^FAIL llr_rxbuf has no parasitics/SS.spef" $(CHECK_TESTS)/no_parasitics.log
test-clock-tree: late-partition-clock
	! $(STA_MAKE) sta-session SCRIPT=checks/clock_tree.tcl FLAT_CORNER=SS \
	  FLAT_SIGNOFF=$(abspath $(LATE_CLOCK)) CHECK_REPORTS=$(abspath $(LATE_CLOCK)) > $(LATE_CLOCK)/clock_tree.log 2>&1
	grep -q "^FAIL skew across core_clk" $(LATE_CLOCK)/clock_tree.log

# The shares check must reject a channel whose hold was repaired to a wide
# margin, and one with half its cells in SLVT.
.PHONY: test-check-shares
test-check-shares: place-llr_channel
	mkdir -p $(CHECK_TESTS)
	SHARES_DATABASE=$(abspath $(CHECK_TESTS))/hold_heavy.odb \
	  $(LEVEL_MAKE) LEVEL=llr_channel script SCRIPT=tests/cases/hold_heavy.tcl > $(CHECK_TESTS)/hold_heavy_make.log 2>&1
	! SHARES_DATABASE=$(CHECK_TESTS)/hold_heavy.odb CHECK_REPORTS=$(CHECK_TESTS) \
	  openroad -exit -no_init -no_splash checks/layout_shares.tcl > $(CHECK_TESTS)/hold_heavy.log 2>&1
	grep -q "^FAIL hold buffers take" $(CHECK_TESTS)/hold_heavy.log
	SHARES_DATABASE=$(abspath $(CHECK_TESTS))/slvt_heavy.odb \
	  $(LEVEL_MAKE) LEVEL=llr_channel script SCRIPT=tests/cases/slvt_heavy.tcl > $(CHECK_TESTS)/slvt_heavy_make.log 2>&1
	! SHARES_DATABASE=$(CHECK_TESTS)/slvt_heavy.odb CHECK_REPORTS=$(CHECK_TESTS) \
	  openroad -exit -no_init -no_splash checks/layout_shares.tcl > $(CHECK_TESTS)/slvt_heavy.log 2>&1
	grep -q "^FAIL SLVT cells are" $(CHECK_TESTS)/slvt_heavy.log

# The floorplan check must reject an outline at another starting utilization,
# a placement below the starting one, and a channel wider than 12 um.
.PHONY: test-check-floorplan-utilization test-check-floorplan-channels
test-check-floorplan-utilization: place-llr_channel
	mkdir -p $(CHECK_TESTS)
	echo "starting utilization 45.00" > $(CHECK_TESTS)/start_utilization.txt
	! $(LEVEL_MAKE) LEVEL=llr_channel CHECK_START_REPORT=$(abspath $(CHECK_TESTS))/start_utilization.txt check \
	  > $(CHECK_TESTS)/start_utilization.log 2>&1
	grep -q "^FAIL starting utilization 45.00% is not the specification's 53%" $(CHECK_TESTS)/start_utilization.log
	$(LEVEL_MAKE) LEVEL=llr_channel CHECK_DATABASE=$(abspath $(CHECK_TESTS))/sparse_cells.odb \
	  script SCRIPT=tests/cases/sparse_cells.tcl > $(CHECK_TESTS)/sparse_cells_make.log 2>&1
	! $(LEVEL_MAKE) LEVEL=llr_channel CHECK_DATABASE=$(abspath $(CHECK_TESTS))/sparse_cells.odb check \
	  > $(CHECK_TESTS)/sparse_cells.log 2>&1
	grep -q "^FAIL placed utilization .* lies below the starting 53%" $(CHECK_TESTS)/sparse_cells.log
test-check-floorplan-channels: place-llr_top
	mkdir -p $(CHECK_TESTS)
	$(LEVEL_MAKE) LEVEL=llr_top CHECK_DATABASE=$(abspath $(CHECK_TESTS))/wide_channel.odb \
	  script SCRIPT=tests/cases/wide_channel.tcl > $(CHECK_TESTS)/wide_channel_make.log 2>&1
	! $(LEVEL_MAKE) LEVEL=llr_top CHECK_DATABASE=$(abspath $(CHECK_TESTS))/wide_channel.odb check \
	  > $(CHECK_TESTS)/wide_channel.log 2>&1
	grep -q "^FAIL channel between u_channel0 and u_channel1 is .* um wide" $(CHECK_TESTS)/wide_channel.log

else

# static timing sessions, with every threshold voltage of the kit and the SRAMs
SRAM_LIBS := $(LIB_DIR)/fakeram_256x128.lib $(LIB_DIR)/fakeram7_256x32.lib
FLAT_LIBS_SS := $(foreach vt,RVT LVT SLVT,$(call vt_libs,$(vt),SS)) $(SRAM_LIBS)
FLAT_LIBS_FF := $(foreach vt,RVT LVT SLVT,$(call vt_libs,$(vt),FF)) $(SRAM_LIBS)
export FLAT_LIBS = $(FLAT_LIBS_$(FLAT_CORNER))
.PHONY: sta-session
sta-session:
	sta -no_init -no_splash -exit -threads $(THREADS) $(SCRIPT)

endif
