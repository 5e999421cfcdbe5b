=====================================================
r12: both levels with the reworked tree step, signed
=====================================================

Date 2026-12-25. RTL of commit 6be8b02, 8 routing threads.

Partition (flow of commit 6ea3112)
----------------------------------

The r07 placement, from the tree to GDS with a 35% load margin (``CAP_MARGIN=35``), then ``signoff
run signoff/pfe_channel.toml`` in full, once to see the pending row go, and once with ``--record``.

::

   [INFO RSZ-0036] Found 12 capacitance violations.     (global route's load repair)
   [INFO RSZ-0038] Inserted 11 buffers in 12 nets.
   Number of violations = 6, then 0                      (detailed route, last passes)

   SIGNOFF PASS pfe_channel: 30 passed; not applicable: frozen, levels, faults, record

The snapshot memory's ``A_DOUT[38]`` is buffered at the pin and no capacitance item fails. Worst
slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - +0.046 / +0.305
     - +1.921 / +0.170
     - +1.856 / +0.074
   * - shift
     - +23.00 / +0.060
     - +25.75 / +0.044
     - +27.33 / +0.033

Worst setup path: ``u_template/rho_bank1[26]`` to ``u_pileup/term[0][44]`` (the resolver's
correction term), as in r07. Static IR drop 0.068% (0.815 mV) at 38.97 mW, DRC 0, LVS clean,
utilization 51.8%, coverage 100% of lines and branches, mutants 93% and 85% (control).

The tree step's code that this pass added for the top (``CLOCK_MEASURE``, ``CLOCK_LEAD_SEARCH_UM``,
``CLOCK_LEAF_MAX_UM``, ``CTS_SOURCE_DRIVER``, the root stage's driver, the one-corner sessions) is
switched on only by the top's settings; the partition runs the r07 tree step.

Picture: ``runs/pfe_channel_final.png`` (cell density; memories green and tan).

Top (flow of commit 6ea3112)
----------------------------

From the floorplan, against the r12 partition's views, to GDS (about 55 minutes), then the
project's views (``make views-achernar_pfe``, whose read-back check now passes), then ``signoff run
signoff/achernar_pfe.toml --record`` in full (about 23 minutes of DRC, 20 of LVS, 16 of IR).
Changes against r08 are those of run r11 (``runs/r11_tree_step_rework.rst``) with the three fixes
that its routed trial called for: far sinks of a clock leaf buffered (``CLOCK_LEAF_MAX_UM=400``),
a buffer at each memory input that a delay cell drives and a second load repair after global
route (``flow/achernar_pfe/grt_post.tcl``), hold aimed at 0.15 ns.

::

   SCAN-MODE: port net scan_mode drives 2 pins            (repeaters at placement)
   ROOT-STAGE: core_clk driver sg13g2_buf_16 with 3 trunk repeaters
   ROOT-STAGE: core_clk 9 delay cells, mean flop arrival 4.948 ns, target 5.000 ns
   CLOCK-FEED: u_clock_reset/divider_q$_SDFF_PP0_/CLK tree depth behind it 1.639 ns
   CLOCK-FEED: u_channel0/core_clk 2 repeaters 23 delay cells target 3.174 arrival 3.233
   CLOCK-FEED: u_channel3/core_clk 13 repeaters 7 delay cells target 3.174 arrival 3.222
   CLOCK-FAR: 9 leaves with sinks beyond 400 um buffered
   [INFO RSZ-0032] Inserted 867, 232, 2, 120 hold buffers   (func, shift, slow, fast after the tree)
   Total  1226965  181293  14.78%  0 / 0 / 0                  (global route)
   GRT-POST: 98 memory inputs driven by delay cells buffered
   Number of violations = 8147, 1153, 1093, 30, 1, 0; antenna rounds 221, 6, 4, 0; 21, 3, 2, 0

   SIGNOFF PASS achernar_pfe: 31 passed; not applicable: frozen, faults, record

Worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - +1.073 / +0.229
     - +1.893 / +0.183
     - +1.830 / +0.071
   * - shift
     - +15.43 / +0.229
     - +20.68 / +0.183
     - +23.69 / +0.071

Worst setup at slow: a delay line memory's read data (``g_band[1]`` ``B_DOUT[11]`` to
``read_data[11]``); worst hold at fast: ``u_channel3/evt_lost`` into ``g_band[3].event_stage[2]``.
Clocks: port skew at slow 0.121 ns on core_clk (mean 5.162 ns) and 0.360 ns on axi_clk (mean
5.191 ns), 0.485 ns in shift (the divider listed as an offset); worst clock slew 107.9 ps at
typical. Electrical: no pin over; the worst slew is a delay line memory's data input at 0.522 ns
against 0.595 ns, scan_mode no longer among them. Static IR drop 0.098% (1.18 mV) at 192.7 mW,
DRC 0 over the deck's rules, LVS clean (87,450 instances), levels pass on the partition's r12 run.

Own checks (``make checks`` on these layouts and on sign-off's netlists and parasitics; the top's
from a ``--only slack,clocks,electrical,parasitics,levels`` run on the same layout)::

   core_clk mean insertion 4.913 ns (flat), 5.162 ns over the top's own registers   PASS
   core_clk skew 0.934 ns, target at most 0.600 ns                                  FAIL
   lclk0..3 insertion 1.372 ns, skew 0.389 ns                                       PASS
   divider clock early 1.439 ns; memory clock pins early 0.520 ns on average (-0.206 to 0.935)
   lane capture slack against the bare window: every lane, slow and fast            PASS
   flat setup func +0.046 (slow) +1.784 (fast); shift +18.44 / +25.29               PASS
   flat hold func +0.229 (slow) -0.022 (fast)                                       FAIL
   flat hold shift -0.276 (slow) -0.111 (fast), lane pins into lane capture flops   FAIL
   layout figures, TopMetal2 spacing, scan shift (13,561 flops), four-state         PASS

What is left and why:

- Flat core_clk skew, 0.934 ns (flops from 4.538 to 5.472 ns at slow, ``make
  check-integration-figures``): the partitions' flops span 0.550 ns in place and their mean,
  4.854 ns, lies 0.31 ns before the top's 5.162 ns; the top's own flops span 0.693 ns. The top's own
  flops came out of extraction 0.21 ns later than the tree step's estimate (4.948 ns), while the
  partitions' pins landed near their targets (3.06 to 3.39 ns against 3.17 ns), and the partitions'
  insertion reads about 1.65 ns flat against the 1.78 ns of their slow view.
  A later feed of the partitions' pins and tighter leaves at the top are the next step; neither
  was run.
- Flat hold -0.022 ns at fast, a partition output into the band: the partition's fast Liberty view
  reads this path 0.093 ns better than the flat netlist with both parasitics does.
- Flat shift hold on the lane pins: in shift the lane capture flops take core_clk through the
  partition's lane clock mux, and at the top they sit 0.28 ns behind the core_clk mean that the
  shift budget counts from. The partition's own shift run reads +0.060 ns with its own budget.
  Hold buffers on the lane pins are kept out by design; the lane mux's lead in the partition is
  where the fix belongs.

The partition's stamps of its tree stage were renewed after this run without rebuilding: the
tree step gained code that only the top's settings switch on (see the partition section).

Picture: ``runs/achernar_pfe_final.png`` (cell density; partitions blue, delay line memories
green).

``make pin-order`` on the r12 top placement wrote the same south and north pin orders as
``doc/pin_order.rst`` ("No pin moved" against it); the committed file, which lists the moves since
the order issued at freeze, was kept.

Release runs
------------

``signoff run signoff/pfe_channel.toml --release --out build/signoff/release_pfe_channel`` on the
r12 partition::

   SIGNOFF PASS pfe_channel: 31 passed; not applicable: frozen, levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked

``signoff run signoff/achernar_pfe.toml --release --out build/signoff/release_achernar_pfe`` on the
r12 top::

   SIGNOFF PASS achernar_pfe: 32 passed; not applicable: frozen, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked

The kit's extra DRC rules were therefore not run at either release; the notes of the first pass,
which said a release runs them, were wrong on that point.

Strict antenna deck
-------------------

``make check-antenna-strict`` on the r12 top GDS (about 30 minutes)::

   FIGURE antenna_strict_Ant.b_Metal3_markers 8, worst cumulative ratio 254.6
   ANTENNA-STRICT FAIL: 40 markers over 31 rules

Four gates, each counted on every metal from Metal3 up: three in the band, at (120.6, 1017.6) um
with a cumulative ratio of 203.2, at (4685.3, 1075.3) um with 205.9 and at (1625.5, 1075.3) um with
218.7, and one inside partition 0 at (1161.6, 78.5) um, near its south lane pins, with 254.6 (the
same figure as in r08). The kit's own deck passes all four (sign-off's antenna check).
