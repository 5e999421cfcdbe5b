==========================================
r09: top, tree-step fixes, stopped at route
==========================================

Date 2026-12-25. The r08 layout's placement, with the tree step changed in three ways: each arrival
taken at the slow corner alone (its late arrival scaled by the derates' ratio, 0.95 / 1.05, since the
early one with both corners loaded is the fast corner's), a strong buffer as the root stage's first
cell, and a repeater every 700 um on scan_mode before global routing. The run started at the clock
tree on 8 threads and was stopped at global route.

::

   ROOT-STAGE: core_clk 8 delay cells, mean flop arrival 5.188 ns, target 5.100 ns
   CLOCK-FEED: u_channel0/core_clk 2 repeaters 24 delay cells target 3.407 arrival 3.354
   CLOCK-FEED: u_clock_reset/divider_q$_SDFF_PP0_/CLK 3 repeaters 22 delay cells target 3.245 arrival 3.192
   SCAN-MODE: 6 repeaters on scan_mode
   Total  1226965  186635  15.21%  0 / 0 / 0       (first global route)
   repair_timing: WNS -3.226 ns at u_axi_regs/s_axi_arready, 59 endpoints
   [ERROR GRT-0232] Routing congestion too high.      (incremental route after repair)

The first global route had no overflow. Repair then found 59 setup misses, the worst 3.2 ns on the
AXI outputs, which r08 met with 0.2 ns to spare at the same stage, and the incremental route after
it stopped on congestion. The AXI outputs are timed from ``axi_clk_out``'s mean; with the divider
fed earlier than in r08, the AXI flops and the forwarded clock moved apart, and that was not
diagnosed in the time left. The three changes were taken back out of the flow, which is the flow of
r08 again; they stand as the next pass's starting point in ``signoff/pending``.
