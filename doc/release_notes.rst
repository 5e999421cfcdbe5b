===========================
Achernar-PFE release notes
===========================

Release 1.0 is the hard block ``achernar_pfe`` with its channel partition ``pfe_channel`` placed four
times, from the RTL frozen at commit 6be8b02, on the outline fixed at RTL freeze (die 6,008.92 x
1,201.68 um, partition 1,483.20 x 942.68 um), built in run r13: the partition by the flow of commit
166580d, the top by the flow of commit 37a2759, each then mended by its scripted ECO on the routed
database (``flow/scripts/eco.tcl`` as of commit 1265a1b and its two follow-ups). Both levels print
SIGNOFF PASS in a full ``signoff run`` on the ECO's layout. These notes say what the release is,
which runs its figures come from, and what the project's own checks leave open.

Runs and verdicts
=================

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
   * - pfe_channel
     - r13, full sign-off with ``--record``
     - SIGNOFF PASS: 31 checks pass, frozen among them
   * - pfe_channel
     - r13, ``signoff run --release``
     - SIGNOFF PASS: 32 checks pass. Its notes say that the kit's extra DRC rules were not run
       (a release of over 10,000 cells) and that density was not checked
   * - achernar_pfe
     - r13, full sign-off with ``--record``
     - SIGNOFF PASS: 32 checks pass, levels and frozen among them
   * - achernar_pfe
     - r13, ``signoff run --release``
     - SIGNOFF PASS: 33 checks pass, record among them. Its notes say that the kit's extra DRC rules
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
     - setup +0.026 ns partition, +1.305 ns top, +0.026 ns flat (slow)
     - r13
   * - hold
     - partition met in both modes at every corner (worst +0.036 ns); top met in both modes at
       every corner (worst +0.079 ns); flat met in both modes (worst +0.070 ns, shift fast)
     - r13
   * - throughput, latency
     - 8.0 samples per cycle, 32 cycles on every channel
     - r13 (bench)
   * - outline
     - die 6,008.92 x 1,201.68 um (5.000:1), channels 20.16 um, partition utilization 51.9%
     - r13 (``make check-layout``)
   * - lclk insertion / skew
     - 1.373 ns / 0.389 ns on every lane
     - r13 (``make check-clock-tree``)
   * - core_clk insertion / skew
     - 5.167 ns flat mean and 5.103 ns over the top's own registers; 0.414 ns flat skew
     - r13 (``make check-clock-tree``)
   * - lane capture slack against the window
     - setup at least 2.184 ns, hold at least 1.661 ns on every lane at slow and fast
     - r13 (``make check-lane-slack``)
   * - static IR drop
     - partition 0.064%, top 0.098% (VDD) and 0.086% (VSS)
     - r13
   * - power
     - partition 38.97 mW, top 192.5 mW at the workload
     - r13
   * - DRC, LVS
     - no marker, clean at both levels
     - r13
   * - TopMetal2 spacing, scan, four-state
     - no line over 5 um; 20 chains, 13,561 flops shifted; no unknown output after reset
     - r13 (``make checks``)

Views
=====

The layouts of run r13 after their ECOs. The GDS, netlists and SPEF are built, not committed; the
LEF and Liberty are in ``views/``. The block's fast Liberty view passed its own read-back check; the
slow view failed it on one figure of 433 (``axi_clk_out``'s latency from core_clk, 7.6 ps over the
layout's, against 5 ps), so ``make views-achernar_pfe`` wrote no manifest and the sums below were
taken by hand with ``sha256sum``. That a rebuild repeats these sums at the pinned thread count was
not tried.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.gds``
     - 73146050
     - ``d38b87c882df59f808848ab7d6a5e69c9936804935dc8b021b83fae5bed1c151``
   * - ``achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.v``
     - 2716583
     - ``059ce65d7c034e37ab940bf1793df3252f1bfae402202799c8ad861bd89cc215``
   * - ``achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.spef``
     - 15774730
     - ``9d6d2a57cb2c71ea70b69eb01beb1f7de07e6e1c1f9102d8a052f67760432f89``
   * - ``pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.gds``
     - 47831516
     - ``829f99a4b9438d98a184c39a211a4406afa72154369ca5aac2418593d52ea5e9``
   * - ``pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.v``
     - 6853730
     - ``aa6c0a4a57a985e1cdf9bc98288a154ade996a883dd02a2c1a7b4f3a45312bed``
   * - ``pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.spef``
     - 36841865
     - ``bf92168adb39dd48e9b97e0118192ff804ce5549697ebd56e508a128ab5f59ce``
   * - ``views/achernar_pfe.lef``
     - 52113
     - ``dd75b1189bbeaf89fc7415a4538ca51476d2b7f53e86a8509f749d5cd72c6051``
   * - ``views/achernar_pfe_slow.lib``
     - 233527
     - ``534eb898e822362640fe8322ab02728e0eab281e2647c26e8d17d9d50ba7ea2e``
   * - ``views/achernar_pfe_fast.lib``
     - 233526
     - ``b442517f9b2b51a1114cda4d1b6f5d9ba674a143f4530432c75fe1651b56726a``
   * - ``views/pfe_channel.lef``
     - 25526
     - ``cb5b371335c7b300b6d5f6eeaaf2af6bc33ea6847dd32c0c1e6a504fd9af0583``
   * - ``views/pfe_channel_slow.lib``
     - 108365
     - ``1c75c5ee422bf50d7f2b357ce588e456f910cbf456c035c7bb0ba7e26bdebe44``
   * - ``views/pfe_channel_fast.lib``
     - 108364
     - ``4e2362fe9353b8f2f95622d0d42b01d1da3b3631ae8dd4debc4d8b10194894a8``

Open items
==========

Neither level's sign-off has a pending row. These rows stay in ``signoff/pending`` for the project's
own checks and the plan, with the reasons the rows give:

- ``antenna_strict``: under the strict antenna deck one gate in the band exceeds 200, at 210.5 (203.9 up to Metal3); the kit's deck passes it.
- ``views_check``: the slow block view's read-back check, above.
- ``partition_cells``: 37,613 synthesized cells against the planned 18,000.

The testbench keeps no pending row.

Not run
=======

- A clean ``make signoff`` from an empty checkout, end to end. It would stop at the block views'
  read-back check.
- The top was placed and routed against the partition's views from before the partition's ECO;
  sign-off timed it with the views after it (0.23 ns apart on ``scan_out[3]``'s arcs, at most 8 ps
  elsewhere). A top built against the later views was not run.
