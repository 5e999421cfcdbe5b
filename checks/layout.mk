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
check-layout: check-layout-figures check-tm2-spacing
check-layout-bad: check-layout-figures-bad check-tm2-spacing-bad

check-layout-figures:
	mkdir -p $(LAYOUT_BUILD)
	LAYOUT_PARTITION_DB=$(LAYOUT_PARTITION_DB) LAYOUT_TOP_DB=$(LAYOUT_TOP_DB) \
	  $(layout_openroad) checks/layout_figures.tcl > $(LAYOUT_BUILD)/figures.log 2>&1; \
	  status=$$?; cat $(LAYOUT_BUILD)/figures.log; exit $$status

check-tm2-spacing:
	mkdir -p $(LAYOUT_BUILD)
	$(LAYOUT_PYTHON) checks/tm2_spacing.py --gds $(LAYOUT_TOP_GDS) --top achernar_pfe --map $(LAYOUT_MAP) \
	  > $(LAYOUT_BUILD)/tm2_spacing.log 2>&1; status=$$?; cat $(LAYOUT_BUILD)/tm2_spacing.log; exit $$status

# BAD INPUTS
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
