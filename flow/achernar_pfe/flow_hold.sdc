# With the slow and fast corners in one session, the axi_clk divider gets the slow
# corner's latency at the fast corner too, so the flow sees hold misses of up to
# 3.5 ns between core_clk and axi_clk that one corner at a time does not show. Hold
# repair leaves those paths to a single-corner session after routing.
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set axi_clocks [get_clocks {axi_clk axi_clk_out}]
  set_false_path -hold -from $axi_clocks
  set_false_path -hold -to $axi_clocks
}
