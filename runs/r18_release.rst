===========================================================================
r18: release 1.1 with the ECO antenna diodes, on run r17's build
===========================================================================

Date 2026-12-26. Run r17's build (a clean checkout of commit 5a6b2b3) brought to commit 536870f:
commit 60e6667 adds a diode at each of the two gates that r17's strict antenna deck flagged, in the
ECO stages, and commit 536870f commits the partition's and the block's Liberty views that follow. One
command, ``make signoff``, with the default thread counts (8, pinned, in each ECO; 4 for the views
sessions; 2 for each own timing and hand-off session). The stages follow their inputs by content: the
partition's ECO ran again (its edits changed), and with it the top's merged GDS (it holds the
partition's), the top's ECO, both levels' views, both sign-offs and every own check. Synthesis,
floorplan, placement, clock tree and routing of both levels were not run again: they are r17's, whose
clean build equalled r16's byte for byte where compared. Beside it, ``signoff run --release`` at each
level once its sign-off in make had ended, and ``make check-antenna-strict`` on the top's GDS after
its ECO.

The ECO stages and views ran first, at commit 60e6667, by their own make targets (partition ECO
14:01 to 14:20 and its views to 14:22, the top's merged GDS to 14:22, top ECO to 14:33, block views
to 14:34), whose views 536870f then committed; ``make signoff`` at 536870f found them done and ran
from 14:37 to 15:46, exit 0 in 68 minutes: SIGNOFF PASS at both levels and every own check passed.

This is not a clean build of one commit: a clean ``make signoff`` of commit 536870f from an empty
``build/`` was started beside it and stopped at the partition's routing, unfinished, for want of time;
it is still to be run.

Changes against run r17
-----------------------

- Commit 60e6667: ``diode fanout13166/A`` in the partition's ECO edits and ``diode
  g_band?3?.u_delay_line/u_memory/u_macro/A_DIN?7?`` in the top's (``runs/r17_release.rst``,
  section Strict antenna deck). The ECO stages alone follow these files, and the top is placed and
  routed against the partition's views from before its ECO, so every stage up to each level's ECO
  repeats run r17.
- Against run r17: every worst slack of every mode and corner equals r17's to the third decimal (ns).
  The partition's ECO added the diode and its antenna repair one more after the reroute (antenna
  cells 67 to 69; placed cells 42,794 to 42,796, cell area +10.9 um2); the top's ECO added its diode
  (15,383 to 15,384, +5.4 um2). Power 38.825 mW (partition) and 191.887 mW (top; r17 191.889). The
  own checks' figures moved by 1 ps at most (memory clock leads, the partitions' core_clk pin
  arrivals); the integration notes carry this run's.
- The partition's Liberty views: at slow the scan_en hold arcs to core_clk moved by up to 55 ps
  (from -0.51148 to -0.56620 ns, rise), the net of the new diode being routed again, and other arcs
  by 0.00001 ns; at fast no arc moved more than 0.00001 ns. The block's views moved by at most 0.7 ps
  (slow) and 0.2 ps (fast). The LEFs are unchanged.

Verdicts
--------

::

   SIGNOFF PASS pfe_channel: 32 passed; not applicable: levels, faults
   SIGNOFF PASS achernar_pfe: 33 passed; not applicable: faults
   SIGNOFF PASS pfe_channel: 32 passed; not applicable: levels, faults   (--release)
   SIGNOFF PASS achernar_pfe: 33 passed; not applicable: faults   (--release)
   ANTENNA-STRICT PASS, 0 markers over 31 rules
   make signoff: exit 0

Own checks (``make signoff``, after both sign-offs):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout figures, TopMetal2 spacing
     - PASS, PASS (no TopMetal2 line over 5 um; partition utilization 52.3%)
   * - spare cells
     - PASS at both levels: partition 33 groups, 462 cells; top 14 groups, 196 cells; each compared
       with its creation record on the final layout
   * - scan shift
     - PASS: partition 4 chains, 2,781 flops, 33 spare flops apart; top 20 chains, 13,561 flops, 146
       spare flops apart, every chain shifted
   * - four-state after reset
     - PASS: 2,842 samples of 9 outputs, none unknown (RTL and netlist)
   * - flat timing (func and shift, slow and fast)
     - PASS, all four sessions (setup func 0.074 ns slow, 1.791 ns fast, shift 18.663 / 25.532 ns;
       hold func 0.260 ns slow, 0.046 ns fast, shift 0.258 / 0.074 ns)
   * - clock tree, lane capture slack
     - PASS, PASS (core_clk mean 5.333 ns flat, 5.278 ns over the top's own registers, skew 0.493
       ns; lclk 1.336 ns, skew 0.394 ns; every lane at least 2.191 ns setup and 1.714 ns hold
       against the bare window)
   * - block views' read-back
     - PASS: 433 figures each, largest difference 2.1 ps slow, 0.9 ps fast
   * - hand-off SDCs (generated on the layout, equal to the committed files, read back)
     - PASS, both modes
   * - integration figures
     - PASS, slow and fast

Sign-off's figures: partition setup +0.07376 ns, hold +0.074348 ns, 38.825 mW;
top setup +1.324 ns, hold +0.0183 ns, 191.89 mW.

Spare cells
-----------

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
   * - farthest spare flop from a clock leaf with a free load
     - 194.8 um
     - 508.8 um

Mutant survivors
----------------

The draw and its survivors are those of run r15: partition 28, 95, 106 and 107, top 10 and 92, each
with the argument beside the bench's tests; both mutant checks pass at both levels.

Worst slack
-----------

Worst slack of every mode and corner, as sign-off reports it (ns; the worst max-delay check, setup or
recovery, and the worst min-delay check, hold or removal), release 1.0 (run r15) beside release 1.1
(this run), with the 1.1 path.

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
     - +0.260 hold, ``u_histogram/op_rdata[30]$_DFF_P_/Q`` to
       ``u_histogram/u_memory/u_macro/B_DIN[30]``
   * - pfe_channel
     - func
     - typ
     - +1.525
     - +1.520 setup, ``u_lane_rx/write_gray[4]$_DFFE_PN0P_/Q`` to
       ``u_lane_rx/u_sync/stage1[4]$_DFF_PN0_/D``
     - +0.164
     - +0.157 hold, ``u_lane_rx/capture_data[11]$_DFF_PN0_/Q`` to
       ``u_lane_rx/g_entry[5].stored[11]$_DFF_PN0_/D``
   * - pfe_channel
     - func
     - fast
     - +1.826
     - +1.823 setup, ``u_lane_rx/write_gray[4]$_DFFE_PN0P_/Q`` to
       ``u_lane_rx/u_sync/stage1[4]$_DFF_PN0_/D``
     - +0.070
     - +0.074 hold, ``u_lane_rx/capture_data[11]$_DFF_PN0_/Q`` to
       ``u_lane_rx/g_entry[5].stored[11]$_DFF_PN0_/D``
   * - pfe_channel
     - shift
     - slow
     - +22.664
     - +22.594 setup, ``scan_en`` to ``u_lane_rx/g_entry[2].u_entry_gate/u_gate/SCE``
     - +0.302
     - +0.260 hold, ``u_histogram/op_rdata[30]$_DFF_P_/Q`` to
       ``u_histogram/u_memory/u_macro/B_DIN[30]``
   * - pfe_channel
     - shift
     - typ
     - +25.536
     - +25.519 setup, ``scan_en`` to ``u_lane_rx/g_entry[2].u_entry_gate/u_gate/SCE``
     - +0.145
     - +0.157 hold, ``u_lane_rx/capture_data[11]$_DFF_PN0_/Q`` to
       ``u_lane_rx/g_entry[5].stored[11]$_DFF_PN0_/D``
   * - pfe_channel
     - shift
     - fast
     - +27.183
     - +27.172 setup, ``scan_en`` to ``u_lane_rx/g_entry[2].u_entry_gate/u_gate/SCE``
     - +0.036
     - +0.074 hold, ``u_lane_rx/capture_data[11]$_DFF_PN0_/Q`` to
       ``u_lane_rx/g_entry[5].stored[11]$_DFF_PN0_/D``
   * - achernar_pfe
     - func
     - slow
     - +0.817
     - +1.324 setup, ``g_band[3].u_delay_line/u_memory/u_macro/B_DOUT[7]`` to
       ``g_band[3].u_delay_line/read_data[7]$_DFF_P_/D``
     - +0.079
     - +0.260 hold, ``u_axi_regs/core_answer_rdata[10]$_DFF_P_/Q`` to
       ``u_axi_regs/s_axi_rdata[10]$_DFFE_PN0P_/D``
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
     - +0.288 hold, ``g_band[1].u_delay_line/write_addr[3]$_DFF_PN0_/Q`` to
       ``g_band[1].u_delay_line/u_memory/u_macro/A_ADDR[3]``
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
     - +0.093 hold, ``g_band[1].u_delay_line/out_data[13]$_DFF_PN0_/Q`` to
       ``g_band[1].u_delay_line/out_data[15]$_DFF_PN0_/SCD``

Pictures: ``r16_pfe_channel_spares.png`` and ``r16_achernar_pfe_spares.png`` (the spare cells on the
same placement), ``achernar_pfe_gds.png`` (this run's top GDS, ``make layout-picture``).

Manifest
--------

Written by ``make signoff`` (``build/views/achernar_pfe/manifest.txt``).

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.gds``
     - 73356182
     - ``9b85f203d21b258935bc05208c74fced52a540fd4377038fc48717b591c80630``
   * - ``build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.v``
     - 2696879
     - ``598f1fbf6aa8a7eaa477befd2537b181edc31e7d39ae8af40401096f9d51fabc``
   * - ``build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.spef``
     - 15756477
     - ``6e05770f9008972b173fe4e65f5f80b61f26948f6442f1d78c7addb9edff68ca``
   * - ``build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.gds``
     - 48078676
     - ``4877e35cb83b6fa1f0969af4cf4f85bff32a3e428f9fb5e246bb66a31c529fa4``
   * - ``build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.v``
     - 6896293
     - ``75b6829312c851f86faee209a2374d65dbdeac94300ad37a8d46a926967e0fa8``
   * - ``build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.spef``
     - 37085143
     - ``f88f3357adc49ea14f05dd7bc6e7ef384b99ebd22594912c94ec55f188ed61c0``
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
