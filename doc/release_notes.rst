===========================
Achernar-PFE release notes
===========================

Release 1.1 is the hard block ``achernar_pfe`` with its channel partition ``pfe_channel`` placed four
times, from the RTL frozen at commit 6be8b02, on the outline fixed at RTL freeze (die 6,008.92 x
1,201.68 um, partition 1,483.20 x 942.68 um), with spare cells in both levels, at commit 536870f.

Its release run is run r19 (``runs/r19_release.rst``): a clean checkout of commit c16a05e, which
holds 536870f's flow, ECO edits and views with records and documents, ran ``make signoff`` from an
empty ``build/``, every level from the committed files to GDS, each mended by its scripted ECO,
sign-off at both levels and every own check, end to end with exit 0 in 165 minutes (16:42 to
19:28); then ``signoff run --release`` passed at both levels and the strict antenna deck found no
marker. Its layouts equal run r18's. Every figure below is from run r19 unless it names another.

Two runs led to it. Run r17: a clean checkout of commit 5a6b2b3 ran ``make signoff``, every level from
the committed files to GDS, each mended by its scripted ECO, sign-off at both levels and every own
check, end to end with exit 0 in 163 minutes; ``signoff run --release`` passed at both levels; the
strict antenna deck (``make check-antenna-strict``) flagged two gates. Commit 60e6667 puts a diode
at each in the ECO stages, and commit 536870f holds the views that follow. Run r18: ``make signoff``
at 536870f on run r17's build. The stages before each level's ECO follow their inputs by content and
did not run again (the top is placed and routed against the partition's views from before its ECO);
each ECO and all after it ran: exit 0 in 68 minutes, then ``signoff run --release`` at both levels
and the strict antenna deck.

Release 1.0 stays at commit 05939fd, from which it rebuilds (run r15, ``runs/r15_release.rst``).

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
     - 462 / 42,796 (1.08%)
     - 196 / 15,384 (1.27%)
   * - area
     - 5,807.9 um2
     - 2,464.0 um2
   * - leakage, typical corner, tied states
     - 73.1 nW of 7.842 uW (0.932%)
     - 31.0 nW of the top's own 4.873 uW (0.636%)
   * - farthest register from a spare flop
     - 178.1 um (limit 200)
     - 398.3 um (limit 450)

Runs and verdicts
=================

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
   * - pfe_channel
     - r19, ``make signoff``
     - SIGNOFF PASS: 32 checks pass, frozen among them
   * - pfe_channel
     - r19, ``signoff run --release``
     - SIGNOFF PASS: 32 checks pass, record among them
   * - achernar_pfe
     - r19, ``make signoff``
     - SIGNOFF PASS: 33 checks pass, levels and frozen among them
   * - achernar_pfe
     - r19, ``signoff run --release``
     - SIGNOFF PASS: 33 checks pass, record among them

Every own check that ``make signoff`` runs passed: layout figures, TopMetal2 spacing, spare cells,
scan shift and four-state simulations, flat timing, clock tree, lane capture slack, the block views'
read-back, the hand-off SDCs read back on the layout, and the integration figures. The strict antenna
deck (``make check-antenna-strict``) on the top's GDS: ANTENNA-STRICT PASS, 0 markers over 31 rules.

Worst slack
===========

Worst slack of every mode and corner, as sign-off reports it (ns; the worst max-delay check, setup or
recovery, and the worst min-delay check, hold or removal), release 1.0 (run r15) beside release 1.1
(run r19), with the 1.1 path.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - max-delay 1.0 (r15)
     - max-delay 1.1, path
     - min-delay 1.0 (r15)
     - min-delay 1.1, path
   * - pfe_channel
     - func
     - slow
     - +0.026
     - +0.074 setup, ``u_template/index[1]$_DFFE_PN0P_/Q`` to ``u_template/acc[12]$_SDFFE_PP0P_/D``
     - +0.319
     - +0.260 hold, ``u_histogram/op_rdata[30]$_DFF_P_/Q`` to ``u_histogram/u_memory/u_macro/B_DIN[30]``
   * - pfe_channel
     - func
     - typ
     - +1.525
     - +1.520 setup, ``u_lane_rx/write_gray[4]$_DFFE_PN0P_/Q`` to ``u_lane_rx/u_sync/stage1[4]$_DFF_PN0_/D``
     - +0.164
     - +0.157 hold, ``u_lane_rx/capture_data[11]$_DFF_PN0_/Q`` to ``u_lane_rx/g_entry[5].stored[11]$_DFF_PN0_/D``
   * - pfe_channel
     - func
     - fast
     - +1.826
     - +1.823 setup, ``u_lane_rx/write_gray[4]$_DFFE_PN0P_/Q`` to ``u_lane_rx/u_sync/stage1[4]$_DFF_PN0_/D``
     - +0.070
     - +0.074 hold, ``u_lane_rx/capture_data[11]$_DFF_PN0_/Q`` to ``u_lane_rx/g_entry[5].stored[11]$_DFF_PN0_/D``
   * - pfe_channel
     - shift
     - slow
     - +22.664
     - +22.594 setup, ``scan_en`` to ``u_lane_rx/g_entry[2].u_entry_gate/u_gate/SCE``
     - +0.302
     - +0.260 hold, ``u_histogram/op_rdata[30]$_DFF_P_/Q`` to ``u_histogram/u_memory/u_macro/B_DIN[30]``
   * - pfe_channel
     - shift
     - typ
     - +25.536
     - +25.519 setup, ``scan_en`` to ``u_lane_rx/g_entry[2].u_entry_gate/u_gate/SCE``
     - +0.145
     - +0.157 hold, ``u_lane_rx/capture_data[11]$_DFF_PN0_/Q`` to ``u_lane_rx/g_entry[5].stored[11]$_DFF_PN0_/D``
   * - pfe_channel
     - shift
     - fast
     - +27.183
     - +27.172 setup, ``scan_en`` to ``u_lane_rx/g_entry[2].u_entry_gate/u_gate/SCE``
     - +0.036
     - +0.074 hold, ``u_lane_rx/capture_data[11]$_DFF_PN0_/Q`` to ``u_lane_rx/g_entry[5].stored[11]$_DFF_PN0_/D``
   * - achernar_pfe
     - func
     - slow
     - +0.817
     - +1.324 setup, ``g_band[3].u_delay_line/u_memory/u_macro/B_DOUT[7]`` to ``g_band[3].u_delay_line/read_data[7]$_DFF_P_/D``
     - +0.079
     - +0.260 hold, ``u_axi_regs/core_answer_rdata[10]$_DFF_P_/Q`` to ``u_axi_regs/s_axi_rdata[10]$_DFFE_PN0P_/D``
   * - achernar_pfe
     - func
     - typ
     - +1.873
     - +1.865 setup, ``lane0_data[18]`` to ``u_channel0/lane_data[18]``
     - +0.092
     - +0.175 output hold, ``g_band[3].u_delay_line/out_data[15]$_DFF_PN0_/Q`` to ``corr3_est[15]``
   * - achernar_pfe
     - func
     - fast
     - +1.823
     - +1.817 setup, ``lane0_data[18]`` to ``u_channel0/lane_data[18]``
     - +0.078
     - +0.018 output hold, ``g_band[3].u_delay_line/out_data[15]$_DFF_PN0_/Q`` to ``corr3_est[15]``
   * - achernar_pfe
     - shift
     - slow
     - +15.756
     - +15.865 setup, ``scan_en`` to ``u_channel2/scan_en``
     - +0.079
     - +0.288 hold, ``g_band[1].u_delay_line/write_addr[3]$_DFF_PN0_/Q`` to ``g_band[1].u_delay_line/u_memory/u_macro/A_ADDR[3]``
   * - achernar_pfe
     - shift
     - typ
     - +20.958
     - +21.004 setup, ``scan_en`` to ``u_channel2/scan_en``
     - +0.092
     - +0.179 hold, ``g_band[1].est_stage[28]$_DFF_P_/Q`` to ``g_band[1].est_stage[15]$_DFF_P_/SCD``
   * - achernar_pfe
     - shift
     - fast
     - +23.953
     - +23.958 setup, ``scan_en`` to ``u_channel2/scan_en``
     - +0.078
     - +0.093 hold, ``g_band[1].u_delay_line/out_data[13]$_DFF_PN0_/Q`` to ``g_band[1].u_delay_line/out_data[15]$_DFF_PN0_/SCD``

Figures
=======

Every figure of the README's targets table is from run r19; the table there names the check that
gave each.

Open items
==========

Neither level's sign-off has a pending row. One row stays in ``signoff/pending`` for the plan:
``partition_cells``, 37,613 synthesized cells against the planned 18,000 (within the size check's
54,000).

Six mutant survivors of sign-off's draw have no test, with the argument beside the bench's tests:
partition 28 (a histogram bin read writes back the count it holds), 95 (``RHO_SHADOW`` during a
computation, which the interface leaves open), 106 and 107 and top 10 and 92 (a register whose input
its own reset clears: the first core edge of any reset clears it while every reader is still held).
Both mutant checks pass.

The top's fast hold margin is +0.018 ns, on the output hold of ``corr3_est[15]`` against the hand-off
SDC's output delay (1.0: +0.078 ns elsewhere), and the core_clk mean, 5.333 ns, sits 17 ps inside its
band of 5.1 +/- 0.25 ns. The spares are on neither path; the rebuilt top's tree and repair landed
there. Counted from the top's fast core_clk mean rather than from sign-off's reference register, the
correlator port's hold slack is 0.233 ns on ``corr2_est`` and 0.152 ns on ``corr3_est``, under the
0.25 ns insertion tolerance that the constraints allow (integration notes, section Correlator port).

Not run
=======

- The top was placed and routed against the partition's views from before the partition's ECO;
  sign-off timed it with the views after it (0.23 ns apart on ``scan_out[3]``'s arcs, at most 8 ps
  elsewhere). A top built against the later views was not run.
- The release runs' notes say that the kit's extra DRC rules were not run (a release of over 10,000
  cells) and that density was not checked.

Views and manifest
==================

The manifest of release 1.1 that ``make signoff`` wrote in run r19
(``build/views/achernar_pfe/manifest.txt``). The LEF and Liberty views committed in ``views/`` are
release 1.1's; sign-off's ``rebuilt`` check holds them to those rebuilt. The GDS and SPEF files carry
their write date, so their sums change from run to run; the netlists repeat.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.gds``
     - 73356182
     - ``0a3b1bcd0531d78d8cc5cbefbc21cf581f28235435cd9c346dc71e968d6a03c6``
   * - ``build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.v``
     - 2696879
     - ``598f1fbf6aa8a7eaa477befd2537b181edc31e7d39ae8af40401096f9d51fabc``
   * - ``build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.spef``
     - 15756477
     - ``696b524be1f94d781b3ba7a2efa912a057e0667643018f44f0ba3bbdaed6f603``
   * - ``build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.gds``
     - 48078676
     - ``5a5cc7e15d2c5cf3451460cc8ed37cf1c08a05be5f204a78b4b992cc810e76a8``
   * - ``build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.v``
     - 6896293
     - ``75b6829312c851f86faee209a2374d65dbdeac94300ad37a8d46a926967e0fa8``
   * - ``build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.spef``
     - 37085143
     - ``d225fd98243ad064dd544f1bd5af46e857f1126f1966f026238f931c02be4bf4``
   * - ``flow/achernar_pfe/func.sdc``
     - 5273
     - ``d9947f826db6c86bb95ad115a456ad4097c8999038e42086da02000c85683237``
   * - ``flow/achernar_pfe/shift.sdc``
     - 2292
     - ``cef098eb5c01531dcb651b6285ff829f0b1416978f4c22f9447bb2353ae7947a``
   * - ``handoff/achernar_pfe_func.sdc``
     - 20367
     - ``39c0f01d2a3b35faede74f81e9442c985df4a8c4c3d89c09623bc0cdac5cbad0``
   * - ``handoff/achernar_pfe_shift.sdc``
     - 16619
     - ``897a35d5716c874b0e516966724637f906c688ba0f4c0bac738fa3fbd575350d``
   * - ``build/views/achernar_pfe/achernar_pfe.lef``
     - 52113
     - ``dd75b1189bbeaf89fc7415a4538ca51476d2b7f53e86a8509f749d5cd72c6051``
   * - ``build/views/achernar_pfe/achernar_pfe_slow.lib``
     - 233528
     - ``e9f0fd947c2a7aa37cf4a39d43d47c357818efb7ea3a2a676079c5bbb5c90116``
   * - ``build/views/achernar_pfe/achernar_pfe_fast.lib``
     - 233526
     - ``fcc517ab6e369c3c6c2612661577b64e1f4ab4cd4220e1272c173abe658d8091``
   * - ``build/views/pfe_channel/pfe_channel.lef``
     - 25526
     - ``cb5b371335c7b300b6d5f6eeaaf2af6bc33ea6847dd32c0c1e6a504fd9af0583``
   * - ``build/views/pfe_channel/pfe_channel_slow.lib``
     - 108365
     - ``41537dce6832f3fe0ef2790bf60c926f51f004ecea0e8b7c323949177839b4f0``
   * - ``build/views/pfe_channel/pfe_channel_fast.lib``
     - 108364
     - ``6f8f8f07ab80dc8098fdd9e471681f2b1e889b75df9f1a7e02387d1ceb1285fa``
