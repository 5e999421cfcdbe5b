=================================================
r10: top, slow-corner root stage, partial sign-off
=================================================

Date 2026-12-25. The r08 placement, with a narrower change than r09 in the tree step: only the root
stage and the partitions' feeds take each arrival at the slow corner alone (the late arrival scaled
by the derates' ratio), while the relative leads (memories, the axi_clk divider and mux, clock gates)
keep the measure of r08; the root stage's first cell is a ``sg13g2_buf_16``; scan_mode gets a
repeater every 700 um before global routing. Built to GDS on 8 threads, then ``signoff run --only``
on its timing, clock, electrical and structure checks (``build/signoff/achernar_pfe_r10``). The
changes were not kept in the flow.

::

   ROOT-STAGE: core_clk 8 delay cells, mean flop arrival 5.188 ns, target 5.100 ns
   CLOCK-FEED: u_channel0/core_clk 2 repeaters 24 delay cells target 3.407 arrival 3.354
   CLOCK-FEED: u_channel3/core_clk 13 repeaters 9 delay cells target 3.407 arrival 3.464
   port_skew/func/slow_1p08V_125C/core_clk 0.113 ns, mean 5.311
   fail hold/func/slow_1p08V_125C: -1.064 ns, g_band[0].u_delay_line/read_addr[2] to its memory's B_ADDR[2]
   fail slow_1p08V_125C: 6 of 14674 loaded nets have no or partial parasitics: scan_mode_repeater_0 ...
   fail slew/func/typ_1p20V_25C: 1097.3 ps (at most 150), u_axi_regs/s_axi_arready$_DFFE_PN0P_/CLK
   fail fanout/func/slow_1p08V_125C: g_bus[1].u_reg_pipe/hold6397/X 13 (at most 8)

What it showed:

- The mean core_clk arrival over the top's own registers, as sign-off counts it for the port
  budgets, came to 5.311 ns at slow, within 5.1 +/- 0.25 ns, against 7.138 ns in r08. The root
  stage's measure is the cause of r08's miss, and the slow-corner measure fixes it.
- The delay lines' memories, still led by the r08 measure, now sit 1.06 ns too early for their
  address hold; a lead must be set in the same measure as the mean it counts from.
- The scan_mode repeaters, created in the database before global routing, came out unrouted: the
  nets need a routing guide that the script did not give them.
- The axi_clk tree's slew at typical rose to 1.1 ns on 9 pins, and one hold buffer drives 13 loads.

Setup met at every corner in both modes (+0.272 ns func slow). Not run: DRC, LVS, IR, the bench,
the proofs, and the own checks.
