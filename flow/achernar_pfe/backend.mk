# The delay lines' clock pins lead the mean flop arrival by 0.5 ns. The axi_clk mux's core_clk
# input leads by the depth of the axi_clk tree, so that the AXI chain shifts at the
# core_clk mean. Clock gates lead by their own delay, so that gated flops land with
# the free ones. The root stage carries the insertion common to every sink, in steps
# of one buffer behind a strong driver, to a mean of 5.0 ns at the slow corner: the
# target 5.1 ns less the 0.12 ns that extraction added to the tree step's estimate in
# run r10. Its steps are the buffers that the fed pins' chains use, not delay cells,
# so that the top's flops, the partitions and the divider keep their order at every
# corner: in run r11's trial seven delay cells put the axi_clk flops 1.1 ns behind
# the core_clk flops at slow and 0.5 ns ahead of them at fast. Every arrival is taken
# at the slow corner alone, and each lead takes the tree net nearest its target arrival
# whose driver lies within 400 um of the pin.
CLOCK_LEADS_achernar_pfe = */u_macro/A_CLK 0.5 */u_macro/B_CLK 0.5 \
  u_clock_reset/u_axi_clock_mux/u_mux/A1 through:axi_clk *_gate/u_gate/CLK ungated
BACKEND_VARS_achernar_pfe = ROOT_INSERTION="core_clk 5.0 sg13g2_buf_4 sg13g2_buf_16" \
  CLOCK_MEASURE=slow CLOCK_LEAD_SEARCH_UM=400
# Each partition's core_clk pin is fed from the port by a chain of its own, early by
# the partition's mean insertion as its slow view gives it, so that its flops land on
# the top's flop mean. So is the axi_clk divider, early by the depth of the axi_clk
# tree behind it, so that axi_clk reaches its flops at the core_clk mean. In shift the
# divider is a core_clk scan flop, which the port skew limit holds within 1.2 ns of the
# mean; a lead capped at 1.0 ns put the axi_clk flops 0.76 ns late at slow in run
# r11's trial and broke the reset's removal check from core_clk by 0.41 ns, so the
# lead stays whole and the divider is listed as a clock offset in the top's sign-off
# configuration.
PARTITION_INSERTION = $(TOP_VIEWS_DIR)/pfe_channel_slow.insertion
TOP_VIEWS_DIR = $(FLOW_BUILD)/pfe_channel/views_final
# The partitions' flops land 0.10 ns ahead of that mean: in shift their lane capture
# flops take core_clk through the lane clock mux, behind the top's shift budget that
# counts from the top's mean (run r12: -0.276 ns of flat hold at slow on the lane pins,
# with the partitions' flops 0.31 ns ahead of the mean but the lane flops behind it).
# The partition's mux lead gives 0.40 ns of that back; the 0.10 ns here keeps a margin.
# It costs no skew: the top's earliest flops (a register bus stage behind its clock
# gate) sit 0.28 ns ahead of the mean in the tree step's estimate, the partitions'
# earliest 0.18 ns ahead of theirs.
PARTITION_LEAD_NS = 0.10
BACKEND_VARS_achernar_pfe += CLOCK_FEEDS="u_channel*/core_clk $$$$(awk '{print $$$$2 + $(PARTITION_LEAD_NS)}' $(PARTITION_INSERTION)) \
  u_clock_reset/divider_q*/CLK follow:axi_clk" \
  CLOCK_FEED_CELL=sg13g2_buf_8 CLOCK_FEED_DELAY_CELL=sg13g2_buf_4 CLOCK_FEED_STEP_UM=400 \
  CLOCK_FEED_OFFSET_UM=5.5
# Once placed, the fed pins are trimmed to the flop mean of that moment, their chains
# estimated at the wire values that run r12's extraction gave them (0.73 ohm and
# 0.12 fF per um; flow/scripts/cts_post.tcl, FEED TRIM). A clock gate that no tree
# net brings to its target gets delay cells ahead of it.
BACKEND_VARS_achernar_pfe += CLOCK_FEED_RC="0.73e-3 0.12e-3" CLOCK_LEAD_PAD_CELL=sg13g2_buf_4
# The two-corner sessions leave the axi clocks' paths to sessions with one corner
# loaded, slow then fast (flow/achernar_pfe/flow_axi.sdc says why).
FLOW_EXTRA_SDC_achernar_pfe = $(CURDIR)/flow/achernar_pfe/flow_axi.sdc
BACKEND_VARS_achernar_pfe += FLOW_EXTRA_SDC=$(FLOW_EXTRA_SDC_achernar_pfe)
CORNER_REPAIR_achernar_pfe = slow fast
BACKEND_VARS_achernar_pfe += PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/achernar_pfe/grt_layers.tcl \
  POST_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/achernar_pfe/grt_post.tcl
# Hold repair aims 0.15 ns past zero at the top: run r11 came out of extraction with
# +0.001 ns of hold at fast (AXI delay register into a delay line stage) and +0.006 ns
# of output hold, from a 0.1 ns aim.
BACKEND_VARS_achernar_pfe += HOLD_SLACK_MARGIN=0.15
# Clock leaves keep their sinks within 400 um of the driver (flow/scripts/cts_post.tcl).
BACKEND_VARS_achernar_pfe += CLOCK_LEAF_MAX_UM=400
# axi_clk is generated on the divider's mux output, where the tree builder finds no
# path to its flops: it gets a tree of its own.
BACKEND_VARS_achernar_pfe += CTS_SOURCE_PINS=u_clock_reset/u_axi_clock_mux/u_mux/X CTS_SOURCE_DRIVER=sg13g2_buf_16
# The band's register bus stages drive 1.5 mm nets: repair keeps a margin on slew and
# capacitance, since the first routed top read 147 slew misses after extraction.
BACKEND_VARS_achernar_pfe += SLEW_MARGIN=20 CAP_MARGIN=20
# Shift hold repair leaves the lane pins' nets alone.
BACKEND_VARS_achernar_pfe += SHIFT_HOLD_KEEP_PORTS="lane*_data[*] lane*_frm"
