# LAYOUT CHECKS
# Layout figures of the final databases against the floorplan targets, and the
# TM2.bR spacing of the top's TopMetal2 on its final GDS.
LAYOUT_BUILD = $(CURDIR)/build/checks/layout
LAYOUT_FLOW ?= $(CURDIR)/build/flow
LAYOUT_PARTITION_DB ?= $(LAYOUT_FLOW)/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.odb
LAYOUT_TOP_DB ?= $(LAYOUT_FLOW)/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.odb
LAYOUT_TOP_GDS ?= $(LAYOUT_FLOW)/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.gds
LAYOUT_MAP ?= $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.map
LAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
layout_openroad = openroad -no_init -no_splash -threads 2 -exit

.PHONY: check-layout check-layout-figures check-tm2-spacing check-layout-bad check-layout-figures-bad \
  check-tm2-spacing-bad
check-layout: check-layout-figures check-tm2-spacing check-spares
check-layout-bad: check-layout-figures-bad check-tm2-spacing-bad check-spares-bad

check-layout-figures:
	mkdir -p $(LAYOUT_BUILD)
	LAYOUT_PARTITION_DB=$(LAYOUT_PARTITION_DB) LAYOUT_TOP_DB=$(LAYOUT_TOP_DB) \
	  $(layout_openroad) checks/layout_figures.tcl > $(LAYOUT_BUILD)/figures.log 2>&1; \
	  status=$$?; cat $(LAYOUT_BUILD)/figures.log; exit $$status

check-tm2-spacing:
	mkdir -p $(LAYOUT_BUILD)
	$(LAYOUT_PYTHON) checks/tm2_spacing.py --gds $(LAYOUT_TOP_GDS) --top achernar_pfe --map $(LAYOUT_MAP) \
	  > $(LAYOUT_BUILD)/tm2_spacing.log 2>&1; status=$$?; cat $(LAYOUT_BUILD)/tm2_spacing.log; exit $$status

# SPARE CELLS
# Each level's spares as created after global placement (the record), and on the
# layout after its ECO: every group whole and in place, tied off, and every spare as
# recorded (flow/scripts/spares_lib.tcl, checks/spares.tcl).
SPARES_BUILD = $(CURDIR)/build/checks/spares
SPARE_TYP = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SPARE_SRAM = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
# Leakage at the typical corner: the level's cells and memories (the top's figure leaves
# the partitions out).
SPARE_LIBERTY_pfe_channel = $(SPARE_TYP) $(SPARE_SRAM)/RM_IHPSG13_1P_256x48_c2_bm_bist_typ_1p20V_25C.lib \
  $(SPARE_SRAM)/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib
SPARE_LIBERTY_achernar_pfe = $(SPARE_TYP) $(SPARE_SRAM)/RM_IHPSG13_2P_256x16_c2_bm_bist_typ_1p20V_25C.lib
spare_check = SPARE_LIB=flow/scripts/spares_lib.tcl SPARE_SPEC=flow/$(1)/place_spares.tcl SPARE_DB=$(2) \
  $(layout_openroad) checks/spares.tcl
.PHONY: check-spares check-spares-bad $(addprefix check-spares-,$(LEVELS))
check-spares: $(addprefix check-spares-,$(LEVELS))
define spare_rules
check-spares-$(1):
	mkdir -p $(SPARES_BUILD)
	SPARE_RECORD_OUT=$(SPARES_BUILD)/$(1)_created.txt $(call spare_check,$(1),$(call results,$(1))/3_3_place_gp.odb) \
	  > $(SPARES_BUILD)/$(1)_created.log 2>&1; status=$$$$?; tail -n 8 $(SPARES_BUILD)/$(1)_created.log; exit $$$$status
	SPARE_RECORD_IN=$(SPARES_BUILD)/$(1)_created.txt SPARE_LIBERTY="$(SPARE_LIBERTY_$(1))" \
	  $(call spare_check,$(1),$(call eco_results,$(1))/6_final.odb) \
	  > $(SPARES_BUILD)/$(1)_final.log 2>&1; status=$$$$?; cat $(SPARES_BUILD)/$(1)_final.log; exit $$$$status
endef
$(foreach level,$(LEVELS),$(eval $(call spare_rules,$(level))))

# BAD INPUTS
# A copy of the partition's final layout with one group's multiplexer removed, another
# group moved 300 um east and a third group's flop clocked by core_clk must fail on all
# three.
check-spares-bad: check-spares-pfe_channel
	mkdir -p $(SPARES_BUILD)/bad
	SPARE_SOURCE_DB=$(call eco_results,pfe_channel)/6_final.odb SPARE_BROKEN_DB=$(SPARES_BUILD)/bad/broken.odb \
	  $(layout_openroad) checks/tests/break_spares.tcl
	if SPARE_RECORD_IN=$(SPARES_BUILD)/pfe_channel_created.txt \
	    $(call spare_check,pfe_channel,$(SPARES_BUILD)/bad/broken.odb) > $(SPARES_BUILD)/bad/check.log 2>&1; then \
	  echo "check-spares-bad: the check passed broken spare groups"; exit 1; \
	fi
	grep "FAIL: group regs misses mux2" $(SPARES_BUILD)/bad/check.log
	grep "FAIL: spare_regs_mux2 was removed since its placement" $(SPARES_BUILD)/bad/check.log
	grep "FAIL: group grid_2_2 is .* um from its anchor" $(SPARES_BUILD)/bad/check.log
	grep "FAIL: spare_template_tielo_a net .* holds" $(SPARES_BUILD)/bad/check.log

# A copy of the top with its second partition moved 30 um east must fail on both
# channels beside it.
check-layout-figures-bad:
	mkdir -p $(LAYOUT_BUILD)/bad
	LAYOUT_SOURCE_DB=$(LAYOUT_TOP_DB) LAYOUT_MOVED_DB=$(LAYOUT_BUILD)/bad/moved_partition.odb \
	  $(layout_openroad) checks/tests/move_partition.tcl
	if LAYOUT_PARTITION_DB=$(LAYOUT_PARTITION_DB) LAYOUT_TOP_DB=$(LAYOUT_BUILD)/bad/moved_partition.odb \
	    $(layout_openroad) checks/layout_figures.tcl > $(LAYOUT_BUILD)/bad/figures.log 2>&1; then \
	  echo "check-layout-figures-bad: the check passed a moved partition"; exit 1; \
	fi
	grep "FAIL: channel between u_channel0 and u_channel1" $(LAYOUT_BUILD)/bad/figures.log
	grep "FAIL: channel between u_channel1 and u_channel2" $(LAYOUT_BUILD)/bad/figures.log

# Two 6 um TopMetal2 lines 3 um apart must fail, and the same lines 6 um apart must
# pass with their spacing measured.
check-tm2-spacing-bad:
	mkdir -p $(LAYOUT_BUILD)/bad
	$(LAYOUT_PYTHON) checks/tests/make_tm2_cases.py --map $(LAYOUT_MAP) --out $(LAYOUT_BUILD)/bad
	if $(LAYOUT_PYTHON) checks/tm2_spacing.py --gds $(LAYOUT_BUILD)/bad/tm2_close.gds --top tm2_case \
	    --map $(LAYOUT_MAP) > $(LAYOUT_BUILD)/bad/tm2_close.log 2>&1; then \
	  echo "check-tm2-spacing-bad: the check passed lines 3 um apart"; exit 1; \
	fi
	grep "FAIL: 1 TM2.bR violations" $(LAYOUT_BUILD)/bad/tm2_close.log
	$(LAYOUT_PYTHON) checks/tm2_spacing.py --gds $(LAYOUT_BUILD)/bad/tm2_apart.gds --top tm2_case \
	  --map $(LAYOUT_MAP) > $(LAYOUT_BUILD)/bad/tm2_apart.log 2>&1 || \
	  { cat $(LAYOUT_BUILD)/bad/tm2_apart.log; echo "check-tm2-spacing-bad: the check failed lines 6 um apart"; exit 1; }
	grep "FIGURE tm2_wide_min_space_um 6.000" $(LAYOUT_BUILD)/bad/tm2_apart.log

# STRICT ANTENNA DECK
# The kit's antenna deck counts a gate as protected by any diode that a higher metal
# joins, and the partitions' abstracts carry no antenna values, so the top's GDS is
# also read with a copy of the deck that drops that credit (written at run time from
# the kit's deck, never kept). It takes over half an hour.
ANTENNA_DECKS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
.PHONY: check-antenna-strict
check-antenna-strict:
	mkdir -p $(LAYOUT_BUILD)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(ANTENNA_DECKS)'|" $(ANTENNA_DECKS)/antenna.drc > $(LAYOUT_BUILD)/antenna_strict.drc
	klayout -b -r $(LAYOUT_BUILD)/antenna_strict.drc -rd input=$(LAYOUT_TOP_GDS) -rd topcell=achernar_pfe \
	  -rd report=$(LAYOUT_BUILD)/antenna_strict.lyrdb > $(LAYOUT_BUILD)/antenna_strict.log 2>&1
	$(LAYOUT_PYTHON) checks/antenna_report.py $(LAYOUT_BUILD)/antenna_strict.lyrdb
