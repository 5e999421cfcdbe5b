===========================================================================
r19: release 1.1 from one clean make signoff of one commit
===========================================================================

Date 2026-12-26. A clean checkout of commit c16a05e, with an empty ``build/`` and the lock beside it,
on a machine of 15 cores and 47 GB. Commit c16a05e holds release 1.1's flow, ECO edits and committed
views as commit 536870f has them (the ECO diodes of 60e6667 included); it adds records and documents
only. One command, ``make signoff``, with the default thread counts: 4 for synthesis, floorplan,
placement and the views sessions, 8 (pinned) from the clock tree on and in each ECO, 2 for each own
timing and hand-off session. Beside it, ``signoff run --release`` at each level once its sign-off in
make had ended, and ``make check-antenna-strict`` once the top's ECO had written its GDS.

``make signoff`` ran from 16:42 to 19:28 and ended with exit 0 in 165 minutes: both levels built
from the committed files, each mended by its scripted ECO, SIGNOFF PASS at both levels, and every own
check passed. Both release runs passed, and the strict antenna deck found no marker. This is the
release run of 1.1.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - pfe_channel
     - achernar_pfe
   * - synthesis to placement (4 threads)
     - 16:42 to 16:50
     - 17:57 to 18:01 (after the partition's views)
   * - clock tree to GDS (8 threads)
     - 16:50 to 17:25
     - 18:01 to 18:32
   * - ECO (8 threads)
     - 17:25 to 17:42
     - 18:32 to 18:40
   * - views and sign-off
     - 17:42 to 17:55
     - 18:40 to 18:57
   * - release run (``--release``), side by side
     - 17:56 to 18:07 (11 min), exit 0
     - 18:58 to 19:16 (18 min), exit 0
   * - strict antenna deck, side by side
     - 
     - 18:40 to 19:06 (26 min), exit 0

The own checks ran from 18:57 to 19:28, each to its end (``make -k``). The partition's ECO took 17
minutes, against 11 in run r17: the diode that commit 60e6667 adds reroutes its net, and each
detailed route of an ECO reruns the router's first passes.
Verdicts
--------

::

   SIGNOFF PASS pfe_channel: 32 passed; not applicable: levels, faults
   SIGNOFF PASS achernar_pfe: 33 passed; not applicable: faults
   SIGNOFF PASS pfe_channel: 32 passed; not applicable: levels, faults   (--release)
   SIGNOFF PASS achernar_pfe: 33 passed; not applicable: faults   (--release)
   ANTENNA-STRICT PASS: 0 markers over 31 rules
   make signoff: exit 0

Against run r18
---------------

Run r18 built release 1.1's layouts on run r17's clean build of 5a6b2b3, running each ECO and all
after it again at 536870f. This run built every stage from an empty ``build/``.

Equal to run r18's byte for byte (``cmp``): the partition's placed, clock-tree and final (after its
ECO) databases and its final netlist; the top's placed and clock-tree databases and its final
netlist; and the 10 LEF and Liberty views under ``build/views``.
The top's final database (after its ECO) differs from run r18's in its bytes, but the DEF written
from each (``write_def`` in OpenROAD) is equal byte for byte, so the layout it holds is the same.

Every numeric figure in both levels' sign-off reports equals run r18's (run times left out), and so
does every figure that the own checks print (292 FIGURE lines).

Own checks
----------

``make signoff``, after both sign-offs, each to its end (``make -k``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout figures, TopMetal2 spacing
     - PASS, PASS
   * - spare cells
     - PASS at creation and on the final layout, both levels (partition 33 groups, 462 cells; top 14
       groups, 196 cells; each spare compared with its creation record on the final layout)
   * - scan shift
     - PASS: partition 4 chains, 2,781 flops; top 20 chains, 13,561 flops; every chain shifted. Spare
       flops on no chain, counted apart: 33 in the partition, 146 at the top
   * - four-state after reset (RTL, netlist)
     - PASS, PASS: 2,842 samples of 9 outputs, none unknown, on RTL and on the final netlists
   * - flat timing (func and shift, slow and fast)
     - PASS in all four sessions: setup func +0.074 ns slow, +1.791 ns fast, shift +18.663 /
       +25.532 ns; hold func +0.260 ns slow, +0.046 ns fast, shift +0.258 / +0.074 ns
   * - clock tree, lane capture slack
     - PASS; PASS (three sessions): core_clk mean 5.333 ns flat, 5.278 ns over the top's own
       registers, skew 0.493 ns; lclk 1.336 ns, skew 0.394 ns; every lane at least 2.191 ns setup and
       1.714 ns hold against the bare window
   * - block views' read-back
     - PASS: 433 figures each view, largest difference 2.1 ps slow, 0.9 ps fast, none failed
   * - hand-off SDCs (generated on the layout, equal to the committed files, read back)
     - PASS, both modes
   * - integration figures (slow, fast)
     - PASS, PASS

Sign-off's figures: partition setup +0.07376 ns, hold +0.074348 ns, 38.825 mW;
top setup +1.324 ns, hold +0.0183 ns, 191.887 mW.

Spare cells
-----------

``make check-spares`` on the final layouts after their ECOs.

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

Picture: ``achernar_pfe_gds.png``, the top's GDS of release 1.1 (``make layout-picture`` on this
run's GDS wrote a PNG equal byte for byte to the one committed from run r18).

Manifest
--------

Written by ``make signoff`` (``build/views/achernar_pfe/manifest.txt``). The GDS and SPEF files carry
their write date, so their sums change from run to run; the netlists and views repeat.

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
