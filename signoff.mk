SIGNOFF_OUT = $(CURDIR)/build/signoff
TOP_SYNTH = $(call results,achernar_pfe)/1_2_yosys.v

.PHONY: model bench ci ci-function

# MODEL
# Unit checks of the reference model, then the committed vectors against a fresh
# generation.
model:
	python3 model/test_model.py
	python3 model/gen_cases.py --check

# BENCH
bench:
	signoff run signoff/achernar_pfe.toml --only design,bench --out $(SIGNOFF_OUT)/bench

# LANDING CHECK
# Function at both levels (the partition's register bus bench with its planted fault
# too), the partition through placement with its gate, the floorplan check and their
# bad-input tests, and the early sign-off of both levels (the top on its synthesized
# netlist).
ci: model ci-function ci-flow early-achernar_pfe-synth

ci-function:
	$(MAKE) check-partition-bench
	signoff run signoff/pfe_channel.toml --only lock,design,bench,coverage,mutants,faults \
	  --out $(SIGNOFF_OUT)/ci_pfe_channel
	signoff run signoff/achernar_pfe.toml --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/ci_achernar_pfe

.PHONY: early-achernar_pfe-synth
# The top's synthesis and its early run read the placed partition's views, since the
# routed ones take hours to make.
early-achernar_pfe-synth: views-pfe_channel
	$(MAKE) synth-achernar_pfe TOP_PARTITION_VIEWS=$(PARTITION_VIEWS)
	signoff run signoff/achernar_pfe.toml -D partition_views=views --early $(TOP_SYNTH) \
	  --out $(SIGNOFF_OUT)/early_achernar_pfe_synth

# SIGN-OFF
# Every level from the committed files to GDS, the partition's whole run first, since
# the top's levels check needs it, then the project's own checks, each run to its end
# (make -k) so that one failing check does not hide another: the layout, simulation
# and timing checks, the block views' read-back, the hand-off SDCs read back on the
# layout, and the integration figures.
.PHONY: signoff signoff-pfe_channel signoff-achernar_pfe
signoff-pfe_channel: eco-pfe_channel $(PARTITION_COPY)/views.done
	signoff run signoff/pfe_channel.toml

signoff-achernar_pfe: eco-achernar_pfe views-eco-pfe_channel signoff-pfe_channel $(BLOCK_VIEWS)/views.done
	signoff run signoff/achernar_pfe.toml

SIGNOFF_CHECKS = checks check-views check-handoff check-integration-figures
signoff: signoff-pfe_channel signoff-achernar_pfe
	$(MAKE) --no-print-directory -k $(SIGNOFF_CHECKS)

# OWN CHECKS
# What the sign-off command does not measure, on the final layouts and on sign-off's
# own extracted netlists and parasitics, with the bad-input tests of each check.
.PHONY: checks checks-bad
checks: check-layout check-sim check-timing
checks-bad: check-layout-bad check-sim-bad check-timing-bad check-views-bad
