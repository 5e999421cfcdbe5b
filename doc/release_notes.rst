===========================
Achernar-PFE release notes
===========================

Release 1.0 is the hard block ``achernar_pfe`` with its channel partition ``pfe_channel`` placed four
times, from the RTL frozen at commit 6be8b02, on the outline fixed at RTL freeze (die 6,008.92 x
1,201.68 um, partition 1,483.20 x 942.68 um), built by the flow of commit 6ea3112 in run r12.
Both levels print SIGNOFF PASS in a full ``signoff run`` and in ``signoff run --release``. These
notes say what the release is, which runs its figures come from, and what the project's own checks
leave open.

Runs and verdicts
=================

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
   * - pfe_channel
     - r12, full sign-off with ``--record``
     - SIGNOFF PASS: 30 checks pass
   * - pfe_channel
     - r12, ``signoff run --release``
     - SIGNOFF PASS: 31 checks pass. Its notes say that the kit's extra DRC rules were not run
       (a release of over 10,000 cells) and that density was not checked
   * - achernar_pfe
     - r12, full sign-off with ``--record``
     - SIGNOFF PASS: 31 checks pass, levels among them
   * - achernar_pfe
     - r12, ``signoff run --release``
     - SIGNOFF PASS: 32 checks pass, record among them. Its notes say that the kit's extra DRC rules
       were not run (a release of over 10,000 cells) and that density was not checked

Figures
=======

Every figure of the README's targets table, with its run:

.. list-table::
   :header-rows: 1

   * - target
     - figure
     - run
   * - clock, 140 MHz
     - setup +0.046 ns partition, +1.073 ns top, +0.046 ns flat (slow)
     - r12
   * - hold
     - partition met in both modes at every corner (worst +0.033 ns); top met in both modes at
       every corner (worst +0.071 ns); flat -0.022 ns func fast, -0.276 ns shift slow (open)
     - r12
   * - throughput, latency
     - 8.0 samples per cycle, 32 cycles on every channel
     - r12 (bench)
   * - outline
     - die 6,008.92 x 1,201.68 um (5.000:1), channels 20.16 um, partition utilization 51.8%
     - r12 (``make check-layout``)
   * - lclk insertion / skew
     - 1.372 ns / 0.389 ns on every lane
     - r12 (``make check-clock-tree``)
   * - core_clk insertion / skew
     - 4.913 ns flat mean and 5.162 ns over the top's own registers (met); 0.934 ns flat skew (open)
     - r12 (``make check-clock-tree``)
   * - lane capture slack against the window
     - setup at least 2.184 ns, hold at least 1.663 ns on every lane at slow and fast
     - r12 (``make check-lane-slack``)
   * - static IR drop
     - partition 0.068%, top 0.098% (VDD) and 0.095% (VSS)
     - r12
   * - power
     - partition 38.97 mW, top 192.7 mW at the workload
     - r12
   * - DRC, LVS
     - no marker, clean at both levels
     - r12
   * - TopMetal2 spacing, scan, four-state
     - no line over 5 um; 20 chains, 13,561 flops shifted; no unknown output after reset
     - r12 (``make checks``)

Views
=====

The layouts of run r12. The GDS, netlists and SPEF are built, not committed; the LEF and Liberty
are in ``views/``, and the block's Liberty passed its own read-back check in this run. That a
rebuild repeats these sums at the pinned thread count was not tried.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``achernar_pfe/results/ihp-sg13g2/achernar_pfe/base/6_final.gds``
     - 73095036
     - ``8e86127de6940d7e622192a522614d6913992844b14f1ed652fbfcc5bc287547``
   * - ``achernar_pfe/results/ihp-sg13g2/achernar_pfe/base/6_final.v``
     - 2698741
     - ``a9c314ed1c11c748bc5e0a8ed19397d00ed36c04675c35143b45b8ac84a0e269``
   * - ``achernar_pfe/results/ihp-sg13g2/achernar_pfe/base/6_final.spef``
     - 15776161
     - ``4ea379420e4e030926192c4e6d3bfa7ddf528b579bbff672a98a12cd97e27382``
   * - ``pfe_channel/results/ihp-sg13g2/pfe_channel/base/6_final.gds``
     - 47797254
     - ``c88d7e58a65809b70331245973c80a0f823b36385b424a83c21a4229879a925d``
   * - ``pfe_channel/results/ihp-sg13g2/pfe_channel/base/6_final.v``
     - 6849320
     - ``55ec636689ec0b0b169a56d22602e394e2ddfb593b8b7c9d42bfd508e3ece086``
   * - ``pfe_channel/results/ihp-sg13g2/pfe_channel/base/6_final.spef``
     - 36839650
     - ``015419cabd0211fe4e651169c6c360b573e40f6dcb066126778ceb89142f8ef2``
   * - ``views/achernar_pfe.lef``
     - 52114
     - ``28fc458b3a11bc70fce6de9e60ac86891e9bd5f15e31db2bae8522e8c607782e``
   * - ``views/achernar_pfe_slow.lib``
     - 233527
     - ``e7571ba1ac037898bec8cb3512e6e51c00adb79a888f321afdf382412a1b7a1c``
   * - ``views/achernar_pfe_fast.lib``
     - 233527
     - ``ffa7374def63b747d34307c9e5f88042d26f347ddec143e1a2f636feb2d1033f``
   * - ``views/pfe_channel.lef``
     - 25529
     - ``b1eccda6f1bc8ed7970fe82ce53256bbd73a93f4bb34e101141de1ae6561ae2c``
   * - ``views/pfe_channel_slow.lib``
     - 108368
     - ``ed5303724d44e890b7705974312907c168ddd59cdf9b70bc9c8332d8d7e5cee0``
   * - ``views/pfe_channel_fast.lib``
     - 108367
     - ``4fc18ad768323ca82a3741bbc2a56afb8c88b7fdf2a023e31dcfad3f9dac07e6``

Open items
==========

Neither level's sign-off has a pending row. These rows stay in ``signoff/pending`` for the project's
own checks and the plan, with the reasons the rows give:

- ``flat_timing``: setup met in both modes; hold func +0.229 ns slow and -0.022 ns fast
  (``u_channel3/evt_lost`` into ``g_band[3].event_stage[2]``, which the partition's fast view reads
  0.093 ns better); shift -0.276 ns slow and -0.111 ns fast on the lane pins into the partitions'
  lane capture flops, which shift on core_clk through the lane clock mux.
- ``core_clk_insertion``: the flat mean and the top's own mean are within 5.1 +/- 0.25 ns; the flat
  skew is 0.934 ns against 0.6 ns (partitions' flops 0.31 ns before the top's, the top's own flops
  spanning 0.693 ns).
- ``antenna_strict``: under the strict antenna deck four gates exceed 200: three in the band at
  203.2, 205.9 and 218.7, and one inside partition 0 at 254.6; the kit's deck passes all four.
- ``partition_cells``: 37,613 synthesized cells against the planned 18,000.

The testbench keeps no pending row.

Not run
=======

- A clean ``make signoff`` from an empty checkout, end to end.
- An ECO on the routed databases: a scripted attempt on the r06 top restarted detailed routing
  over the whole block and was stopped; no ECO stage is in the flow.
