# The delay lines' clock pins lead the mean flop arrival by 0.5 ns, and the axi_clk
# divider by the depth of the axi_clk tree under it, so that axi_clk reaches its flops
# at the core_clk mean. The root stage carries the insertion common to every sink,
# 5.1 ns mean at the slow corner, in steps of one strong buffer.
CLOCK_LEADS_achernar_pfe = */u_macro/A_CLK 0.5 */u_macro/B_CLK 0.5 u_clock_reset/divider_q*/CLK follow:axi_clk
BACKEND_VARS_achernar_pfe = ROOT_INSERTION="core_clk 5.1 sg13g2_buf_8"
FLOW_EXTRA_SDC_achernar_pfe = $(CURDIR)/flow/achernar_pfe/flow_hold.sdc
BACKEND_VARS_achernar_pfe += FLOW_EXTRA_SDC=$(FLOW_EXTRA_SDC_achernar_pfe)
BACKEND_VARS_achernar_pfe += PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/achernar_pfe/grt_layers.tcl
# axi_clk is generated on the divider's mux output, where the tree builder finds no
# path to its flops: it gets a tree of its own.
BACKEND_VARS_achernar_pfe += CTS_SOURCE_PINS=u_clock_reset/u_axi_clock_mux/u_mux/X
# The band's register bus stages drive 1.5 mm nets: repair keeps a margin on slew and
# capacitance, since the first routed top read 147 slew misses after extraction.
BACKEND_VARS_achernar_pfe += SLEW_MARGIN=20 CAP_MARGIN=20
