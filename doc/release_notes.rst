===========================
Achernar-PFE release notes
===========================

Release 1.2 is the hard block ``achernar_pfe`` with its channel partition ``pfe_channel`` placed four
times, on the outline fixed at RTL freeze (die 6,008.92 x 1,201.68 um, partition 1,483.20 x 942.68
um), with the start and COMMIT strobes mended in the RTL of commit 937cd7b and both levels built
again from it.

Its run is run r20 (``runs/r20_release.rst``). Each level was built from an empty ``build/`` and
mended by its scripted ECO, whose edits were derived on these layouts. ``make signoff`` at commit
3c0884f passed sign-off at both levels and failed the own clock tree check (flat core_clk skew
0.690 ns against 0.6). The top's ECO then put buffers ahead of two register bus stages' payload clock
gates (commit 274c08d), and its ``frozen`` check was told of that change to the tree (commit
c910513). On that layout both levels print SIGNOFF PASS, every own check passes, ``signoff run
--release`` passes at both levels, and the strict antenna deck finds no marker. Every figure below is
from run r20 unless it names another.

Release 1.1 stays at commit 536870f (run r19, ``runs/r19_release.rst``) and release 1.0 at commit
05939fd (run r15, ``runs/r15_release.rst``), from which each rebuilds.

Release 1.2 against release 1.1
===============================

- **Start strobe** (interface, Start strobe): the top issues it only once the partitions are out of
  reset, in a cycle a whole number of 16 cycles after the last rise of any lane's ``frm_seen``. A
  start that a LANE_MASK write releases keeps the calibrated latency (release 1.1: 30 to 42 cycles,
  by the write's phase), and with LANE_MASK = 0 every channel starts after a core reset (release
  1.1: none).
- **Lane receiver** (specification, Lane receiver): a synchronized occupancy of 15 sets ``overflow``,
  so a start at an overrun FIFO is flagged at once. The interface gives the timing that
  ``sync_start`` must keep against ``sync_frm_seen``.
- **COMMIT during a core reset** (interface, Resets): the write waits for the partitions to leave
  reset and commits once (release 1.1: answered OKAY and lost); one accepted as the reset takes
  effect is answered with SLVERR.
- **Bench**: ``mask_start``, ``mask_framed``, ``start_phase``, ``mask_zero_reset`` and
  ``commit_reset``, each failing on release 1.1's RTL; ``+test`` takes a comma list, so that the
  bench keeps 12 runs.
- **Interface and specification**: the DELAYN write reaches the correlator port 9 core cycles after
  its handshake; RATEN_1 counts words with a lost peak; SNAP busy, address bits 1:0, unlisted bits,
  the sticky missing-FRM bits, RATE_WINDOW writes, RATE_SEQ's wrap and the memories' reset state are
  written down.
- **Flow**: the partition's synthesis reads its own hierarchy only. The ECO stage gained a ``size``
  edit.
- **ECO edits**, derived on the new layouts (``flow/<level>/eco.mk``): in the partition the two shift
  hold delay cells of 1.1 and a third on ``write_gray[3]``'s synchronizer, diodes beside the pile-up
  buffer ``place10677`` (200.1 under the strict antenna deck) and the histogram memory's ``A_CLK``
  (213.4), three gates of more drive and a buffer on setup paths of the pile-up resolver and the
  matched filter; in the top the buffer behind channel 2's register bus stage. Release 1.1's edits
  name cells and nets of its own layouts and stay in ``flow/<level>/eco_release_1_1.mk``, which the
  build does not read.
- **Hand-off**: the four Liberty views change (their timing); the LEFs, the pin orders
  (``doc/pin_order.rst``) and the hand-off SDCs' constraints do not, though the SDCs name other
  representative register pins.

Release 1.1 against release 1.0
===============================

- **Spare cells** (specification, section Spare cells): 33 groups of 14 cells in the partition (one
  at each unit, 24 in a 6 x 4 spread) and 14 at the top (AXI slave, rate counters, register bus
  stages, delay lines, band), about 1% of each level's placed cells, created after global placement,
  legally placed and FIRM, gates and tie nets ``dont_touch``, flops free with their clocks tied low.
  Each group: two NAND2, two inverters, NOR2, XNOR2, A21OI, MUX2, BUF_1, BUF_2, the scan flop with
  reset, a tie-high and two tie-low cells. The RTL is unchanged.
- **Checks**: ``make check-spares`` (each group whole, tied, in place, and unchanged from its creation
  to the final layout, with the spares' leakage and reach), the floorplan check's spare section and
  its bad inputs; the scan shift check, the floorplan check, the placement gate and the clock tree
  check count spare flops apart, and still fail on any functional flop off a chain or unclocked.
- **ECO edits**: the channel_ack repeater that the top's ECO splits is ``wire6995`` (48 loads) in this
  layout. Two diodes more, for the two gates that the strict antenna deck flagged in run r17 (the
  first clean run of 1.1, commit 5a6b2b3): delay line 3's memory input ``A_DIN[7]`` at the top
  (215.0) and the partition's scan_en fanout net ``net13166`` (200.01); the kit's deck passes both.
- **Views check**: the inputs' setup reference figures are taken without the clock reconvergence
  credit that a view cannot carry (5.3 ps at slow on this layout, over the 5 ps that the read-back
  allows).
- **Hand-off**: the partition's and the block's Liberty views change (their timing); their LEFs, the
  hand-off SDCs' constraints and the pin orders do not (``doc/pin_order.rst``: no pin moved). The
  hand-off SDCs name other representative register pins.

Spare cells, as built
---------------------

The spare cells of release 1.2 (run r20, ``make check-spares`` on the final layouts):

.. list-table::
   :header-rows: 1

   * - item
     - pfe_channel
     - achernar_pfe
   * - groups (14 cells each, every group whole)
     - 33: lane_rx, baseline, template, filter, resolver, photon, snapshot, histogram, regs, and
       grid_0_0 to grid_5_3
     - 14: axi, rate, bus0 to bus3, line0 to line3, band0 to band3
   * - spare cells / placed cells
     - 462 / 42,552 (1.09%)
     - 196 / 15,369 (1.28%)
   * - area
     - 5,807.9 um2
     - 2,464.0 um2
   * - leakage, typical corner, tied states
     - 73.1 nW of 7.786 uW (0.939%)
     - 31.0 nW of the top's own 4.887 uW (0.635%)
   * - farthest register from a spare flop
     - 175.8 um (limit 200)
     - 392.0 um (limit 450)

Runs and verdicts
=================

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
   * - pfe_channel
     - r20, ``make signoff`` at 274c08d
     - SIGNOFF PASS: 32 checks pass, frozen among them
   * - pfe_channel
     - r20, ``signoff run --release``
     - SIGNOFF PASS: 32 checks pass, record among them
   * - achernar_pfe
     - r20, ``signoff run`` at c910513
     - SIGNOFF PASS: 33 checks pass, levels and frozen among them
   * - achernar_pfe
     - r20, ``signoff run --release``
     - SIGNOFF PASS: 33 checks pass, record among them

Every own check passed at c910513 (``make -k checks check-views check-handoff
check-integration-figures``): layout figures, TopMetal2 spacing, spare cells, scan shift and
four-state simulations, flat timing, clock tree, lane capture slack, the block views' read-back, the
integration figures, and the hand-off SDCs once ``make handoff-sdc`` had written them for this layout.
``make check-antenna-strict`` on the top's GDS after its ECO: ANTENNA-STRICT PASS, 0 markers over
31 rules.

Worst slack
===========

Worst slack of every mode and corner, as sign-off reports it (ns; the worst max-delay check, setup,
recovery or output setup, and the worst min-delay check, hold, removal or output hold), release 1.1
(run r19) beside release 1.2 (run r20), with the 1.2 path.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - max-delay 1.1 (r19)
     - max-delay 1.2, path
     - min-delay 1.1 (r19)
     - min-delay 1.2, path
   * - pfe_channel
     - func
     - slow
     - +0.074
     - +0.014 setup, ``u_pileup/slot_bank[1]$_DFF_P_/Q`` to ``u_pileup/term[0][29]$_DFF_P_/D``
     - +0.260
     - +0.274 hold, ``u_histogram/op_rdata[13]$_DFF_P_/Q`` to ``u_histogram/u_memory/u_macro/B_DIN[13]``
   * - pfe_channel
     - func
     - typ
     - +1.520
     - +1.472 setup, ``u_lane_rx/write_gray[3]$_DFFE_PN0P_/Q`` to ``u_lane_rx/u_sync/stage1[3]$_DFF_PN0_/D``
     - +0.157
     - +0.176 hold, ``u_lane_rx/capture_data[8]$_DFF_PN0_/Q`` to ``u_lane_rx/g_entry[4].stored[8]$_DFF_PN0_/D``
   * - pfe_channel
     - func
     - fast
     - +1.823
     - +1.812 setup, ``u_lane_rx/write_gray[4]$_DFFE_PN0P_/Q`` to ``u_lane_rx/u_sync/stage1[4]$_DFF_PN0_/D``
     - +0.074
     - +0.089 hold, ``u_lane_rx/capture_data[8]$_DFF_PN0_/Q`` to ``u_lane_rx/g_entry[4].stored[8]$_DFF_PN0_/D``
   * - pfe_channel
     - shift
     - slow
     - +22.594
     - +23.538 setup, ``scan_en`` to ``u_lane_rx/g_entry[13].u_entry_gate/u_gate/SCE``
     - +0.260
     - +0.274 hold, ``u_histogram/op_rdata[13]$_DFF_P_/Q`` to ``u_histogram/u_memory/u_macro/B_DIN[13]``
   * - pfe_channel
     - shift
     - typ
     - +25.519
     - +26.050 setup, ``scan_en`` to ``u_lane_rx/g_entry[13].u_entry_gate/u_gate/SCE``
     - +0.157
     - +0.176 hold, ``u_lane_rx/capture_data[8]$_DFF_PN0_/Q`` to ``u_lane_rx/g_entry[4].stored[8]$_DFF_PN0_/D``
   * - pfe_channel
     - shift
     - fast
     - +27.172
     - +27.476 setup, ``scan_en`` to ``u_lane_rx/g_entry[13].u_entry_gate/u_gate/SCE``
     - +0.074
     - +0.083 hold, ``scan_in[0]`` to ``u_baseline/baseline[3]$_SDFFE_PP0P_/SCD``
   * - achernar_pfe
     - func
     - slow
     - +1.324
     - +1.130 setup, ``g_band[3].rate_stage[13]$_DFF_P_/Q`` to ``u_rate_counters/g_channel[3].g_event[0].running[3]$_DFF_PN0_/D``
     - +0.260
     - +0.180 hold, ``start_stage1[0]$_DFF_PN0_/Q`` to ``g_bus[1].u_reg_pipe/down_addr[6]$_DFF_P_/SCD``
   * - achernar_pfe
     - func
     - typ
     - +1.865
     - +1.863 setup, ``lane0_data[10]`` to ``u_channel0/lane_data[10]``
     - +0.175
     - +0.087 hold, ``start_stage1[0]$_DFF_PN0_/Q`` to ``g_bus[1].u_reg_pipe/down_addr[6]$_DFF_P_/SCD``
   * - achernar_pfe
     - func
     - fast
     - +1.817
     - +1.820 setup, ``lane0_data[10]`` to ``u_channel0/lane_data[10]``
     - +0.018
     - +0.010 output hold, ``g_band[3].u_delay_line/out_data[2]$_DFF_PN0_/Q`` to ``corr3_est[2]``
   * - achernar_pfe
     - shift
     - slow
     - +15.865
     - +17.045 setup, ``scan_en`` to ``u_channel2/scan_en``
     - +0.288
     - +0.180 hold, ``start_stage1[0]$_DFF_PN0_/Q`` to ``g_bus[1].u_reg_pipe/down_addr[6]$_DFF_P_/SCD``
   * - achernar_pfe
     - shift
     - typ
     - +21.004
     - +21.693 setup, ``scan_en`` to ``u_channel2/scan_en``
     - +0.179
     - +0.087 hold, ``start_stage1[0]$_DFF_PN0_/Q`` to ``g_bus[1].u_reg_pipe/down_addr[6]$_DFF_P_/SCD``
   * - achernar_pfe
     - shift
     - fast
     - +23.958
     - +24.357 setup, ``scan_en`` to ``u_channel2/scan_en``
     - +0.093
     - +0.043 hold, ``start_stage1[0]$_DFF_PN0_/Q`` to ``g_bus[1].u_reg_pipe/down_addr[6]$_DFF_P_/SCD``

Figures
=======

Every figure of the README's targets table is from run r20; the table there names the check that
gave each.

Open items
==========

Neither level's sign-off has a pending row. One row stays in ``signoff/pending`` for the plan:
``partition_cells``, 37,728 synthesized cells against the planned 18,000 (within the size check's
54,000).

The partition's setup margin is +0.014 ns at the slow corner (1.1: +0.074 ns). The flow left the
rebuilt layout at -0.067 ns, and two ECO rounds of larger cells on the paths that sign-off named
closed it.

Six mutant survivors of sign-off's draw have no test, with the argument beside the bench's tests:
partition 28 (a histogram bin read writes back the count it holds), 95 (``RHO_SHADOW`` during a
computation, which the interface leaves open), 106 and 107 and top 10 and 92 (a register whose input
its own reset clears: the first core edge of any reset clears it while every reader is still held).
Both mutant checks pass.

The top's fast hold margin is +0.010 ns, on the output hold of ``corr3_est[2]`` against the hand-off
SDC's output delay (1.1: +0.018 ns). Counted from the top's fast core_clk mean rather than from
sign-off's reference register, the correlator port's hold slack is 0.248 ns on ``corr2_est`` and
0.144 ns on ``corr3_est``, under the 0.25 ns insertion tolerance that the constraints allow
(integration notes, section Correlator port). This is listed, not fixed.

Not run
=======

- The top was placed and routed against the partition's views from before the partition's ECO;
  sign-off timed it with the views after it (up to 0.14 ns apart on ``scan_out[3]``'s arcs, at most
  4 ps elsewhere, compared table by table). A top built against the later views was not run.
- The strict antenna deck ran outside ``make`` on the GDS of each level before its ECO, with the deck
  that ``make check-antenna-strict`` writes; ``make check-antenna-strict`` ran on the top's final GDS.
- The release runs' notes say that the kit's extra DRC rules were not run (a release of over 10,000
  cells) and that density was not checked.

Views and manifest
==================

The manifest of release 1.2 that ``make views-achernar_pfe`` wrote in run r20
(``build/views/achernar_pfe/manifest.txt``), with the sums of the hand-off SDCs that ``make
handoff-sdc`` wrote after it. The LEF and Liberty views committed in ``views/`` are
release 1.2's; sign-off's ``rebuilt`` check holds them to those rebuilt. The GDS and SPEF files carry
their write date, so their sums change from run to run; the netlists repeat.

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
