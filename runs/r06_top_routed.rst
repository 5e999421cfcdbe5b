==================================================
r06: top routed and signed off, and the own checks
==================================================

Date 2026-12-25, RTL of commit 6be8b02, the flow of commit 18ad563, against the routed partition of
r04 and its views (one corner per session, parasitics from its final extraction). ``make
final-achernar_pfe`` from synthesis took 45 minutes on 8 threads, then ``signoff run
signoff/achernar_pfe.toml --record`` and ``make checks``.

Flow
----

::

   Scan chains (port:clock:flops): 0:core_clk:761 1:core_clk:761 2:core_clk:759 3:axi_clk:156
   CTS-SOURCE: u_clock_reset/u_axi_clock_mux/u_mux/X drives 2 pins through 2 levels
   ROOT-STAGE: core_clk 7 delay cells, mean flop arrival 5.123 ns, target 5.100 ns
   CLOCK-LEAD: g_band[1].u_delay_line/u_memory/u_macro/A_CLK clock core_clk target 4.623 before 5.555 after 4.649
   CLOCK-LEAD: u_clock_reset/divider_q$_SDFF_PP0_/CLK clock core_clk target 3.037 before 4.931 after 3.503
   [INFO RSZ-0032] Inserted 535 hold buffers.
   wns max 0.00   worst slack min 0.05

Global route had no overflow at 15.6% use. Detailed routing reached 0 violations (6,017, 788, 560,
2, 0), and two rounds of antenna repair with 30 diodes routed clean again. The views of the routed
partition cut the hold buffers of the tree step from 1,201 (r05) to 535.

Sign-off
--------

::

   OPEN  slack        hold/func/slow_1p08V_125C: -0.23344 ns, g_band[1].u_delay_line/read_addr[0]$_DFF_PN0_/Q
                      to g_band[1].u_delay_line/u_memory/u_macro/B_ADDR[0]; 37 of 5304 endpoints miss
   OPEN  slack        hold/func/fast_1p32V_m40C: -0.1063 ns, s_axi_wdata[2] to u_axi_regs/request_wdata[2]$_DFF_P_/D
   OPEN  slack        hold/shift/slow_1p08V_125C: -5.1377 ns, scan_in[3] to u_axi_regs/request_addr[7]$_DFF_P_/SCD
   OPEN  clocks       port_skew/func/slow_1p08V_125C/axi_clk: 0.68284 ns (at most 0.5)
   OPEN  clocks       slew/func/typ_1p20V_25C: 444.8 ps (at most 150), u_clock_reset/divider_q$_SDFF_PP0_/CLK
   OPEN  electrical   capacitance/func/slow_1p08V_125C: worst g_bus[3].u_reg_pipe/down_wdata[16]$_DFF_P_/Q 451.2 fF
   OPEN  routing      shorts: 4 shorts: VDD to the obstruction of u_channel0 on Metal1 at 742.560 22.790 um ...
   OPEN  ir           drop/VDD: 23.115 % (at most 1), 277 mV at hold5198 (78.436, 945.315)

::

   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   OPEN  levels       pfe_channel: build/signoff/pfe_channel/report.json says OPEN
   SIGNOFF OPEN achernar_pfe (not signed off): 24 passed; open: routing, ir, slack, clocks, electrical, levels

Worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +1.183
     - -0.233
   * - func
     - typical
     - +1.834
     - -0.140
   * - func
     - fast
     - +1.796
     - -0.106
   * - shift
     - slow
     - +23.61
     - -5.138
   * - shift
     - typical
     - +25.71
     - -3.249
   * - shift
     - fast
     - +26.79
     - -2.236

Other figures: 13,015 placed cells, 271,053 um2 of cells, 0 DRC markers, 193.9 mW (an estimate, the
partitions counted by their Liberty), lines 99.8% and branches 99.5% covered, mutants 93% and 95%
(control).

Own checks on the final layouts
-------------------------------

::

   FIGURE flat_setup_func_slow_ns -0.466      worst: u_channel1/u_lane_rx/u_write_reset/stage2 -> scan_out[11]
   FIGURE flat_hold_func_slow_ns -1.870       worst: u_channel0/u_lane_rx/g_entry[7].stored[8] -> word_data[8]
   FIGURE flat_hold_func_fast_ns -1.013
   FIGURE flat_setup_func_fast_ns 1.757
   FIGURE flat_hold_shift_slow_ns -5.446
   FIGURE core_clk_mean_insertion_ns 4.116    (target 5.1 +/- 0.25)
   FIGURE core_clk_skew_ns 0.918              (target at most 0.6)
   FIGURE lclk0_insertion_ns 1.363            FIGURE lclk0_skew_ns 0.550
   FIGURE memory_clock_early_mean_ns 0.361
   PASS: lane0 setup at slow: slack 1.806 ns in the constraints, 2.206 ns against the window (at least 0.400)
   PASS: lane0 hold at slow: slack 1.408 ns in the constraints, 1.808 ns against the window (at least 0.400)
   LAYOUT-FIGURES PASS   (utilization 53.7%, channels 20.12 um, aspect 5.035, strip 18.90 um, band 232.90 um)
   TM2-SPACING PASS      (no TopMetal2 line over 5.0 um)
   SCAN-SHIFT PASS achernar_pfe: 20 chains, 13561 flops, every chain shifted
   FOUR-STATE PASS: 2842 samples of 9 outputs, none unknown

Diagnosis and the fixes that follow
-----------------------------------

- core_clk insertion: the root stage was set on the mean of the top's own flops (5.12 ns). Most
  flops are in the partitions, about 1 ns earlier, so the flat mean is 4.12 ns and the skew 0.92 ns.
  The root stage must count the partitions' flops through their views' insertion, and the tree
  builder must feed the partition pins later by the difference.
- Flat hold between lclk and core_clk: the partition's constraints cut hold only from the Gray
  pointer. With the top's 5 ns root stage on core_clk and none on lclk, the FIFO words read -1.9 ns
  flat. The clocks have no known phase, so the hold check on every lclk to core_clk path goes, as for
  the pointer. The lane chain's end into scan_out is a shift-only path and needs the same bound as
  the scan inputs.
- Shift mode: the AXI chain and the lane chains shift through their clock muxes, 1.4 to 4.6 ns after
  the core_clk mean, and the flow repairs hold in the func mode only. The flow must repair the shift
  mode too, and the bypass inputs of both muxes should take core_clk from the root of the tree.
- The divider, moved onto a long trunk net, has a 445 ps clock slew: it needs a buffer of its own at
  that tap. The axi_clk flops still land 0.7 ns after their mean, since the divider could not climb
  past a net with eight loads.
- Register bus stages and the scan_mode net are over their slew and capacitance limits after
  extraction, though global-route repair saw them clean: repair after detailed routing is needed.
- The strip's top rail lies inside the partitions' abstract, whose obstruction starts at the
  partition edge. The strip needs one row less, or the partitions one row more of margin.
- The top's IR drop of 23% is at the west end of the band, just above the partitions: those rows are
  not reached by a TopMetal2 strap. The band's grid needs a review.
- Holds at the memories and AXI ports, and the partition's resolver setup, are ECO work.

.. image:: achernar_pfe_final.png

Not run: the kit's extra DRC rules (only at a release over 10,000 cells), the strict antenna deck.
