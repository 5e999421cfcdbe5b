# Achernar-PFE build. Flow outputs go under build/flow/LEVEL.

.PHONY: all
all: place

include flow/flow.mk
include flow/views.mk
include signoff.mk
include checks/layout.mk
include checks/sim.mk
include checks/timing.mk
include checks/handoff.mk
include checks/integration.mk
