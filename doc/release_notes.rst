===========================
Achernar-PFE release notes
===========================

Release 1.0 is the hard block ``achernar_pfe`` with its channel partition ``pfe_channel`` placed four
times, from the RTL frozen at commit 6be8b02, on the outline fixed at RTL freeze (die 6,008.92 x
1,201.68 um, partition 1,483.20 x 942.68 um), at commit 05939fd. It is the release run r15: a clean
checkout of that commit ran ``make signoff``, every level from the committed files to GDS, each
mended by its scripted ECO, sign-off at both levels and every own check, end to end with exit 0 in
174 minutes. ``signoff run --release`` at both levels and ``make check-antenna-strict`` ran on that
build. Every figure below is from run r15; they equal run r14's, which reached the same layout in two
steps (commits 5f2d782 and 8680a4f).

Release 1.1, in progress: spare cells
=====================================

Release 1.1 is release 1.0 with spare cells designed into both levels, so that a functional fix found
after tape-out can be made in the metal and via masks alone. Release 1.0 stays at commit 05939fd, from
which it rebuilds. Against it, 1.1 changes:

- **Spare cells** (specification, section Spare cells): 33 groups of 14 cells in the partition (one
  at each unit, 24 in a 6 x 4 spread) and 14 at the top (AXI slave, rate counters, register bus
  stages, delay lines, band), about 1% of each level's placed cells, created after global placement,
  legally placed and FIRM, gates and tie nets ``dont_touch``, flops free with their clocks tied low.
  The RTL is unchanged.
- **Checks**: ``make check-spares`` (each group whole, tied, in place, and unchanged from its creation
  to the final layout, with the spares' leakage and reach), the floorplan check's spare section and
  its bad inputs; the scan shift check, the floorplan check, the placement gate and the clock tree
  check count spare flops apart, and still fail on any functional flop off a chain or unclocked.
- **Top ECO**: the channel_ack repeater that the ECO splits is ``wire6995`` (48 loads) in this
  layout.
- **Hand-off**: the partition's and the block's Liberty views change (their timing); their LEFs, the
  hand-off SDCs and the pin orders do not (``doc/pin_order.rst``: no pin moved).

The layouts of 1.1 are built (run r16, on the build of 1.0 in the working checkout): SIGNOFF PASS at
the partition (32 checks) and at the top (33 checks), every own check and every spare check passing. Worst slack
against 1.0, from run r16: partition func slow setup +0.074 ns (1.0: +0.026), hold +0.074 ns (1.0:
+0.036); top func slow +1.324 ns setup (1.0: +0.817 recovery), fast hold +0.018 ns on the output hold
of ``corr3_est[15]`` (1.0: +0.078). The full table is in ``runs/r16_spares.rst``.

Not yet run for 1.1: the clean ``make signoff`` of one commit, ``signoff run --release`` at both
levels and ``make check-antenna-strict`` on its GDS. Until then the README's table, these notes'
sections below and the integration notes are those of release 1.0 (run r15).

Release 1.0: runs and verdicts
==============================

.. list-table::
   :header-rows: 1

   * - level
     - run
     - verdict
   * - pfe_channel
     - r15, ``make signoff``
     - SIGNOFF PASS: 32 checks pass, frozen among them
   * - pfe_channel
     - r15, ``signoff run --release``
     - SIGNOFF PASS: 32 checks pass, record among them
   * - achernar_pfe
     - r15, ``make signoff``
     - SIGNOFF PASS: 33 checks pass, levels and frozen among them
   * - achernar_pfe
     - r15, ``signoff run --release``
     - SIGNOFF PASS: 33 checks pass, record among them

Every own check that ``make signoff`` runs passed: layout figures, TopMetal2 spacing, scan shift and
four-state simulations, flat timing, clock tree, lane capture slack, the block views' read-back, the
hand-off SDCs read back on the layout, and the integration figures. The strict antenna deck (``make
check-antenna-strict``) on the top's GDS: no marker over 31 rules.

Worst slack
===========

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


Figures
=======

Every figure of the README's targets table is from run r15; the table there names the check that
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
Partition 15 and top 27 are caught by the lanes and saturation runs. Both mutant checks pass.

The block views' setup figures read 4.1 ps (slow) and 2.1 ps (fast) below the layout's: the full
design removes clock reconvergence pessimism between ``axi_clk_out`` and the AXI4-Lite registers,
which a view cannot carry. The read-back allows 5 ps.

Not run
=======

- The top was placed and routed against the partition's views from before the partition's ECO;
  sign-off timed it with the views after it (0.23 ns apart on ``scan_out[3]``'s arcs, at most 8 ps
  elsewhere). A top built against the later views was not run.
- The release runs' notes say that the kit's extra DRC rules were not run (a release of over 10,000
  cells) and that density was not checked.

Views and manifest
==================

The manifest of release 1.0 that ``make signoff`` wrote in run r15
(``build/views/achernar_pfe/manifest.txt``). Release 1.0's LEF and Liberty views are those committed
in ``views/`` at commit 05939fd, where they equal the rebuilt ones byte for byte; ``views/`` now holds
release 1.1's (run r16), whose LEFs are the same. The GDS and SPEF files carry their write date, so
their sums change from run to run; the netlists repeat.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - SHA-256
   * - ``build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.gds``
     - 73147918
     - ``361c2cfbb1d6814a0444f51e093520e3b2a8b35155ccfab7cc64bccfdb874788``
   * - ``build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.v``
     - 2716583
     - ``059ce65d7c034e37ab940bf1793df3252f1bfae402202799c8ad861bd89cc215``
   * - ``build/flow/achernar_pfe/results/ihp-sg13g2/achernar_pfe/eco/6_final.spef``
     - 15775486
     - ``9d419f3205d2c936bdb796019827b3c40b9f44f511e0d0a854bf2ea0ca562abc``
   * - ``build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.gds``
     - 47831516
     - ``e4b2dde8d188abf0de32018d3f52af43a24bfb08e547d9eada3b53eaab6015e6``
   * - ``build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.v``
     - 6853730
     - ``aa6c0a4a57a985e1cdf9bc98288a154ade996a883dd02a2c1a7b4f3a45312bed``
   * - ``build/flow/pfe_channel/results/ihp-sg13g2/pfe_channel/eco/6_final.spef``
     - 36841867
     - ``794ccc09816436933007d75e3dbc256177b13f0bf9ed5c8cc7d18136e7bf6b1e``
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
