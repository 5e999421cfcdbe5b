# TIMING CHECKS
# Flat timing of the top with its four partition copies, the flat clock insertion and
# skew, and the lane capture slack, on the netlists and parasitics written by sign-off.
TIMING_BUILD = $(CURDIR)/build/checks/timing
TIMING_INPUTS ?= $(CURDIR)/build/signoff
TIMING_TOP_NETLIST ?= $(TIMING_INPUTS)/achernar_pfe/layout/final.v
TIMING_PARTITION_NETLIST ?= $(TIMING_INPUTS)/pfe_channel/layout/final.v
TIMING_TOP_PARASITICS ?= $(TIMING_INPUTS)/achernar_pfe/parasitics
TIMING_PARTITION_PARASITICS ?= $(TIMING_INPUTS)/pfe_channel/parasitics
TIMING_CORNER_slow ?= slow_1p08V_125C
TIMING_CORNER_fast ?= fast_1p32V_m40C
TIMING_COPIES ?= u_channel0 u_channel1 u_channel2 u_channel3
TIMING_MEMORIES ?= RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist \
  RM_IHPSG13_2P_256x16_c2_bm_bist
TIMING_THREADS ?= 2
TIMING_FLAT_SESSIONS ?= func_slow func_fast shift_slow shift_fast

# Clock tree targets at the slow corner
CLOCK_CORE_MEAN_NS ?= 5.1
CLOCK_CORE_MEAN_TOLERANCE_NS ?= 0.25
CLOCK_CORE_SKEW_NS ?= 0.6
CLOCK_LANE_INSERTION_NS ?= 2.7
CLOCK_LANE_SKEW_NS ?= 0.5
CLOCK_MEMORY_PINS ?= 20

# Lane data valid window at the pins, capture margin, and a shift for the bad-input test
LANE_VALID_NS ?= 2.3
LANE_MARGIN_NS ?= 0.4
LANE_SHIFT_NS ?= 0.0

timing_variables = TIMING_TOP_NETLIST=$(TIMING_TOP_NETLIST) TIMING_PARTITION_NETLIST=$(TIMING_PARTITION_NETLIST) \
  TIMING_ANNOTATED_COPIES="$(TIMING_COPIES)" TIMING_MEMORIES="$(TIMING_MEMORIES)" \
  TIMING_SDC_DIR=$(CURDIR)/flow/achernar_pfe TIMING_PARTITION_SDC_DIR=$(CURDIR)/flow/pfe_channel \
  CLOCK_CORE_MEAN_NS=$(CLOCK_CORE_MEAN_NS) CLOCK_CORE_MEAN_TOLERANCE_NS=$(CLOCK_CORE_MEAN_TOLERANCE_NS) \
  CLOCK_CORE_SKEW_NS=$(CLOCK_CORE_SKEW_NS) CLOCK_LANE_INSERTION_NS=$(CLOCK_LANE_INSERTION_NS) \
  CLOCK_LANE_SKEW_NS=$(CLOCK_LANE_SKEW_NS) CLOCK_MEMORY_PINS=$(CLOCK_MEMORY_PINS) \
  LANE_VALID_NS=$(LANE_VALID_NS) LANE_MARGIN_NS=$(LANE_MARGIN_NS) LANE_SHIFT_NS=$(LANE_SHIFT_NS)

# One sta session: script, mode_corner, log, verdict title and any variables changed.
# The session passes only when sta exits cleanly and its last verdict line says PASS.
timing_mode = $(word 1,$(subst _, ,$(1)))
timing_corner = $(word 2,$(subst _, ,$(1)))
timing_session = ( env -u FLOW_SCAN_EN_FREE $(timing_variables) $(5) \
  TIMING_MODE=$(call timing_mode,$(2)) TIMING_CORNER=$(call timing_corner,$(2)) \
  TIMING_TOP_SPEF=$(TIMING_TOP_PARASITICS)/$(TIMING_CORNER_$(call timing_corner,$(2))).spef \
  TIMING_PARTITION_SPEF=$(TIMING_PARTITION_PARASITICS)/$(TIMING_CORNER_$(call timing_corner,$(2))).spef \
  TIMING_WORK=$(3:.log=)_work \
  timeout 3600 sta -threads $(TIMING_THREADS) -no_init -no_splash -exit checks/$(1).tcl > $(3) 2>&1; \
  status=$$?; grep -v '^Warning' $(3); \
  test $$status -eq 0 && grep -q '^$(4) PASS$$' $(3) )

.PHONY: check-timing check-timing-bad check-flat-timing check-clock-tree check-lane-slack \
  check-flat-timing-bad check-clock-tree-bad check-lane-slack-bad
check-timing: check-flat-timing check-clock-tree check-lane-slack
check-timing-bad: check-flat-timing-bad check-clock-tree-bad check-lane-slack-bad

check-flat-timing:
	mkdir -p $(TIMING_BUILD)/flat
	@failed=0; \
	$(foreach session,$(TIMING_FLAT_SESSIONS),\
	  $(call timing_session,flat_timing,$(session),$(TIMING_BUILD)/flat/$(session).log,FLAT-TIMING) || failed=1;) \
	exit $$failed

check-clock-tree:
	mkdir -p $(TIMING_BUILD)/clock
	@$(call timing_session,clock_tree,func_slow,$(TIMING_BUILD)/clock/func_slow.log,CLOCK-TREE)

# Setup and hold at both corners, then the worst of the two for each lane.
check-lane-slack:
	mkdir -p $(TIMING_BUILD)/lane
	@failed=0; \
	$(call timing_session,lane_slack,func_slow,$(TIMING_BUILD)/lane/func_slow.log,LANE-SLACK) || failed=1; \
	$(call timing_session,lane_slack,func_fast,$(TIMING_BUILD)/lane/func_fast.log,LANE-SLACK) || failed=1; \
	LANE_LOGS="$(TIMING_BUILD)/lane/func_slow.log $(TIMING_BUILD)/lane/func_fast.log" LANE_MARGIN_NS=$(LANE_MARGIN_NS) \
	  sta -no_init -no_splash -exit checks/lane_slack.tcl | tee $(TIMING_BUILD)/lane/worst.log || failed=1; \
	grep -q '^LANE-SLACK PASS$$' $(TIMING_BUILD)/lane/worst.log || failed=1; \
	exit $$failed

# BAD INPUTS
# The last partition copy left without its parasitics must fail. So must a partition
# constraint file with an exception whose register does not exist.
check-flat-timing-bad:
	mkdir -p $(TIMING_BUILD)/bad/partition_sdc
	@if $(call timing_session,flat_timing,func_slow,$(TIMING_BUILD)/bad/flat_func_slow.log,FLAT-TIMING,\
	    TIMING_ANNOTATED_COPIES="$(filter-out u_channel3,$(TIMING_COPIES))") > /dev/null; then \
	  echo "check-flat-timing-bad: the check passed without the parasitics of u_channel3"; exit 1; \
	fi
	grep "FAIL: u_channel3 parasitics read" $(TIMING_BUILD)/bad/flat_func_slow.log
	grep "FAIL: u_channel3 parasitics: [1-9][0-9]* loaded drivers unannotated" $(TIMING_BUILD)/bad/flat_func_slow.log
	cat flow/pfe_channel/func.sdc checks/tests/unmatched_exception.sdc > $(TIMING_BUILD)/bad/partition_sdc/func.sdc
	@if $(call timing_session,flat_timing,func_slow,$(TIMING_BUILD)/bad/flat_unmatched_func_slow.log,FLAT-TIMING,\
	    TIMING_PARTITION_SDC_DIR=$(TIMING_BUILD)/bad/partition_sdc) > /dev/null; then \
	  echo "check-flat-timing-bad: the check passed an exception that matches nothing"; exit 1; \
	fi
	grep "FAIL: u_channel0: .* get_cells u_lane_rx/no_such_register\* matches nothing in u_channel0" \
	  $(TIMING_BUILD)/bad/flat_unmatched_func_slow.log

# A copy of the partition netlist with the clock pin of one lane capture register left
# open must fail in every copy. The mean target is moved to 20 ns in the same session,
# which no tree of this block reaches, so both mean checks must fail too.
check-clock-tree-bad:
	mkdir -p $(TIMING_BUILD)/bad
	perl -0777 -pe '$$n = s/(capture_frm\S*\s+\([^;]*?\.CLK\()[^)]*\)/$$1)/; END { exit !$$n }' \
	  $(TIMING_PARTITION_NETLIST) > $(TIMING_BUILD)/bad/pfe_channel_open_clock.v
	@if $(call timing_session,clock_tree,func_slow,$(TIMING_BUILD)/bad/clock_func_slow.log,CLOCK-TREE,\
	    TIMING_PARTITION_NETLIST=$(TIMING_BUILD)/bad/pfe_channel_open_clock.v CLOCK_CORE_MEAN_NS=20.0) > /dev/null; then \
	  echo "check-clock-tree-bad: the check passed a register with an open clock pin"; exit 1; \
	fi
	grep "FAIL: 4 register clock pins reached by no rising clock edge" $(TIMING_BUILD)/bad/clock_func_slow.log
	grep "unclocked: u_channel0/u_lane_rx/capture_frm" $(TIMING_BUILD)/bad/clock_func_slow.log
	grep "FAIL: core_clk mean insertion [0-9.]* ns, target 20.000" $(TIMING_BUILD)/bad/clock_func_slow.log
	grep "FAIL: core_clk mean insertion over the top's own registers [0-9.]* ns, target 20.000" \
	  $(TIMING_BUILD)/bad/clock_func_slow.log

# The lane window moved half a period later, as if the ADC launched on the rising
# edge, must fail setup on every lane.
check-lane-slack-bad:
	mkdir -p $(TIMING_BUILD)/bad
	@if $(call timing_session,lane_slack,func_slow,$(TIMING_BUILD)/bad/lane_func_slow.log,LANE-SLACK,\
	    LANE_SHIFT_NS=3.5715) > /dev/null; then \
	  echo "check-lane-slack-bad: the check passed a window shifted by half a period"; exit 1; \
	fi
	grep "FAIL: lane0 setup at slow" $(TIMING_BUILD)/bad/lane_func_slow.log
	grep "FAIL: lane3 setup at slow" $(TIMING_BUILD)/bad/lane_func_slow.log
