================================================
r08: top on the frozen outline, first full pass
================================================

Date 2026-12-25, RTL of commit 6be8b02, the flow of commit 66a28b3 on 8 threads, against the routed
partition of r07 (its views in ``build/flow/pfe_channel/views_final``). Die 6,008.92 x 1,201.68 um.
``make final-achernar_pfe`` took about 40 minutes from synthesis to GDS, then ``signoff run
signoff/achernar_pfe.toml`` in full (70 minutes, most of it DRC and the IR analysis).

What changed since r06
----------------------

- Floorplan: the partitions stand 2.52 um above the south strip, and the band's rows start 3.58 um
  above them, so that no strip or band rail, and no via that feeds it from TopMetal1, lies within
  TopMetal1 spacing of a partition's obstruction. In r06 the strip's top rail ran inside the
  abstracts (four shorts), and the band's first VDD rail had lost its vias, which left it fed only
  from its east end (23% drop).
- The first global route on this outline overflowed by 210 and then 36 tracks where the west AXI
  pins face the first delay line. The delay lines now stand 100.32 um in from their partition's
  west edge, so that the west pins (now at two Metal3 tracks, 976 to 1,110 um) fan out beside the
  first one, whose bottom edge is at 1,061 um; global route then had no overflow.
- Clock tree: each partition's core_clk pin and the axi_clk divider are fed from the port by a
  repeater chain of their own (a buffer every 400 um) with delay cells at the pin; the axi_clk
  mux's core_clk input leads by the depth of the axi_clk tree; the root stage is a chain of delay
  cells.
- Scan ports are buffered, long wires get a repeater every 700 um after placement, diodes stand
  beside every partition input and every gate a partition drives (617), and hold is repaired in
  shift mode after the tree.

Tool lines
----------

::

   ROOT-STAGE: core_clk 11 delay cells, mean flop arrival 5.058 ns, target 5.100 ns
   CLOCK-FEED: u_channel0/core_clk 2 repeaters 34 delay cells target 3.277 arrival 3.317
   CLOCK-FEED: u_channel3/core_clk 13 repeaters 17 delay cells target 3.277 arrival 3.236
   CLOCK-FEED: u_clock_reset/divider_q$_SDFF_PP0_/CLK 3 repeaters 37 delay cells target 3.650 arrival 3.642
   [INFO RSZ-0032] Inserted 893 hold buffers.   (func, after the tree)
   [INFO RSZ-0032] Inserted 250 hold buffers.   (shift)
   Total  1226965  187760  15.30%  0 / 0 / 0      (global route)
   Number of violations = 8888, 1158, 1039, 14, 0 (detailed route), antenna rounds 174, 16, 7, 0

   SIGNOFF FAIL achernar_pfe (not signed off): 24 passed; failed: crossings, routing, ir, electrical;
   open: slack, clocks, levels

A second full run on the same layout, with the lane pins listed as a shift-only crossing and the
pending rows brought up to date, recorded its figures (``--record``, 63 minutes):

::

   SIGNOFF OPEN achernar_pfe (not signed off): 27 passed; open: slack, clocks, electrical, levels

In the first run, the failures of routing and ir were rows in ``signoff/pending`` that no longer fail: the shorts are
gone and the worst static drop is 0.087% on VDD (1.04 mV) and 0.089% on VSS, against 23.1% in r06.
DRC ran its 590 rules with no marker, LVS compared 87,797 instances clean. Power 193.8 mW at the
workload.

Worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.209
     - -0.130
   * - func
     - typical
     - +1.888
     - -0.135
   * - func
     - fast
     - +1.826
     - -0.116
   * - shift
     - slow
     - +12.97
     - -0.965
   * - shift
     - typical
     - +19.30
     - -0.596
   * - shift
     - fast
     - +22.93
     - -0.389

Diagnosis
---------

- core_clk insertion: the own clock-tree check reads a flat mean of 6.446 ns and 1.427 ns of skew,
  and 7.138 ns over the top's own registers, where the flow's tree step had read 5.06 ns. The tree
  step took each flop's arrival as the middle of its early and late arrival, and with both corners
  loaded the early arrival is the fast corner's, so every figure of that step read about 2 ns early.
  The last root cell, a delay cell, also drove the tree's 197 fF trunk (0.95 ns). Run r09 tried
  both fixes (the slow arrival taken from the late one by the derates' ratio, a strong first root
  cell) and stopped at global route.
- Hold in func: 13 to 34 endpoints from the AXI registers into the rate counters (axi_clk into
  core_clk), and one AXI response bit at its port by 0.1 to 43 ps. The flow leaves hold on the axi
  clocks to a one-corner session that does not exist yet.
- Hold in shift: the AXI inputs into the AXI request registers, -0.97 ns at slow. The AXI flops shift
  on core_clk through the mux, whose core_clk input leads by the axi_clk tree's depth; with the
  whole tree about 2 ns later than the tree step read, that lead no longer matched.
- Electrical: scan_mode, a 6 mm net held constant in both modes, so repair never sees it, reaches
  the far partitions with 6.3 ns of slew. Run r09 tried a repeater every 700 um on it.
- Clocks: axi_clk port skew 0.58 ns at slow, clock slew 301 ps at typical on 8 AXI register clock
  pins, and in shift the divider's clock pin 1.8 ns ahead of the mean.
- Crossings: in shift mode the lane pins enter the partitions' lclk pins, which the shift mode
  clocks as stand-ins; the configuration now lists them as a shift-only crossing.

.. image:: achernar_pfe_final.png

Strict antenna deck
-------------------

``make check-antenna-strict`` read this GDS with a copy of the kit's antenna deck that gives no
credit to a diode joined only through a higher metal (about 25 minutes):

::

   FIGURE antenna_strict_Ant.b_Metal3_markers 4, worst cumulative ratio 254.6
   ANTENNA-STRICT FAIL: 20 markers over 31 rules

The 20 markers are two gates, each counted on every metal from Metal3 up: one in the band at
(228.2, 1076.6) um with a cumulative ratio of 200.9, and one inside partition 0 at (1161.6, 78.5) um
with 254.6, against 200. The kit's own deck passes both. Not run: the kit's extra DRC rules.
