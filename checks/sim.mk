# SCAN SHIFT, FOUR-STATE SIMULATION AND THE PARTITION BENCH
# Scan shift and four-state read the final netlists of the two levels. The top's netlist instantiates
# pfe_channel as a module, so the partition's netlist is read with it.
SIM_PYTHON ?= python3
SIM_BUILD ?= $(CURDIR)/build/checks/sim
SIM_CHANNEL_NETLIST ?= $(CURDIR)/build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.v
SIM_TOP_NETLIST ?= $(CURDIR)/build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.v

.PHONY: check-sim check-sim-bad check-scan-shift check-scan-shift-pfe_channel check-scan-shift-achernar_pfe \
  check-scan-shift-bad check-four-state check-four-state-netlist check-four-state-bad check-partition-bench

check-sim: check-scan-shift check-four-state check-four-state-netlist
check-sim-bad: check-scan-shift-bad check-four-state-bad

# SCAN SHIFT
check-scan-shift: check-scan-shift-pfe_channel check-scan-shift-achernar_pfe

check-scan-shift-pfe_channel:
	$(SIM_PYTHON) checks/scan_shift.py --top pfe_channel --netlist $(SIM_CHANNEL_NETLIST) \
	  --build $(SIM_BUILD)/scan_pfe_channel

check-scan-shift-achernar_pfe:
	$(SIM_PYTHON) checks/scan_shift.py --top achernar_pfe --netlist $(SIM_TOP_NETLIST) \
	  --netlist $(SIM_CHANNEL_NETLIST) --build $(SIM_BUILD)/scan_achernar_pfe

# A copy of the partition's netlist with two chains crossed, one scan enable tied low and
# one spare flop clocked by core_clk.
SCAN_BAD = $(SIM_BUILD)/scan_bad
check-scan-shift-bad:
	mkdir -p $(SCAN_BAD)
	$(SIM_PYTHON) checks/scan/break_chain.py --top pfe_channel --netlist $(SIM_CHANNEL_NETLIST) \
	  --output $(SCAN_BAD)/pfe_channel.v
	if $(SIM_PYTHON) checks/scan_shift.py --top pfe_channel --netlist $(SCAN_BAD)/pfe_channel.v \
	    --build $(SCAN_BAD) > $(SCAN_BAD)/check.log 2>&1; then \
	  echo "check-scan-shift-bad: the check passed a broken chain"; exit 1; \
	fi
	grep "SCAN-SHIFT: chain 0 starts at scan_in\[1\]" $(SCAN_BAD)/check.log
	grep "SCAN-SHIFT: chain 0 .* wrong bits" $(SCAN_BAD)/check.log
	grep "SCAN-SHIFT: chain 2 .* wrong bits" $(SCAN_BAD)/check.log
	grep "SCAN-SHIFT: 1 scan flops are on no chain, first spare_template_flop" $(SCAN_BAD)/check.log
	grep "SCAN-SHIFT FAIL pfe_channel" $(SCAN_BAD)/check.log

# FOUR-STATE AFTER RESET
check-four-state:
	$(SIM_PYTHON) checks/four_state/four_state.py --build $(SIM_BUILD)/four_state_rtl

check-four-state-netlist:
	$(SIM_PYTHON) checks/four_state/four_state.py --build $(SIM_BUILD)/four_state_netlist \
	  --netlist $(SIM_TOP_NETLIST) --netlist $(SIM_CHANNEL_NETLIST)

# A copy of the RTL in which s_axi_bvalid has lost its reset.
FOUR_STATE_BAD = $(SIM_BUILD)/four_state_bad
check-four-state-bad:
	rm -rf $(FOUR_STATE_BAD)
	mkdir -p $(FOUR_STATE_BAD)
	cp -r rtl $(FOUR_STATE_BAD)/rtl
	patch -d $(FOUR_STATE_BAD) -p1 < checks/four_state/bvalid_without_reset.patch
	if $(SIM_PYTHON) checks/four_state/four_state.py --build $(FOUR_STATE_BAD)/run \
	    --rtl-dir $(FOUR_STATE_BAD)/rtl > $(FOUR_STATE_BAD)/check.log 2>&1; then \
	  echo "check-four-state-bad: the check passed an output without reset"; exit 1; \
	fi
	grep "UNKNOWN s_axi_bvalid" $(FOUR_STATE_BAD)/check.log
	grep "FOUR-STATE FAIL" $(FOUR_STATE_BAD)/check.log

# PARTITION BENCH
# The register bus bench at the partition's ports, on the partition's RTL in Icarus. Its
# bad input is the planted fault of the partition's sign-off configuration ([[fault]]).
check-partition-bench:
	$(SIM_PYTHON) checks/partition_bench.py --build $(SIM_BUILD)/partition_bench
