# The delay lines' clock pins lead the mean flop arrival by 0.5 ns. The axi_clk mux's core_clk
# input leads by the depth of the axi_clk tree, so that the AXI chain shifts at the
# core_clk mean. Clock gates lead by their own delay, so that gated flops land with
# the free ones. The root stage carries the insertion common to every sink, 5.1 ns
# mean at the slow corner, in steps of one delay cell.
CLOCK_LEADS_achernar_pfe = */u_macro/A_CLK 0.5 */u_macro/B_CLK 0.5 \
  u_clock_reset/u_axi_clock_mux/u_mux/A1 through:axi_clk *_gate/u_gate/CLK ungated
BACKEND_VARS_achernar_pfe = ROOT_INSERTION="core_clk 5.1 sg13g2_dlygate4sd1_1"
# Each partition's core_clk pin is fed from the port by a chain of its own, early by
# the partition's mean insertion as its slow view gives it, so that its flops land on
# the top's flop mean. So is the axi_clk divider, early by the depth of the axi_clk
# tree behind it, so that axi_clk reaches its flops at the core_clk mean.
PARTITION_INSERTION = $(TOP_VIEWS_DIR)/pfe_channel_slow.insertion
TOP_VIEWS_DIR = $(FLOW_BUILD)/pfe_channel/views_final
BACKEND_VARS_achernar_pfe += CLOCK_FEEDS="u_channel*/core_clk $$$$(awk '{print $$$$2}' $(PARTITION_INSERTION)) \
  u_clock_reset/divider_q*/CLK follow:axi_clk" \
  CLOCK_FEED_CELL=sg13g2_buf_8 CLOCK_FEED_DELAY_CELL=sg13g2_buf_4 CLOCK_FEED_STEP_UM=400 \
  CLOCK_FEED_OFFSET_UM=5.5
FLOW_EXTRA_SDC_achernar_pfe = $(CURDIR)/flow/achernar_pfe/flow_hold.sdc
BACKEND_VARS_achernar_pfe += FLOW_EXTRA_SDC=$(FLOW_EXTRA_SDC_achernar_pfe)
BACKEND_VARS_achernar_pfe += PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/achernar_pfe/grt_layers.tcl
# axi_clk is generated on the divider's mux output, where the tree builder finds no
# path to its flops: it gets a tree of its own.
BACKEND_VARS_achernar_pfe += CTS_SOURCE_PINS=u_clock_reset/u_axi_clock_mux/u_mux/X
# The band's register bus stages drive 1.5 mm nets: repair keeps a margin on slew and
# capacitance, since the first routed top read 147 slew misses after extraction.
BACKEND_VARS_achernar_pfe += SLEW_MARGIN=20 CAP_MARGIN=20
# Shift hold repair leaves the lane pins' nets alone.
BACKEND_VARS_achernar_pfe += SHIFT_HOLD_KEEP_PORTS="lane*_data[*] lane*_frm"
