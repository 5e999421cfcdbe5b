# The delay lines' clock pins lead the mean flop arrival by 0.5 ns, and the axi_clk
# divider by the depth of the axi_clk tree under it, so that axi_clk reaches its flops
# at the core_clk mean. The root stage carries the insertion common to every sink,
# 5.1 ns mean at the slow corner, in steps of one strong buffer.
CLOCK_LEADS_achernar_pfe = */u_macro/A_CLK 0.5 */u_macro/B_CLK 0.5 u_clock_reset/divider_q*/CLK follow:axi_clk
BACKEND_VARS_achernar_pfe = ROOT_INSERTION="core_clk 5.1 sg13g2_buf_8"
FLOW_EXTRA_SDC_achernar_pfe = $(CURDIR)/flow/achernar_pfe/flow_hold.sdc
BACKEND_VARS_achernar_pfe += FLOW_EXTRA_SDC=$(FLOW_EXTRA_SDC_achernar_pfe)
