# Read only by the flow's sessions with the slow and fast corners both loaded. There
# the axi clocks, generated behind the divider, mix the two corners' latencies: the
# flow read hold misses of up to 3.5 ns and setup misses of 3.2 ns on paths to and
# from the axi clocks that sign-off, one corner at a time, does not show (runs r08 to
# r10), and setup repair at global route stripped the shift hold buffers on the AXI
# inputs to chase them (run r08). These sessions leave the axi clocks' paths alone;
# the tree step's sessions with one corner loaded (flow/scripts/corner_repair.tcl)
# repair their setup and hold.
if {[info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set axi_clocks [get_clocks {axi_clk axi_clk_out}]
  set_false_path -from $axi_clocks
  set_false_path -to $axi_clocks
}
