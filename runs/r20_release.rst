===========================================================================
r20: release 1.2, the mended start and COMMIT strobes, both levels rebuilt
===========================================================================

Date 2026-12-27. Release 1.2 mends four faults in how the start strobe and the COMMIT strobe reach
the partitions (commits aab7202 and 937cd7b), so both levels were built again from their RTL on an
empty ``build/``, on a machine of 15 cores and 47 GB, with the default thread counts: 4 for
synthesis, floorplan, placement and the views sessions, 8 (pinned) from the clock tree on and in
each ECO. The ECO edits were derived again on the new layouts, in three rounds for the partition and
two for the top, each judged by sign-off and the strict antenna deck.

The mend
--------

.. list-table::
   :header-rows: 1

   * - fault (RTL of release 1.1)
     - mend
     - bench test (fails on commit 6d6c52b, passes now)
   * - a start released by a LANE_MASK write came at any point of the 16-word FIFO cycle, so every
       enabled channel delivered at 30 to 42 cycles instead of the calibrated 32, with no flag
     - the top's start register waits for a cycle a whole number of 16 cycles after the last rise
       of any lane's frm_seen (a 4-bit counter, cleared by each rise)
     - ``mask_start`` (6d6c52b: 31 cycles), ``mask_framed`` (lanes that framed while masked;
       6d6c52b: 30 cycles, aab7202, which counted only enabled lanes' rises: 31, 42, 37)
   * - a start at a synchronized occupancy of 15 read every word from an overrun FIFO and set no
       flag
     - the lane receiver sets ``overflow`` at an occupancy of 15 or more
     - ``start_phase`` (a masked lane 0 to 15 words ahead, so that its partition takes every start
       occupancy; 6d6c52b: occupancy 15 without a flag)
   * - with LANE_MASK = 0 the strobe reached the partitions while they were still in reset after a
       core reset, so no channel started
     - the strobe also waits for ``core_ready``
     - ``mask_zero_reset`` (6d6c52b: no channel started)
   * - a COMMIT write during a core reset was accepted, answered OKAY and lost
     - a COMMIT write waits for ``core_ready`` as a channel write does, and one accepted as the
       core reset takes effect is answered SLVERR
     - ``commit_reset`` (6d6c52b: accepted during the reset)

Every other request from the top into the partitions, and from the AXI side into the core domain,
was read for the same two faults. Channel and broadcast requests already waited for ``core_ready``;
the commit and start strobes and the register bus pass registers that the core reset clears together,
at equal depth to every partition, so a strobe in flight reaches all four or none. LANE_MASK,
SYNC_TRIM, RATE_WINDOW and DELAYN are levels that the core side samples, not strobes. No other
strobe had either fault.

The partition's synthesis now reads its own hierarchy only (``flow/rtl_files.mk``), so that an RTL
change of the top alone does not rebuild the partition.

ECO rounds
----------

The ECO edits of release 1.1 name cells and nets of its layouts. On the new layouts each edit was
judged again, by sign-off and by the strict antenna deck (the deck that ``make check-antenna-strict``
writes, run outside ``make`` on each level's GDS before its ECO).

.. list-table::
   :header-rows: 1

   * - level, round
     - found
     - edits
   * - pfe_channel, 1
     - strict deck on the GDS before the ECO: 18 markers on two gates, the pile-up buffer
       ``place10677`` (its net ``u_pileup/_11555_`` reaches its driver only above Metal3: 200.1 up to
       Metal3) and the histogram memory's ``A_CLK`` (its tree net reaches the driver only on Metal5:
       213.4 up to Metal4). Release 1.1's scan_en fanout net has no counterpart.
     - the two shift hold delay cells of 1.1; a diode beside each of the two gates
   * - pfe_channel, 2
     - sign-off: setup -0.067 ns at slow (7 endpoints of the pile-up resolver's ``term[0]`` from
       ``slot_bank[1]``, TNS -0.299 ns; an ``a21oi_1`` and a ``nand2_1`` each drive about 69 fF at
       0.9 and 0.65 ns of slew), hold -0.010 ns in shift at fast (``write_gray[3]`` into its
       synchronizer; the delay cell ahead of ``scan_out[3]``'s buffer shares its net)
     - both gates at twice the drive (``size``, a new edit kind); a delay cell ahead of the
       synchronizer's input
   * - pfe_channel, 3
     - sign-off: setup -0.009 ns (``term[0][44]`` by a third branch, a ``buf_1`` driving 75 fF) and
       -0.003 ns (matched filter, a ``nand3_1`` driving 53 fF at 0.74 ns of slew)
     - the buffer becomes a ``buf_4``; a ``buf_4`` behind the ``nand3_1``, which has no larger size
   * - pfe_channel, result
     - SIGNOFF PASS, setup +0.014 ns at slow, hold +0.083 ns (shift, fast)
     -
   * - achernar_pfe, 1
     - strict deck on the GDS before the ECO (with the partition's round-one GDS): no marker.
       Partition 1's ``channel_ack`` has no repeater in this layout: the partition pin drives five
       gates and 15 diodes, and sign-off's electrical check counts no diode as fanout
     - the buffer behind channel 2's ``down_req`` flop of 1.1; the split and the two ``A_DIN`` diodes
       of 1.1 are dropped
   * - achernar_pfe, 2
     - the own clock tree check after ``make signoff`` at 3c0884f: flat core_clk skew 0.690 ns (below)
     - two ``buf_4`` ahead of stage 1's payload gate clock pin, one ahead of stage 3's; the ``frozen``
       check's ``except`` names the two gates' cells, with the reason
   * - achernar_pfe, result
     - SIGNOFF PASS, setup +1.130 ns at slow, hold +0.010 ns (output hold of ``corr3_est[2]``, fast);
       strict deck on the GDS after the ECO: no marker; flat core_clk skew 0.553 ns
     -

The partition's two setup rounds each mended the paths that sign-off named, and the second round's
paths were ones that the first had not reached; its setup margin is now +0.014 ns, against +0.074 ns
in release 1.1.

Build
-----

Times of this run (one session; 4 threads to placement and in the views sessions, 8 from the clock
tree on and in each ECO):

.. list-table::
   :header-rows: 1

   * - step
     - pfe_channel
     - achernar_pfe
   * - synthesis to GDS and the views for the top
     - 03:51 to 04:17
     - 04:20 to 04:44 (after the partition's views)
   * - ECO rounds, each with its sign-off
     - 04:39 to 05:43 (three rounds)
     - 05:31 to 06:03 (with the partition's third round), 06:53 to 06:59 (the payload gate buffers)
   * - ``make signoff`` at 3c0884f
     - 06:06 to 06:17, SIGNOFF PASS
     - 06:17 to 06:33, SIGNOFF PASS; own checks to 06:50, exit 2 (clock tree, below)
   * - ``make signoff`` at 274c08d
     - 07:03 to 07:10, SIGNOFF PASS
     - 07:10 to 07:28, FAIL on ``frozen`` (the tree change at the two gates), so make stopped
   * - at c910513: ``signoff run`` on the top, then the own checks
     -
     - 07:29 to 07:48, SIGNOFF PASS; own checks 07:48 to 08:04, all pass but ``check-handoff``
       (next row)
   * - ``make handoff-sdc``, ``make check-handoff``
     -
     - 08:04 to 08:08, HANDOFF-SDC PASS in both modes
   * - release runs (``--release``), side by side
     - 06:25 to 06:34, SIGNOFF PASS (the partition's layout has not changed since)
     - 07:48 to 07:59, SIGNOFF PASS
   * - strict antenna deck on the final GDS, outside ``make``
     -
     - 07:03 to 07:25, 0 markers over 31 rules
   * - ``make check-antenna-strict`` at 43e411a
     -
     - 08:06 to 08:23, ANTENNA-STRICT PASS, 0 markers over 31 rules

A first build of the partition (03:18 to 03:45) was left when the start rule changed again; its
synthesis had read the top's RTL too, so every top change rebuilt it. ``flow/rtl_files.mk`` ends that.

The clock tree fault
--------------------

The first ``make signoff`` on the rebuilt layouts passed sign-off at both levels, but the project's
own clock tree check failed: flat core_clk skew 0.690 ns at slow against 0.6 (mean 5.307 ns, inside
its band). The extremes were all behind the payload clock gates of the register bus stages: stage 1's
flops from 4.907 ns, stage 3's from about 4.95 ns, stage 2's up to 5.596 ns. The tree reaches the three
gates from leaves of different depth, and each gate drives a subtree of its own (three or four buffer
levels). In release 1.1 the same structure gave 0.493 ns. The top's ECO now puts two ``buf_4`` ahead
of stage 1's gate clock pin and one ahead of stage 3's, which delays their flops without touching the
rest of the tree. On the final layout the check reads 0.553 ns (5.047 to 5.599 ns), mean 5.308 ns
flat and 5.251 ns over the top's own registers. The delayed flops also move the top's worst hold at
slow to the start strobe's band register into stage 1's scan input (+0.180 ns).

Verdicts
--------

::

   SIGNOFF PASS pfe_channel: 32 passed; not applicable: levels, faults          (make signoff, 274c08d)
   SIGNOFF PASS achernar_pfe: 33 passed; not applicable: faults                 (signoff run, c910513)
   SIGNOFF PASS pfe_channel: 32 passed; not applicable: levels, faults          (--release)
   SIGNOFF PASS achernar_pfe: 33 passed; not applicable: faults                 (--release, c910513)
   ANTENNA-STRICT PASS: 0 markers over 31 rules                                  (the top's final GDS)
   ANTENNA-STRICT PASS: 0 markers over 31 rules                                  (make check-antenna-strict)

Own checks
----------

At c910513, each to its end (``make -k checks check-views check-handoff check-integration-figures``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout figures, TopMetal2 spacing
     - PASS, PASS (partition utilization 52.1%)
   * - spare cells
     - PASS at creation and on the final layout, both levels (partition 33 groups, 462 cells; top 14
       groups, 196 cells)
   * - scan shift
     - PASS: partition 4 chains, 2,781 flops; top 20 chains, 13,565 flops (4 more than 1.1: the start
       phase counter); spare flops on no chain, counted apart
   * - four-state after reset (RTL, netlist)
     - PASS, PASS: 2,842 samples of 9 outputs, none unknown
   * - flat timing (func and shift, slow and fast)
     - PASS in all four sessions: setup func +0.014 ns slow, +1.799 ns fast, shift +19.859 /
       +25.894 ns; hold func +0.180 ns slow, +0.043 ns fast, shift +0.180 / +0.043 ns
   * - clock tree, lane capture slack
     - PASS; PASS: core_clk mean 5.308 ns flat, 5.251 ns over the top's own registers, skew 0.553 ns;
       lclk 1.358 ns, skew 0.402 ns; every lane at least 2.199 ns setup and 1.719 ns hold against the
       bare window
   * - block views' read-back
     - PASS: 433 figures each view, largest difference 1.8 ps slow, 0.7 ps fast
   * - hand-off SDCs
     - the committed files of 3c0884f differed from those generated on the final layout (other
       representative registers); after ``make handoff-sdc``, PASS in both modes
   * - integration figures (slow, fast)
     - PASS, PASS

Sign-off's figures: partition setup +0.01435 ns, hold +0.082633 ns, 38.82 mW; top setup +1.1304 ns,
hold +0.009563 ns, 192.33 mW.

Worst slack
-----------

As sign-off reports it, release 1.1 (run r19) beside this run: ``doc/release_notes.rst``, section
Worst slack. The partition's setup margin fell from +0.074 to +0.014 ns, the top's fast hold margin
from +0.018 to +0.010 ns.

Not run, and open
-----------------

- A clean ``make signoff`` of one commit from an empty ``build/`` was not run for release 1.2: the
  stages here were built target by target, and the last steps ran as listed above.
- The top was placed and routed against the partition's views from before its ECO.
- The correlator port's hold slack counted from the top's fast core_clk mean is 0.248 ns on
  ``corr2_est`` and 0.144 ns on ``corr3_est``, under the 0.25 ns insertion tolerance; not fixed.

Picture: ``achernar_pfe_gds.png``, the top's final GDS of release 1.2 (``make layout-picture``).

Manifest
--------

Written by ``make views-achernar_pfe`` at 274c08d (``build/views/achernar_pfe/manifest.txt``). The
two hand-off SDCs were written again after it; their sums are those of the committed files.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.gds``
     - 73516206
     - ``93df5906d8c0a889e657773dbdcebb0b3da0103dd4555dc0f463d910b64b511f``
   * - ``build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.v``
     - 2696259
     - ``79b21378dec80218943887efdef0f9361b21e3b62c176d0c27914c3f9e6f4855``
   * - ``build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.spef``
     - 15962561
     - ``7ceb032b52dc5d31ca6ab7ef1bd70f1259df0b704fee7052f276831931217f23``
   * - ``build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.gds``
     - 47885800
     - ``696a7cc98827f50f2cc8e7dbcef0196b38aeebb43ff01c97ced4e9c80f01f95e``
   * - ``build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.v``
     - 6869700
     - ``03f4e240435363c909a56bed4e3f55deb5022f2fb3b934aa621e2d63fad5d9b8``
   * - ``build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.spef``
     - 36920555
     - ``6c67f9f23c9b605ad960eae49471fb6276cdc09386007d7838ac8dbd6fab4d2e``
   * - ``flow/achernar_pfe/func.sdc``
     - 5273
     - ``d9947f826db6c86bb95ad115a456ad4097c8999038e42086da02000c85683237``
   * - ``flow/achernar_pfe/shift.sdc``
     - 2292
     - ``cef098eb5c01531dcb651b6285ff829f0b1416978f4c22f9447bb2353ae7947a``
   * - ``handoff/achernar_pfe_func.sdc``
     - 20151
     - ``0f5a707ca125f2418d8b1fa51eb4eb09929640a5c17949eeaba69f8fb36f75a6``
   * - ``handoff/achernar_pfe_shift.sdc``
     - 16609
     - ``d4b43a90fd16c6a8ef38c111d2f2ad321a73b6e22aa88de04153e13805c81f19``
   * - ``build/views/achernar_pfe/achernar_pfe.lef``
     - 52113
     - ``dd75b1189bbeaf89fc7415a4538ca51476d2b7f53e86a8509f749d5cd72c6051``
   * - ``build/views/achernar_pfe/achernar_pfe_slow.lib``
     - 233528
     - ``8295c7080ff080ecb5494479d45f849e3abc410b7615593d5310f4e859482dd5``
   * - ``build/views/achernar_pfe/achernar_pfe_fast.lib``
     - 233526
     - ``798b29e0cf43f6aece221e69590a51d320003d044b42af17cef449ac95e060f1``
   * - ``build/views/pfe_channel/pfe_channel.lef``
     - 25526
     - ``cb5b371335c7b300b6d5f6eeaaf2af6bc33ea6847dd32c0c1e6a504fd9af0583``
   * - ``build/views/pfe_channel/pfe_channel_slow.lib``
     - 108363
     - ``bc2dd42aa2b0d6b1508d0eae2fe4871eda1ab5ed1f4ced41773987eec72e3e8d``
   * - ``build/views/pfe_channel/pfe_channel_fast.lib``
     - 108363
     - ``2948811ad7b078d7d4dd2df1dc024482e2ffcd050769e10fa42a88f9fed440bd``
