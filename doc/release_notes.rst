===========================
Achernar-PFE release notes
===========================

Release 1.0 is the hard block ``achernar_pfe`` with its channel partition ``pfe_channel`` placed four
times, from the RTL frozen at commit 6be8b02, on the outline fixed at RTL freeze (die 6,008.92 x
1,201.68 um, partition 1,483.20 x 942.68 um). It is not released: ``signoff run --release`` has
not passed at either level. These notes say what the candidate is, which runs its figures come
from, and what keeps it open.

Runs and verdicts
=================

.. list-table::
   :header-rows: 1

   * - level
     - run
     - flow
     - verdict
   * - pfe_channel
     - r07, full sign-off
     - commits 485aacc (to placement) and 2392fc7 (tree to GDS)
     - SIGNOFF OPEN: 29 checks pass, electrical open on one memory output's load
   * - pfe_channel
     - r07, ``signoff run --release``
     - the same layout
     - SIGNOFF FAIL: 30 checks pass, the kit's extra DRC rules among them; electrical fails on the
       same memory output, since a release takes no pending row
   * - achernar_pfe
     - r08, full sign-off
     - commit 66a28b3
     - SIGNOFF OPEN: 27 checks pass; open on slack, clocks, electrical (scan_mode's slew) and
       levels
   * - achernar_pfe
     - ``signoff run --release``
     - not run
     - a release takes no open item, and the top has open items in slack, clocks, electrical and
       levels; its extra DRC rules were not run

Figures
=======

Every figure of the README's targets table, with its run:

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - run
   * - clock, 140 MHz
     - setup +0.027 ns partition, +0.209 ns top, +0.027 ns flat (slow)
     - r07, r08
   * - hold
     - partition met in both modes (worst +0.038 ns); top -0.130 ns func, -0.965 ns shift
     - r07, r08
   * - throughput, latency
     - 8.0 samples per cycle, 32 cycles on every channel
     - r07, r08 (bench)
   * - outline
     - die 6,008.92 x 1,201.68 um (5.000:1), channels 20.16 um, partition utilization 51.8%
     - r07, r08 (``make check-layout``)
   * - lclk insertion / skew
     - 1.37 to 1.38 ns / 0.392 ns on every lane
     - r08 (``make check-clock-tree``)
   * - core_clk insertion / skew
     - 6.446 ns flat mean, 1.427 ns skew, 7.138 ns over the top's own registers (open)
     - r08 (``make check-clock-tree``)
   * - lane capture slack against the window
     - setup at least 2.18 ns, hold at least 1.65 ns on every lane at slow and fast
     - r08 (``make check-lane-slack``, integration notes)
   * - static IR drop
     - partition 0.059% / 0.068%, top 0.087% / 0.089%
     - r07, r08
   * - power
     - partition 38.97 mW, top 193.8 mW at the workload
     - r07, r08
   * - DRC, LVS
     - no marker, clean at both levels
     - r07, r08
   * - TopMetal2 spacing, scan, four-state
     - no line over 5 um; 20 chains, 13,561 flops shifted; no unknown output after reset
     - r08 (``make checks``)

Views
=====

The layouts of runs r07 and r08. The GDS, netlists and SPEF are built, not committed; the LEF and
Liberty are in ``views/``. The block's Liberty fails its own read-back check: ``axi_clk_out``'s
latency comes back 7.5 ps over the layout's at slow, against 5 ps allowed. That a rebuild repeats
these sums at the pinned thread count was not tried.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``achernar_pfe/results/ihp-sg13g2/achernar_pfe/base/6_final.gds``
     - 73076908
     - ``b924e39ac42cbc391583c8b4796679a562d42b7c93c896c7713c90262d118e43``
   * - ``achernar_pfe/results/ihp-sg13g2/achernar_pfe/base/6_final.v``
     - 2660719
     - ``099fff63696a876c046cb506e3ae32394e2fc8e9f7f9992ec0d3c9f988059462``
   * - ``achernar_pfe/results/ihp-sg13g2/achernar_pfe/base/6_final.spef``
     - 15640839
     - ``f1efa328759977086642709862c32b28dba84a6a6741318a191dbbaa3589dc7f``
   * - ``pfe_channel/results/ihp-sg13g2/pfe_channel/base/6_final.gds``
     - 47803412
     - ``06803fea8c2962f8c642d257eebc955ec8812a83665c53390249f499bca9cd51``
   * - ``pfe_channel/results/ihp-sg13g2/pfe_channel/base/6_final.v``
     - 6848124
     - ``f93e441969761e01c898dfddaae7767540798162092ba91f0cdda3d6d22fee31``
   * - ``pfe_channel/results/ihp-sg13g2/pfe_channel/base/6_final.spef``
     - 36858654
     - ``612a06bce479144cd958d94d9d42feb307e6b596f92521ebbea209aac861f39d``
   * - ``views/achernar_pfe.lef``
     - 52114
     - ``28fc458b3a11bc70fce6de9e60ac86891e9bd5f15e31db2bae8522e8c607782e``
   * - ``views/achernar_pfe_slow.lib``
     - 233575
     - ``ae24ddcb937498d375bdf1bf6e1cad36dff5d022720817b7a032dde94bfc54c8``
   * - ``views/achernar_pfe_fast.lib``
     - 233580
     - ``8a1559dea003365822701b8e36c60afd1eaa790e9d30ba0a88bcb465115dcb4e``
   * - ``views/pfe_channel.lef``
     - 25529
     - ``b1eccda6f1bc8ed7970fe82ce53256bbd73a93f4bb34e101141de1ae6561ae2c``
   * - ``views/pfe_channel_slow.lib``
     - 108368
     - ``5bd768618ace6c68c690762f842de09aaa80e636de78a511cdc434c4d4e1e329``
   * - ``views/pfe_channel_fast.lib``
     - 108367
     - ``60f0f6c9ee24e652c03164e10bdda6a0dc7a59f2f9735009a87bf04c7fb5cbdc``

Open items
==========

Every row left in ``signoff/pending``, with its reason as the row gives it:

- ``pfe_channel:electrical:capacitance``: the snapshot memory's output ``A_DOUT[38]`` drives
  72.1 fF against the macro pin's 64 fF; the partition repairs load with no margin.
- ``achernar_pfe:slack:hold/func`` and ``output_hold``: AXI registers into the rate counters and one
  AXI response bit at its port; the flow cuts hold on the axi clocks and the one-corner repair
  session is not built.
- ``achernar_pfe:slack:hold/shift``: AXI inputs into the AXI request registers, -0.965 ns at slow.
- ``achernar_pfe:clocks``: axi_clk port skew 0.580 ns, clock slew 301.5 ps on 8 AXI register clock
  pins at typical, and in shift the divider's clock pin 1.82 ns ahead of the mean.
- ``achernar_pfe:electrical:slew``: scan_mode, 6.30 ns at slow.
- ``achernar_pfe:levels``: the partition's runs are open.
- ``flat_timing`` (own check): setup met in both modes; hold func -0.130 ns slow and -0.137 ns fast,
  shift -1.626 ns slow and -0.592 ns fast.
- ``core_clk_insertion`` (own check): mean insertion and skew as above. Run r10 set the root stage
  on the slow corner alone and reached 5.311 ns over the top's own registers, but broke the memory
  leads' hold, so that change is not in the flow.
- ``antenna_strict`` (own check): under the strict antenna deck two gates exceed 200, at 200.9 in
  the band and 254.6 inside partition 0.
- ``partition_cells``: 37,613 synthesized cells against the planned 18,000.

The testbench keeps no pending row.

Not run
=======

- ``signoff run --release`` on the top, for the reason above.
- A clean ``make signoff`` from an empty checkout, end to end.
- An ECO on the routed databases: a scripted attempt on the r06 top restarted detailed routing
  over the whole block and was stopped; no ECO stage is in the flow.
