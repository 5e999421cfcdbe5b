===========================================================================
r14: release 1.0 from one clean make signoff
===========================================================================

Date 2026-12-26. A clean checkout of commit 5f2d782 (RTL of commit 6be8b02), with an empty
``build/`` and the lock beside it, on a machine of 15 cores and 47 GB. One command, ``make signoff``,
with the default thread counts: 4 for synthesis, floorplan, placement and the views sessions, 8
(pinned) from the clock tree on and in each ECO, 2 for each own timing and hand-off session; the
sign-off command picks its own. Beside it, ``signoff run --release`` at both levels and ``make
check-antenna-strict``. Then ``make signoff`` again at commit 8680a4f on the same build.

Changes against run r13
-----------------------

- **Build edges.** The top's synthesis read the partition's routed views without waiting for them,
  so that a clean ``make signoff`` stopped at the top's first step. Its synthesis and floorplan stamps
  now hash those views and wait for them (``TOP_PARTITION_VIEWS``), and the block views wait for the
  top's ECO instead of calling make again. The views' read-back is its own target (``check-views``),
  run with the other own checks after both sign-offs, each to its end (``make -k``). Make writes
  the manifest. ECO edits moved from ``backend.mk``, which the earlier stages hash, to
  ``flow/<level>/eco.mk``, which only the ECO stage hashes.
- **Views read-back.** The slow view's ``axi_clk_out`` latency came back 7.6 ps late. The pin is
  written as inout, so that the timer keeps the AXI4-Lite arcs related to it, and as an inout its
  capacitance (6.4 fF, the port's own wire, already inside the arc) loaded its own arc: the table read
  at 6.4 fF gives exactly 4.9277 ns against 4.9201 ns. The view writer now gives it no capacitance.
  The bad-input test puts the 6.4 fF back and must fail on that latency.
- **Strict antenna.** The gate at (1643.1, 1075.0) um is delay line 1's memory input ``A_DIN[1]``,
  346 um from the placement buffer that drives it, 177.6 of its 210.5 on Metal3. The kit's deck
  passes it, so repair_antennas places nothing there. A new ECO edit kind (``diode PIN``) puts an
  ``sg13g2_antennanp`` beside the pin, and the top's ECO has one there.
- **Mutant survivors.** The bench gained a scan-capture section in the lanes run (the lane flops on
  core_clk through the lane clock mux, with the lanes' data and FRM inverted outside the valid
  window), a pile-up pattern on all four lanes in the saturation run (identical channels must give
  identical words), and minimum resets in mid-traffic with the first access after them.
- **Hand-off SDC read-back (found in this run).** The read-back compares each committed hand-off SDC
  with the effective constraints that its generator writes beside it, and a clean build had not run
  the generator: ``check-handoff-sdc`` failed on a missing input at both modes, so ``make signoff``
  ended with exit 2. Commit 8680a4f adds ``make check-handoff``, which runs the generator on the
  layout with its copies under ``build/``, requires the committed files to equal them, then reads
  them back; ``make signoff`` runs it in place of the bare read-back. A bad-input test changes one
  load in a copy of the committed files.
- **Figures.** The r13 records gave the top's func slow slack as +1.305 ns, which is the worst setup
  check alone; sign-off's worst max-delay check is the core reset's recovery at the rate counters,
  +0.817 ns. Corrected in the r13 record and the runs table.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - pfe_channel
     - achernar_pfe
   * - synthesis to placement (4 threads)
     - 01:13 to 01:22
     - 02:30 to 02:36
   * - clock tree to GDS (8 threads)
     - 01:22 to 02:04
     - 02:36 to 03:09
   * - ECO (8 threads)
     - 02:04 to 02:16
     - 03:09 to 03:21
   * - views and sign-off
     - 02:16 to 02:30
     - 03:21 to 03:40
   * - release run (``--release``), side by side
     - 02:30 to 02:43
     - 03:40 to 03:58
   * - strict antenna deck
     -
     - 03:21 to 03:48

The own checks ran from 03:40 to 04:03. ``make signoff`` took 170 minutes in all (01:13 to 04:03)
and ended with exit 2 on the hand-off SDC read-back (below). At commit 8680a4f, which changes
``checks/handoff.mk``, ``signoff.mk`` and a comment in ``flow/scripts/block_views_check.tcl``, ``make
signoff`` on the same build rebuilt no flow stage (they are stamped by content), wrote the block
views and the manifest again (that stage follows file dates, and the check script is among its
inputs), ran both sign-offs and every own check again, and passed end to end in 60 minutes (exit 0): SIGNOFF PASS at both levels and every own check.

The partition's release run started once its sign-off in make had ended, the top's once
the top's had, and the strict deck once the top's ECO had written its GDS, each beside the build.

Netlists and views repeat those of the incremental builds of the same flow byte for byte (the
committed views in ``views/`` equal the rebuilt ones, which sign-off's ``rebuilt`` check holds); the
GDS and SPEF files carry their write date, so their sums differ from run to run.

Verdicts
--------

::

   SIGNOFF PASS pfe_channel: 32 passed; not applicable: levels, faults
   SIGNOFF PASS pfe_channel: 32 passed; not applicable: levels, faults      (--release)
   SIGNOFF PASS achernar_pfe: 33 passed; not applicable: faults
   SIGNOFF PASS achernar_pfe: 33 passed; not applicable: faults             (--release)
   ANTENNA-STRICT PASS: 0 markers over 31 rules

Own checks (``make signoff``, after both sign-offs, ``make -k``):

.. list-table::
   :header-rows: 1

   * - check
     - clean run at 5f2d782
     - ``make signoff`` at 8680a4f
   * - layout figures, TopMetal2 spacing
     - PASS, PASS (no TopMetal2 line over 5 um)
     - PASS, PASS
   * - scan shift
     - PASS: partition 4 chains, 2,781 flops; top 20 chains, 13,561 flops
     - PASS, same figures
   * - four-state after reset
     - PASS: 2,842 samples of 9 outputs, none unknown (RTL and netlist)
     - PASS, same figures
   * - flat timing (func and shift, slow and fast)
     - PASS, all four sessions
     - PASS, all four sessions
   * - clock tree, lane capture slack
     - PASS, PASS
     - PASS, PASS
   * - block views' read-back
     - PASS: 433 figures each, largest difference 4.1 ps slow, 2.1 ps fast
     - PASS, same figures
   * - hand-off SDCs
     - FAIL: no effective SDC to compare with (generator not run)
     - PASS: committed files equal the layout's, read back in both modes
   * - integration figures
     - PASS, slow and fast
     - PASS, slow and fast


Worst slack
-----------

Worst slack of every mode and corner, as sign-off reports it (ns; the worst max-delay check, setup or
recovery, and the worst min-delay check, hold or removal), with its path.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - max-delay slack and path
     - min-delay slack and path
   * - pfe_channel
     - func
     - slow
     - +0.026 setup, ``u_template/index[1]$_DFFE_PN0P_/Q`` to ``u_template/acc[12]$_SDFFE_PP0P_/D``
     - +0.319 hold, ``reg_addr[0]`` to ``addr_q[0]$_DFF_PN0_/D``
   * - pfe_channel
     - func
     - typ
     - +1.525 setup, ``u_lane_rx/write_gray[4]$_DFFE_PN0P_/Q`` to ``u_lane_rx/u_sync/stage1[4]$_DFF_PN0_/D``
     - +0.164 hold, ``scan_in[0]`` to ``u_baseline/baseline[1]$_SDFFE_PP0P_/SCD``
   * - pfe_channel
     - func
     - fast
     - +1.826 setup, ``u_lane_rx/write_gray[4]$_DFFE_PN0P_/Q`` to ``u_lane_rx/u_sync/stage1[4]$_DFF_PN0_/D``
     - +0.070 hold, ``scan_in[0]`` to ``u_baseline/baseline[1]$_SDFFE_PP0P_/SCD``
   * - pfe_channel
     - shift
     - slow
     - +22.664 setup, ``scan_en`` to ``u_lane_rx/g_entry[2].u_entry_gate/u_gate/SCE``
     - +0.302 hold, ``reg_addr[0]`` to ``addr_q[0]$_DFF_PN0_/D``
   * - pfe_channel
     - shift
     - typ
     - +25.536 setup, ``scan_en`` to ``u_lane_rx/g_entry[2].u_entry_gate/u_gate/SCE``
     - +0.145 hold, ``scan_in[0]`` to ``u_baseline/baseline[1]$_SDFFE_PP0P_/SCD``
   * - pfe_channel
     - shift
     - fast
     - +27.183 setup, ``scan_en`` to ``u_lane_rx/g_entry[2].u_entry_gate/u_gate/SCE``
     - +0.036 hold, ``scan_in[0]`` to ``u_baseline/baseline[1]$_SDFFE_PP0P_/SCD``
   * - achernar_pfe
     - func
     - slow
     - +0.817 recovery, ``u_clock_reset/core_reset_q$_DFF_P_/Q`` to ``u_rate_counters/rate_total[133]$_DFF_PN0_/RESET_B``
     - +0.079 hold, ``g_band[1].u_delay_line/read_addr[1]$_DFF_PN0_/Q`` to ``g_band[1].u_delay_line/u_memory/u_macro/B_ADDR[1]``
   * - achernar_pfe
     - func
     - typ
     - +1.873 setup, ``lane0_data[18]`` to ``u_channel0/lane_data[18]``
     - +0.092 hold, ``g_band[1].u_delay_line/read_addr[1]$_DFF_PN0_/Q`` to ``g_band[1].u_delay_line/u_memory/u_macro/B_ADDR[1]``
   * - achernar_pfe
     - func
     - fast
     - +1.823 setup, ``lane1_data[15]`` to ``u_channel1/lane_data[15]``
     - +0.078 hold, ``g_band[1].u_delay_line/read_data[2]$_DFF_P_/Q`` to ``g_band[1].u_delay_line/read_data[3]$_DFF_P_/SCD``
   * - achernar_pfe
     - shift
     - slow
     - +15.756 setup, ``scan_en`` to ``u_channel2/scan_en``
     - +0.079 hold, ``g_band[1].u_delay_line/read_addr[1]$_DFF_PN0_/Q`` to ``g_band[1].u_delay_line/u_memory/u_macro/B_ADDR[1]``
   * - achernar_pfe
     - shift
     - typ
     - +20.958 setup, ``scan_en`` to ``u_channel2/scan_en``
     - +0.092 hold, ``g_band[1].u_delay_line/read_addr[1]$_DFF_PN0_/Q`` to ``g_band[1].u_delay_line/u_memory/u_macro/B_ADDR[1]``
   * - achernar_pfe
     - shift
     - fast
     - +23.953 setup, ``scan_en`` to ``u_channel2/scan_en``
     - +0.078 hold, ``g_band[1].u_delay_line/read_data[2]$_DFF_P_/Q`` to ``g_band[1].u_delay_line/read_data[3]$_DFF_P_/SCD``


Against run r13, only the top's fast hold moved: +0.083 to +0.078 ns, on delay line 1's read data
into its scan neighbour, a net beside the new diode that the ECO routed again. Everything else, at
both levels, reads the same to the picosecond.

.. list-table::
   :header-rows: 1

   * - figure
     - r13
     - r14
   * - top func slow, worst max-delay check
     - +0.817 ns (recorded as +1.305 ns, the worst setup check alone)
     - +0.817 ns
   * - top hold, worst (fast)
     - +0.083 ns
     - +0.078 ns
   * - strict antenna deck
     - one gate at 210.5
     - 0 markers
   * - block views' read-back
     - slow view fails (7.6 ps on ``axi_clk_out``'s latency)
     - both pass (4.1 ps slow, 2.1 ps fast)
   * - mutants, partition / top
     - 93% and 85% / 93% and 95%
     - 97% and 85% / 97% and 95%
   * - clean ``make signoff``
     - not run (stopped at the top's synthesis and at the views check)
     - runs end to end

Mutant survivors
----------------

Sign-off's draw leaves eight survivors. Two are now caught: partition 15 (core_clk inverted at the
lane clock mux's A1) by the lanes run's scan-capture section, and top 27 (bit 0 of ``a & b`` stuck at
1 in ``pfe_pileup``'s term) by the saturation run's pile-up pattern. No port sequence can tell the
other six from the design, and the bench says why beside its tests: partition 28 (a bin read writes
back the count the bin holds), 95 (``RHO_SHADOW_5`` during a computation, which the interface leaves
open), 106 and 107 and top 10 and 92 (registers whose input their own reset clears: the first core
edge of any reset clears them while every reader is still held). Both mutant checks pass: partition
29 of 30 and 17 of 20 (control), top 29 of 30 and 19 of 20.

Manifest
--------

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.gds``
     - 73147918
     - ``fd70402a5c48c776dc0b481e255106510acdf53a0c80e544cc907bdf220e4ada``
   * - ``build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.v``
     - 2716583
     - ``059ce65d7c034e37ab940bf1793df3252f1bfae402202799c8ad861bd89cc215``
   * - ``build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.spef``
     - 15775486
     - ``7eca10a3ca2d16d2f6b3b52669c4b2302a40fe371ef467ebeb85d8bed7860fa8``
   * - ``build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.gds``
     - 47831516
     - ``f13429315ea6dabcd7f6a287f4d4ebfb999c6a1bf31cedfec64429441fb456a3``
   * - ``build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.v``
     - 6853730
     - ``aa6c0a4a57a985e1cdf9bc98288a154ade996a883dd02a2c1a7b4f3a45312bed``
   * - ``build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.spef``
     - 36841867
     - ``142efcda95776df01e8b7fe24d229519986bec1ffbb5d03a59a744fdc82f39b6``
   * - ``flow/achernar_pfe/func.sdc``
     - 5273
     - ``d9947f826db6c86bb95ad115a456ad4097c8999038e42086da02000c85683237``
   * - ``flow/achernar_pfe/shift.sdc``
     - 2292
     - ``cef098eb5c01531dcb651b6285ff829f0b1416978f4c22f9447bb2353ae7947a``
   * - ``handoff/achernar_pfe_func.sdc``
     - 20361
     - ``828dce66723e9713d89c887d17b0742085663817ac4977305c40db72b5dc912e``
   * - ``handoff/achernar_pfe_shift.sdc``
     - 16657
     - ``ce1d3f5a9ecbf2cb9463a59b38bf0504367657ef0b436197c4e4c397e5199c4b``
   * - ``build/views/achernar_pfe/achernar_pfe.lef``
     - 52113
     - ``dd75b1189bbeaf89fc7415a4538ca51476d2b7f53e86a8509f749d5cd72c6051``
   * - ``build/views/achernar_pfe/achernar_pfe_slow.lib``
     - 233527
     - ``cc261db4ab559f41c8e02199ab8abc4688bec551861ee01e46881e44d2c93df1``
   * - ``build/views/achernar_pfe/achernar_pfe_fast.lib``
     - 233526
     - ``3faaaddf6ac43ebfafaa796990b56087b13fa9037560ef30ebb32ff11be7a6f3``
   * - ``build/views/pfe_channel/pfe_channel.lef``
     - 25526
     - ``cb5b371335c7b300b6d5f6eeaaf2af6bc33ea6847dd32c0c1e6a504fd9af0583``
   * - ``build/views/pfe_channel/pfe_channel_slow.lib``
     - 108365
     - ``1c75c5ee422bf50d7f2b357ce588e456f910cbf456c035c7bb0ba7e26bdebe44``
   * - ``build/views/pfe_channel/pfe_channel_fast.lib``
     - 108364
     - ``4e2362fe9353b8f2f95622d0d42b01d1da3b3631ae8dd4debc4d8b10194894a8``

Not run
-------

- One clean ``make signoff`` of one commit passing end to end: this run passed in the two steps
  above. The block views' stage follows file dates, not content.
- A top placed and routed against the partition's views after its ECO. The top is built against the
  views before it; sign-off times it with the views after it (0.23 ns apart on ``scan_out[3]``'s
  arcs, at most 8 ps elsewhere).
- The kit's extra DRC rules and the density check, which the release runs' notes say are not run at
  this size.

