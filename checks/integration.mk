# INTEGRATION FIGURES
# Clock insertion at every clock pin, the correlator port and the AXI budgets at the slow
# and fast corners, flat on the netlists and parasitics written by sign-off. The loading,
# inputs and corners are those of the timing checks.
INTEGRATION_BUILD = $(CURDIR)/build/checks/integration
INTEGRATION_SESSIONS ?= func_slow func_fast

# Correlator input budget and the clock uncertainties that the constraints put on core_clk
CORRELATOR_OUTPUT_NS ?= 2.5
SETUP_UNCERTAINTY_NS ?= 0.21
HOLD_UNCERTAINTY_NS ?= 0.05

integration_variables = CORRELATOR_OUTPUT_NS=$(CORRELATOR_OUTPUT_NS) \
  SETUP_UNCERTAINTY_NS=$(SETUP_UNCERTAINTY_NS) HOLD_UNCERTAINTY_NS=$(HOLD_UNCERTAINTY_NS)

.PHONY: check-integration-figures check-integration-figures-bad

check-integration-figures:
	mkdir -p $(INTEGRATION_BUILD)
	@failed=0; \
	$(foreach session,$(INTEGRATION_SESSIONS),\
	  $(call timing_session,integration_figures,$(session),$(INTEGRATION_BUILD)/$(session).log,INTEGRATION-FIGURES,\
	    $(integration_variables)) || failed=1;) \
	exit $$failed

# BAD INPUT
# The top's constraints without the correlator's output delays leave its ports untimed,
# which must fail on every channel.
check-integration-figures-bad:
	mkdir -p $(INTEGRATION_BUILD)/bad/sdc
	grep -v 'set_output_delay .*\$$correlator' flow/achernar_pfe/func.sdc > $(INTEGRATION_BUILD)/bad/sdc/func.sdc
	@if $(call timing_session,integration_figures,func_slow,$(INTEGRATION_BUILD)/bad/func_slow.log,INTEGRATION-FIGURES,\
	    $(integration_variables) TIMING_SDC_DIR=$(INTEGRATION_BUILD)/bad/sdc) > /dev/null; then \
	  echo "check-integration-figures-bad: the check passed an untimed correlator port"; exit 1; \
	fi
	grep "FAIL: corr0_est: not every bit has a timed path" $(INTEGRATION_BUILD)/bad/func_slow.log
	grep "FAIL: corr3_est: not every bit has a timed path" $(INTEGRATION_BUILD)/bad/func_slow.log
