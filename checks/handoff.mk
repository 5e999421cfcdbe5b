# HAND-OFF CONSTRAINTS
# The top's mode SDCs with every object, helper and variable resolved on the routed
# database, and a check that reads them back on the netlist and parasitics.
HANDOFF_BUILD = $(CURDIR)/build/checks/handoff
HANDOFF_INPUTS ?= $(CURDIR)/build/signoff/achernar_pfe
HANDOFF_DATABASE ?= $(HANDOFF_INPUTS)/layout/final.odb
HANDOFF_TOP_NETLIST ?= $(HANDOFF_INPUTS)/layout/final.v
HANDOFF_PARASITICS ?= $(HANDOFF_INPUTS)/parasitics
HANDOFF_PARTITION_VIEWS ?= $(CURDIR)/build/flow/pfe_channel/views_eco
HANDOFF_SOURCE_DIR ?= $(CURDIR)/flow/achernar_pfe
HANDOFF_OUTPUT_DIR ?= $(CURDIR)/handoff
HANDOFF_CORNERS ?= slow fast
HANDOFF_MODES ?= func shift
HANDOFF_THREADS ?= 2

# One reading of a hand-off file: mode, SDC, log and any variables changed. It passes
# only when sta exits cleanly and its last verdict line says PASS.
handoff_check = ( env HANDOFF_SDC=$(2) HANDOFF_EFFECTIVE=$(HANDOFF_BUILD)/$(1).effective.sdc \
  HANDOFF_PARTITION_VIEW=$(HANDOFF_PARTITION_VIEWS)/pfe_channel_slow.lib \
  HANDOFF_TOP_NETLIST=$(HANDOFF_TOP_NETLIST) \
  HANDOFF_TOP_SPEF=$(HANDOFF_PARASITICS)/slow_1p08V_125C.spef \
  HANDOFF_WORK=$(3:.log=)_work $(4) \
  timeout 1200 sta -threads $(HANDOFF_THREADS) -no_init -no_splash -exit checks/handoff_sdc.tcl > $(3) 2>&1; \
  status=$$?; grep -v '^Warning' $(3); \
  test $$status -eq 0 && grep -q '^HANDOFF-SDC PASS$$' $(3) )

.PHONY: handoff-sdc check-handoff-sdc check-handoff-sdc-bad

# The generator runs in openroad on the routed database, where the clock arrival
# helper leaves the macros' clock pins out of the mean as sign-off does. A query that
# matches nothing only warns there, so the log is searched for it.
handoff-sdc:
	mkdir -p $(HANDOFF_BUILD) $(HANDOFF_OUTPUT_DIR)
	@failed=0; \
	$(foreach mode,$(HANDOFF_MODES),\
	  written=1; \
	  env HANDOFF_ROOT=$(CURDIR) HANDOFF_SOURCE_SDC=$(HANDOFF_SOURCE_DIR)/$(mode).sdc \
	    HANDOFF_CORNERS="$(HANDOFF_CORNERS)" HANDOFF_PARTITION_VIEWS=$(HANDOFF_PARTITION_VIEWS) \
	    HANDOFF_DATABASE=$(HANDOFF_DATABASE) HANDOFF_PARASITICS=$(HANDOFF_PARASITICS) \
	    HANDOFF_OUT=$(HANDOFF_OUTPUT_DIR)/achernar_pfe_$(mode).sdc \
	    HANDOFF_EFFECTIVE=$(HANDOFF_BUILD)/$(mode).effective.sdc \
	    timeout 1200 openroad -threads $(HANDOFF_THREADS) -no_init -no_splash -exit flow/scripts/handoff_sdc.tcl \
	    > $(HANDOFF_BUILD)/$(mode).log 2>&1 || written=0; \
	  grep -i 'error\|not found\|^wrote' $(HANDOFF_BUILD)/$(mode).log; \
	  ! grep -qi 'error\|not found' $(HANDOFF_BUILD)/$(mode).log || written=0; \
	  grep -q '^wrote [1-9][0-9]* commands' $(HANDOFF_BUILD)/$(mode).log || written=0; \
	  test $$written -eq 1 || { failed=1; rm -f $(HANDOFF_OUTPUT_DIR)/achernar_pfe_$(mode).sdc; };) \
	exit $$failed

check-handoff-sdc:
	mkdir -p $(HANDOFF_BUILD)
	@failed=0; \
	$(foreach mode,$(HANDOFF_MODES),\
	  $(call handoff_check,$(mode),$(HANDOFF_OUTPUT_DIR)/achernar_pfe_$(mode).sdc,$(HANDOFF_BUILD)/check_$(mode).log) \
	    || failed=1;) \
	exit $$failed

# The read-back compares the committed files with the constraints that the generator
# takes as effective, so a clean build first runs the generator on its own layout,
# with its copies under build/, and the committed files must equal them.
.PHONY: check-handoff
check-handoff:
	$(MAKE) --no-print-directory handoff-sdc HANDOFF_OUTPUT_DIR=$(HANDOFF_BUILD)/generated
	@for mode in $(HANDOFF_MODES); do \
	  diff $(HANDOFF_BUILD)/generated/achernar_pfe_$$mode.sdc $(HANDOFF_OUTPUT_DIR)/achernar_pfe_$$mode.sdc || \
	    { echo "check-handoff: handoff/achernar_pfe_$$mode.sdc differs from the layout's (make handoff-sdc)"; exit 1; }; \
	done
	$(MAKE) --no-print-directory check-handoff-sdc

# BAD INPUTS
# One edited copy of the func file: name, perl edit, quoted pattern that the log must
# hold, and what the check would have passed.
define handoff_bad
perl -pe '$(2)' $(HANDOFF_OUTPUT_DIR)/achernar_pfe_func.sdc > $(HANDOFF_BUILD)/bad/$(1).sdc
@if $(call handoff_check,func,$(HANDOFF_BUILD)/bad/$(1).sdc,$(HANDOFF_BUILD)/bad/$(1).log) > /dev/null; then \
  echo "check-handoff-sdc-bad: the check passed $(4)"; exit 1; \
fi
grep $(3) $(HANDOFF_BUILD)/bad/$(1).log
grep "^HANDOFF-SDC FAIL$$" $(HANDOFF_BUILD)/bad/$(1).log
endef

# One lane port renamed to a name that the block lacks must fail, and so must a Tcl
# variable left in the file.
check-handoff-sdc-bad:
	mkdir -p $(HANDOFF_BUILD)/bad
	$(call handoff_bad,renamed,$$n += s/\blane0_frm\b/lane0_frame/ if !$$n; END { exit !$$n },"get_ports: no object 'lane0_frame'",a port that the block lacks)
	$(call handoff_bad,variable,s/^set_load 0.010 /set_load \$$load / and $$n++; END { exit !$$n },'can.t read "load"',a Tcl variable)

# A committed file with one load changed must fail the comparison with the layout's.
.PHONY: check-handoff-bad
check-handoff-bad:
	mkdir -p $(HANDOFF_BUILD)/bad/committed
	cp $(HANDOFF_OUTPUT_DIR)/achernar_pfe_*.sdc $(HANDOFF_BUILD)/bad/committed/
	perl -pi -e '$$n += s/^set_load 0.010 /set_load 0.020 / if !$$n; END { exit !$$n }' $(HANDOFF_BUILD)/bad/committed/achernar_pfe_func.sdc
	@if $(MAKE) --no-print-directory check-handoff HANDOFF_OUTPUT_DIR=$(HANDOFF_BUILD)/bad/committed \
	    > $(HANDOFF_BUILD)/bad/committed.log 2>&1; then \
	  echo "check-handoff-bad: the check passed a committed file that differs from the layout's"; exit 1; \
	fi
	grep "check-handoff: .*achernar_pfe_func.sdc differs" $(HANDOFF_BUILD)/bad/committed.log
