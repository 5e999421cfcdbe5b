# ORFS runs for both levels, staged by content: each stage's inputs are hashed into a
# stamp, and a stage is redone only when its stamp or an earlier stage changes.
# Every stage reads the level's own SDC, never one that OpenSTA wrote back: scan
# replacement makes new flops, and a written SDC then loses the exceptions' objects.

FLOW_BUILD ?= $(CURDIR)/build/flow
RTL_DIR ?= $(CURDIR)/rtl
NUM_CORES ?= 4
export RTL_DIR NUM_CORES
LEVELS = pfe_channel achernar_pfe
include flow/rtl_files.mk

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1)
results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/base
stamp = flow/scripts/stamp.sh

FLOORPLAN_SCRIPTS = flow/common.mk flow/scripts/make_tracks.tcl flow/scripts/fastroute.tcl \
  flow/scripts/cut_rows.tcl flow/scripts/post_floorplan.tcl
PLACE_SCRIPTS = flow/common.mk flow/scripts/scan_stitch.tcl flow/scripts/place_repair.tcl \
  flow/scripts/post_global_place.tcl flow/scripts/spares.tcl flow/scripts/spares_lib.tcl

.PHONY: synth place $(addprefix synth-,$(LEVELS)) $(addprefix floorplan-,$(LEVELS)) \
  $(addprefix place-,$(LEVELS)) $(addprefix gate-,$(LEVELS)) FORCE
FORCE:

synth: $(addprefix synth-,$(LEVELS))
place: $(addprefix place-,$(LEVELS))

define level_rules
# SYNTHESIS
synth-$(1): $(FLOW_BUILD)/$(1)/synth.done
$(FLOW_BUILD)/$(1)/synth.hash: FORCE
	@$(stamp) $$@ $$(call rtl_files,$(1)) flow/rtl_files.mk flow/scripts/synth.tcl \
	  flow/scripts/abc_delay.script flow/common.mk flow/$(1)/config.mk $$(SYNTH_INPUTS_$(1))
$(FLOW_BUILD)/$(1)/synth.done: $(FLOW_BUILD)/$(1)/synth.hash
	rm -rf $(call results,$(1))/1_* $(FLOW_BUILD)/$(1)/*/ihp-sg13g2/$(1)/base/1_*
	$(call orfs,$(1)) do-yosys-canonicalize do-yosys do-1_synth
	grep -E "cells|Chip area" $(FLOW_BUILD)/$(1)/reports/ihp-sg13g2/$(1)/base/synth_stat.txt | tail -3
	touch $$@

# FLOORPLAN
floorplan-$(1): $(FLOW_BUILD)/$(1)/floorplan.done
$(FLOW_BUILD)/$(1)/floorplan.hash: FORCE
	@$(stamp) $$@ $(FLOORPLAN_SCRIPTS) $$(addprefix flow/$(1)/,macros.tcl pins.tcl pdn.tcl func.sdc config.mk) \
	  $$(LEVEL_INPUTS_$(1))
$(FLOW_BUILD)/$(1)/floorplan.done: $(FLOW_BUILD)/$(1)/synth.done $(FLOW_BUILD)/$(1)/floorplan.hash
	$(call orfs,$(1)) clean_floorplan clean_place
	cp flow/$(1)/func.sdc $(call results,$(1))/1_synth.sdc
	$(call orfs,$(1)) do-2_1_floorplan
	cp flow/$(1)/func.sdc $(call results,$(1))/2_1_floorplan.sdc
	$(call orfs,$(1)) do-2_2_floorplan_macro do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan
	cp flow/$(1)/func.sdc $(call results,$(1))/2_floorplan.sdc
	touch $$@

# PLACEMENT
place-$(1): $(FLOW_BUILD)/$(1)/place.done
$(FLOW_BUILD)/$(1)/place.hash: FORCE
	@$(stamp) $$@ $(PLACE_SCRIPTS) flow/$(1)/config.mk flow/$(1)/func.sdc $$(wildcard flow/$(1)/place_*.tcl)
$(FLOW_BUILD)/$(1)/place.done: $(FLOW_BUILD)/$(1)/floorplan.done $(FLOW_BUILD)/$(1)/place.hash
	$(call orfs,$(1)) clean_place
	$(call orfs,$(1)) do-place
	$(call orfs,$(1)) RUN_LOG_NAME_STEM=3_6_place_repair run RUN_SCRIPT=$(CURDIR)/flow/scripts/place_repair.tcl
	touch $$@

# PLACEMENT GATE
# The placed database against both modes' constraints. A changed constraint reruns the
# gate, not the placement.
gate-$(1): $(FLOW_BUILD)/$(1)/gate.done
$(FLOW_BUILD)/$(1)/gate.hash: FORCE
	@$(stamp) $$@ flow/scripts/gate.tcl flow/$(1)/func.sdc flow/$(1)/shift.sdc
$(FLOW_BUILD)/$(1)/gate.done: $(FLOW_BUILD)/$(1)/place.done $(FLOW_BUILD)/$(1)/gate.hash
	for mode in func shift; do \
	  $(call orfs,$(1)) FLOW_GATE_DB=3_6_place_repaired.odb GATE_SDC=$(CURDIR)/flow/$(1)/$$$$mode.sdc \
	    RUN_LOG_NAME_STEM=gate_$$$$mode run RUN_SCRIPT=$(CURDIR)/flow/scripts/gate.tcl || exit 1; \
	done
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# PARTITION VIEWS
# The top places against the placed partition: abstract LEF and Liberty, one corner
# per session, from a quick clock tree that gives the views their insertion delay.
PARTITION_VIEWS = $(FLOW_BUILD)/pfe_channel/views
.PHONY: views-pfe_channel
views-pfe_channel: $(PARTITION_VIEWS)/views.done
$(PARTITION_VIEWS)/views.done: $(FLOW_BUILD)/pfe_channel/place.done flow/scripts/write_views.tcl \
  flow/scripts/views_tree.tcl
	$(call orfs,pfe_channel) RUN_LOG_NAME_STEM=3_7_views_tree run RUN_SCRIPT=$(CURDIR)/flow/scripts/views_tree.tcl
	for corner in slow typ fast; do \
	  $(call orfs,pfe_channel) CORNERS=$$corner VIEWS_DB=3_7_views_tree.odb VIEWS_DIR=$(PARTITION_VIEWS) \
	    VIEWS_SDC=$(CURDIR)/flow/pfe_channel/func.sdc RUN_LOG_NAME_STEM=views_$$corner \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl || exit 1; \
	done
	touch $@



# FLOORPLAN CHECK
# Holds the placed partition to its floorplan and scan targets. The bad-input test
# turns the snapshot memory R90 and passes only if the check then fails on it.
CHECK_RESULTS = $(call results,pfe_channel)
.PHONY: check-floorplan check-floorplan-bad
check-floorplan: $(FLOW_BUILD)/pfe_channel/place.done
	$(call orfs,pfe_channel) CHECK_DB=$(CHECK_RESULTS)/3_6_place_repaired.odb RUN_LOG_NAME_STEM=check_floorplan \
	  run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl
	mkdir -p $(FLOW_BUILD)/pfe_channel/spares
	SPARE_RECORD_OUT=$(FLOW_BUILD)/pfe_channel/spares/created.txt \
	  $(call spare_check,pfe_channel,$(CHECK_RESULTS)/3_3_place_gp.odb) > $(FLOW_BUILD)/pfe_channel/spares/created.log 2>&1 || \
	  { cat $(FLOW_BUILD)/pfe_channel/spares/created.log; exit 1; }
	SPARE_RECORD_IN=$(FLOW_BUILD)/pfe_channel/spares/created.txt \
	  $(call spare_check,pfe_channel,$(CHECK_RESULTS)/3_6_place_repaired.odb)

check-floorplan-bad: $(FLOW_BUILD)/pfe_channel/place.done check-floorplan
	mkdir -p $(FLOW_BUILD)/pfe_channel/bad
	$(call orfs,pfe_channel) CHECK_SOURCE_DB=$(CHECK_RESULTS)/3_6_place_repaired.odb \
	  CHECK_DB=$(FLOW_BUILD)/pfe_channel/bad/rotated.odb RUN_LOG_NAME_STEM=rotate_snapshot \
	  run RUN_SCRIPT=$(CURDIR)/flow/tests/rotate_snapshot.tcl
	if $(call orfs,pfe_channel) CHECK_DB=$(FLOW_BUILD)/pfe_channel/bad/rotated.odb \
	    RUN_LOG_NAME_STEM=check_floorplan_bad run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/pfe_channel/bad/check.log 2>&1; then \
	  echo "check-floorplan-bad: the check passed a rotated macro"; exit 1; \
	fi
	grep "CHECK-FAIL: .* is R90" $(FLOW_BUILD)/pfe_channel/bad/check.log
	SPARE_SOURCE_DB=$(CHECK_RESULTS)/3_6_place_repaired.odb SPARE_BROKEN_DB=$(FLOW_BUILD)/pfe_channel/bad/spares.odb \
	  openroad -no_init -no_splash -threads 2 -exit checks/tests/break_spares.tcl
	if SPARE_RECORD_IN=$(FLOW_BUILD)/pfe_channel/spares/created.txt \
	    $(call spare_check,pfe_channel,$(FLOW_BUILD)/pfe_channel/bad/spares.odb) > $(FLOW_BUILD)/pfe_channel/bad/spares.log 2>&1; then \
	  echo "check-floorplan-bad: the spare check passed broken groups"; exit 1; \
	fi
	grep "FAIL: group regs misses mux2" $(FLOW_BUILD)/pfe_channel/bad/spares.log
	grep "FAIL: group grid_2_2 is .* um from its anchor" $(FLOW_BUILD)/pfe_channel/bad/spares.log
	if $(call orfs,pfe_channel) CHECK_DB=$(FLOW_BUILD)/pfe_channel/bad/spares.odb \
	    RUN_LOG_NAME_STEM=check_floorplan_spares run RUN_SCRIPT=$(CURDIR)/flow/scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/pfe_channel/bad/check_spares.log 2>&1; then \
	  echo "check-floorplan-bad: the scan check passed a clocked flop off the chains"; exit 1; \
	fi
	grep "CHECK-FAIL: .* of .* scan flops are on a chain" $(FLOW_BUILD)/pfe_channel/bad/check_spares.log

# PLACEMENT GATE CHECK
# The gate must fail on a constraint that matches nothing and on a rotated memory.
.PHONY: check-gate-bad
check-gate-bad: check-floorplan-bad
	if $(call orfs,pfe_channel) FLOW_GATE_DB=3_6_place_repaired.odb GATE_SDC=$(CURDIR)/flow/tests/unmatched.sdc \
	    RUN_LOG_NAME_STEM=gate_unmatched run RUN_SCRIPT=$(CURDIR)/flow/scripts/gate.tcl \
	    > $(FLOW_BUILD)/pfe_channel/bad/gate_unmatched.log 2>&1; then \
	  echo "check-gate-bad: the gate passed an unmatched constraint"; exit 1; \
	fi
	grep "GATE: sdc: .*lane_data_missing" $(FLOW_BUILD)/pfe_channel/bad/gate_unmatched.log
	if $(call orfs,pfe_channel) FLOW_GATE_DB=$(FLOW_BUILD)/pfe_channel/bad/rotated.odb GATE_SDC=$(CURDIR)/flow/pfe_channel/func.sdc \
	    RUN_LOG_NAME_STEM=gate_rotated run RUN_SCRIPT=$(CURDIR)/flow/scripts/gate.tcl \
	    > $(FLOW_BUILD)/pfe_channel/bad/gate_rotated.log 2>&1; then \
	  echo "check-gate-bad: the gate passed a rotated memory"; exit 1; \
	fi
	grep "GATE: macro .* is R90" $(FLOW_BUILD)/pfe_channel/bad/gate_rotated.log

# CI
# The partition's flow through placement with its gate, the floorplan check, and the
# proof that both checks refuse bad inputs.
.PHONY: ci-flow
ci-flow: place-pfe_channel gate-pfe_channel check-floorplan check-gate-bad early-pfe_channel

# EARLY SIGN-OFF
# The locked checks that need no routing (lock, sdc, constrained, exceptions) on the
# placed database of each level.
.PHONY: $(addprefix early-,$(LEVELS))
$(addprefix early-,$(LEVELS)): early-%: $(FLOW_BUILD)/%/place.done
	signoff run signoff/$*.toml --early $(call results,$*)/3_6_place_repaired.odb

# CLOCK TREE, ROUTING AND FINISHING
# After the tree the level's own SDC is read with ::clock_tree_built set; the stages
# load it through a two-line SDC in the results folder, since OpenSTA's written copy
# loses the port budgets' reference pins.
include flow/backend.mk $(foreach level,$(LEVELS),flow/$(level)/backend.mk flow/$(level)/eco.mk)
CTS_SCRIPTS = flow/backend.mk flow/scripts/cts_post.tcl flow/scripts/flow_scan_en.sdc \
  flow/scripts/shift_hold.tcl flow/scripts/corner_repair.tcl
ROUTE_SCRIPTS = flow/backend.mk flow/scripts/grt_layers.tcl
built_sdc = printf 'set ::clock_tree_built 1\n' > $(call results,$(1))/$(2); \
  for sdc in $(CURDIR)/flow/$(1)/func.sdc $(CURDIR)/flow/scripts/flow_scan_en.sdc $(FLOW_EXTRA_SDC_$(1)); do \
    echo "source $$$$sdc" >> $(call results,$(1))/$(2); done

.PHONY: $(addprefix cts-,$(LEVELS)) $(addprefix grt-,$(LEVELS)) $(addprefix route-,$(LEVELS)) \
  $(addprefix report-,$(LEVELS)) $(addprefix final-,$(LEVELS))
define backend_rules
cts-$(1): $(FLOW_BUILD)/$(1)/cts.done
$(FLOW_BUILD)/$(1)/cts.hash: FORCE
	@$(stamp) $$@ $(CTS_SCRIPTS) flow/$(1)/backend.mk flow/$(1)/config.mk flow/$(1)/func.sdc \
	  flow/$(1)/shift.sdc $$(wildcard flow/$(1)/flow_*.sdc)
$(FLOW_BUILD)/$(1)/cts.done: $(FLOW_BUILD)/$(1)/place.done $(FLOW_BUILD)/$(1)/cts.hash
	$(call orfs,$(1)) clean_cts
	cp $(call results,$(1))/3_6_place_repaired.odb $(call results,$(1))/3_place.odb
	$(call orfs,$(1)) $(call backend_vars,$(1)) do-4_1_cts do-4_cts
	$(call built_sdc,$(1),4_cts.sdc)
	printf 'set ::clock_tree_built 1\nsource $(CURDIR)/flow/$(1)/shift.sdc\n' > $(call results,$(1))/4_cts_shift.sdc
	$(call orfs,$(1)) $(call backend_vars,$(1)) RUN_LOG_NAME_STEM=4_2_shift_hold run \
	  RUN_SCRIPT=$(CURDIR)/flow/scripts/shift_hold.tcl
	$(if $(CORNER_REPAIR_$(1)),printf 'set ::clock_tree_built 1\nsource $(CURDIR)/flow/$(1)/func.sdc\nsource $(CURDIR)/flow/scripts/flow_scan_en.sdc\n' \
	  > $(call results,$(1))/4_cts_corner.sdc)
	$(foreach corner,$(CORNER_REPAIR_$(1)),$(call orfs,$(1)) $(call backend_vars,$(1)) CORNERS=$(corner) \
	  RUN_LOG_NAME_STEM=4_3_repair_$(corner) run RUN_SCRIPT=$(CURDIR)/flow/scripts/corner_repair.tcl &&) true
	touch $$@

grt-$(1): $(FLOW_BUILD)/$(1)/grt.done
$(FLOW_BUILD)/$(1)/grt.hash: FORCE
	@$(stamp) $$@ $(ROUTE_SCRIPTS) flow/$(1)/backend.mk $$(wildcard flow/$(1)/grt_*.tcl)
$(FLOW_BUILD)/$(1)/grt.done: $(FLOW_BUILD)/$(1)/cts.done $(FLOW_BUILD)/$(1)/grt.hash
	$(call orfs,$(1)) clean_route
	$(call orfs,$(1)) $(call backend_vars,$(1)) do-5_1_grt
	$(call built_sdc,$(1),5_1_grt.sdc)
	touch $$@

route-$(1): $(FLOW_BUILD)/$(1)/route.done
$(FLOW_BUILD)/$(1)/route.done: $(FLOW_BUILD)/$(1)/grt.done
	rm -f $(call results,$(1))/5_2_* $(call results,$(1))/5_3_* $(call results,$(1))/5_route*
	$(call orfs,$(1)) $(call backend_vars,$(1)) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	touch $$@

report-$(1): $(FLOW_BUILD)/$(1)/report.done
$(FLOW_BUILD)/$(1)/report.done: $(FLOW_BUILD)/$(1)/route.done
	rm -f $(call results,$(1))/6_*
	$(call orfs,$(1)) $(call backend_vars,$(1)) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	touch $$@

final-$(1): $(FLOW_BUILD)/$(1)/final.done
$(FLOW_BUILD)/$(1)/final.done: $(FLOW_BUILD)/$(1)/report.done
	rm -f $(call results,$(1))/6_final.gds $(call results,$(1))/6_1_merged.gds
	$(call orfs,$(1)) $(call backend_vars,$(1)) $$(FINAL_GDS_$(1)) do-gds
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call backend_rules,$(level))))

# ECO
# A level with ECO_EDITS_<level> gets a scripted ECO on its routed database, in the flow
# variant 'eco' (flow/scripts/eco.tcl): the final database is copied as its start, the
# edits are placed and routed incrementally, and the flow's final report and GDS stages
# run on the result. Sign-off judges the ECO's layout and compares it with its start.
eco_results = $(FLOW_BUILD)/$(1)/results/ihp-sg13g2/$(1)/eco
.PHONY: $(addprefix eco-,$(LEVELS))
define eco_rules
eco-$(1): $(FLOW_BUILD)/$(1)/eco.done
$(FLOW_BUILD)/$(1)/eco.hash: FORCE
	@$(stamp) $$@ flow/scripts/eco.tcl flow/backend.mk flow/$(1)/backend.mk flow/$(1)/eco.mk
$(FLOW_BUILD)/$(1)/eco.done: $(FLOW_BUILD)/$(1)/final.done $(FLOW_BUILD)/$(1)/eco.hash
	rm -rf $(call eco_results,$(1)) $(FLOW_BUILD)/$(1)/logs/ihp-sg13g2/$(1)/eco
	mkdir -p $(call eco_results,$(1))
	cp $(call results,$(1))/6_final.odb $(call eco_results,$(1))/6_0_start.odb
	for sdc in 6_0_start 5_route 6_1_fill; do cp $(call results,$(1))/6_final.sdc $(call eco_results,$(1))/$$$$sdc.sdc; done
	$(call orfs,$(1)) $(call backend_vars,$(1)) FLOW_VARIANT=eco ECO_START=6_0_start \
	  ECO_EDITS="$(ECO_EDITS_$(1))" RUN_LOG_NAME_STEM=6_0_eco run RUN_SCRIPT=$(CURDIR)/flow/scripts/eco.tcl
	$(call orfs,$(1)) $(call backend_vars,$(1)) FLOW_VARIANT=eco do-6_final.sdc do-6_report
	$(call orfs,$(1)) $(call backend_vars,$(1)) FLOW_VARIANT=eco $$(FINAL_GDS_$(1)) do-gds
	touch $$@
endef
$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))

# The top's GDS holds the partition's final layout, after its ECO, under its four
# instances.
PARTITION_GDS = $(call eco_results,pfe_channel)/6_final.gds
FINAL_GDS_achernar_pfe = ADDITIONAL_GDS="$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_2P_256x16_c2_bm_bist.gds \
  $(PARTITION_GDS)"
$(FLOW_BUILD)/achernar_pfe/final.done: $(FLOW_BUILD)/pfe_channel/eco.done

# FINAL PARTITION VIEWS
# The top is placed, clocked and routed against these.
# The top's sign-off times the partition by views of its routed database, with the
# parasitics that the final report extracted, one corner per session.
FINAL_VIEWS = $(FLOW_BUILD)/pfe_channel/views_final
.PHONY: views-final-pfe_channel
views-final-pfe_channel: $(FINAL_VIEWS)/views.done
# The views' stages follow their scripts by content, as the flow's stages do.
VIEWS_SCRIPTS = flow/scripts/write_views.tcl flow/pfe_channel/func.sdc
$(FLOW_BUILD)/pfe_channel/views_final.hash $(FLOW_BUILD)/pfe_channel/views_eco.hash: FORCE
	@$(stamp) $@ $(VIEWS_SCRIPTS)
$(FINAL_VIEWS)/views.done: $(FLOW_BUILD)/pfe_channel/final.done $(FLOW_BUILD)/pfe_channel/views_final.hash
	for corner in slow typ fast; do \
	  $(call orfs,pfe_channel) CORNERS=$$corner VIEWS_DB=6_final.odb VIEWS_DIR=$(FINAL_VIEWS) \
	    VIEWS_SPEF=$(call results,pfe_channel)/6_final.spef \
	    VIEWS_SDC=$(CURDIR)/flow/pfe_channel/func.sdc RUN_LOG_NAME_STEM=views_final_$$corner \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl || exit 1; \
	done
	touch $@

# The partition's views after its ECO, which sign-off, the committed copies and the
# top's own views time the partition by. The top is placed, clocked and routed against
# the views from before the ECO, whose edits touch no path from a port but scan_out[3].
ECO_VIEWS = $(FLOW_BUILD)/pfe_channel/views_eco
.PHONY: views-eco-pfe_channel
views-eco-pfe_channel: $(ECO_VIEWS)/views.done
$(ECO_VIEWS)/views.done: $(FLOW_BUILD)/pfe_channel/eco.done $(FLOW_BUILD)/pfe_channel/views_eco.hash
	for corner in slow typ fast; do \
	  $(call orfs,pfe_channel) FLOW_VARIANT=eco CORNERS=$$corner VIEWS_DB=6_final.odb VIEWS_DIR=$(ECO_VIEWS) \
	    VIEWS_SPEF=$(call eco_results,pfe_channel)/6_final.spef \
	    VIEWS_SDC=$(CURDIR)/flow/pfe_channel/func.sdc RUN_LOG_NAME_STEM=views_eco_$$corner \
	    run RUN_SCRIPT=$(CURDIR)/flow/scripts/write_views.tcl || exit 1; \
	done
	touch $@

# Every stage of the top reads the partition's views, from its synthesis on (black box
# and LEF). Its synthesis and floorplan stamps hash them, so that new views redo the
# top, and their stamps wait for the views to be written. TOP_PARTITION_VIEWS names
# them (flow/achernar_pfe/config.mk): the routed ones here, the placed ones for the
# early synthesis of the landing check.
TOP_PARTITION_VIEWS ?= $(FINAL_VIEWS)
TOP_VIEW_FILES = $(addprefix $(TOP_PARTITION_VIEWS)/,pfe_channel.lef pfe_channel_slow.lib pfe_channel_fast.lib)
SYNTH_INPUTS_achernar_pfe = $(TOP_VIEW_FILES)
LEVEL_INPUTS_achernar_pfe = $(TOP_VIEW_FILES)
$(FLOW_BUILD)/achernar_pfe/synth.hash $(FLOW_BUILD)/achernar_pfe/floorplan.hash: $(TOP_PARTITION_VIEWS)/views.done

# PIN ORDER
# The integration note of the top's south and north pin orders.
.PHONY: pin-order
pin-order: $(FLOW_BUILD)/achernar_pfe/place.done
	$(call orfs,achernar_pfe) PIN_ORDER_DB=3_place.odb PIN_ORDER_RST=$(CURDIR)/doc/pin_order.rst \
	  RUN_LOG_NAME_STEM=pin_order run RUN_SCRIPT=$(CURDIR)/flow/scripts/pin_order.tcl
