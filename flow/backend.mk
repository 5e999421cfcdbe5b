# Settings of the clock tree, routing and finishing stages, passed on ORFS's command
# line so that they reach every sub-make. They are kept out of common.mk, whose
# content stages synthesis and placement.

# Detailed routing depends on the thread count: it is pinned, so that a rerun repeats.
ROUTE_CORES ?= 8

# Repair aims past zero: the first routed pass lost up to 0.15 ns of hold and setup
# between the tree's estimate and extraction. The final extraction takes the kit's own
# rules, as sign-off does.
backend_vars = \
  NUM_CORES=$(ROUTE_CORES) \
  SKIP_CTS_REPAIR_TIMING=1 \
  POST_CTS_TCL=$(CURDIR)/flow/scripts/cts_post.tcl \
  LEVEL_SDC=$(CURDIR)/flow/$(1)/func.sdc \
  FLOW_SCAN_EN_SDC=$(CURDIR)/flow/scripts/flow_scan_en.sdc \
  CLOCK_LEADS="$(CLOCK_LEADS_$(1))" \
  PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/scripts/grt_layers.tcl \
  SKIP_REPORT_METRICS=1 \
  HOLD_SLACK_MARGIN=0.1 \
  SETUP_SLACK_MARGIN=0.1 \
  LAYER_PARASITICS_FILE=$(CURDIR)/flow/scripts/set_rc.tcl \
  RCX_RULES=$(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules \
  $(BACKEND_VARS_$(1))
