===========================================================================
r15: release 1.0 from one clean make signoff of one commit
===========================================================================

Date 2026-12-26. A clean checkout of commit 05939fd (RTL of commit 6be8b02), with an empty
``build/`` and the lock beside it, on a machine of 15 cores and 47 GB. One command, ``make signoff``,
with the default thread counts: 4 for synthesis, floorplan, placement and the views sessions, 8
(pinned) from the clock tree on and in each ECO, 2 for each own timing and hand-off session; the
sign-off command picks its own. Beside it, ``signoff run --release`` at each level once its sign-off
in make had ended, and ``make check-antenna-strict`` once the top's ECO had written its GDS.

``make signoff`` ran end to end and ended with exit 0 in 174 minutes (05:33 to 08:27): both levels
built from the committed files, each mended by its scripted ECO, SIGNOFF PASS at both levels, and
every own check passed. This is the one clean run of one commit that run r14 gave in two steps.

Changes against run r14
-----------------------

- Commit 8680a4f (the hand-off SDCs are generated on the layout before their read-back, ``make
  check-handoff``), the documents and run records of a5a4820, and commit 05939fd: the stages that write
  the partition's views (placed and after its ECO), their committed copies and the top's block views
  follow their scripts by content (hash stamps, as the flow's stages do) instead of file dates. On
  the r14 build that change rewrote the views once, byte for byte equal, and left the top untouched
  (its synthesis stamp hashes the views' content); a second ``make`` and a change of file dates then
  rebuilt nothing.
- Nothing of the design, the constraints or the flow's stages changed: every worst slack below equals
  run r14's, path for path, and so do the netlists, the LEF and Liberty views and the own checks'
  figures. The GDS and SPEF files carry their write date, so their sums differ from r14's.

Build
-----

.. list-table::
   :header-rows: 1

   * - stage
     - pfe_channel
     - achernar_pfe
   * - synthesis to placement (4 threads)
     - 05:33 to 05:42
     - 06:54 to 06:57 (after the partition's views)
   * - clock tree to GDS (8 threads)
     - 05:42 to 06:24
     - 06:57 to 07:30
   * - ECO (8 threads)
     - 06:24 to 06:39
     - 07:30 to 07:40
   * - views and sign-off
     - 06:40 to 06:52
     - 07:41 to 08:00
   * - release run (``--release``), side by side
     - 06:52 to 07:04 (11 min)
     - 08:01 to 08:21 (20 min)
   * - strict antenna deck, side by side
     -
     - 07:40 to 08:13 (32 min)

The own checks ran from 08:00 to 08:27, each to its end (``make -k``).

Verdicts
--------

::

   SIGNOFF PASS pfe_channel: 32 passed; not applicable: levels, faults
   SIGNOFF PASS pfe_channel: 32 passed; not applicable: levels, faults      (--release)
   SIGNOFF PASS achernar_pfe: 33 passed; not applicable: faults
   SIGNOFF PASS achernar_pfe: 33 passed; not applicable: faults             (--release)
   ANTENNA-STRICT PASS: 0 markers over 31 rules
   make signoff: exit 0

Own checks (``make signoff``, after both sign-offs):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout figures, TopMetal2 spacing
     - PASS, PASS (no TopMetal2 line over 5 um)
   * - scan shift
     - PASS: partition 4 chains, 2,781 flops; top 20 chains, 13,561 flops, every chain shifted
   * - four-state after reset
     - PASS: 2,842 samples of 9 outputs, none unknown (RTL and netlist)
   * - flat timing (func and shift, slow and fast)
     - PASS, all four sessions (setup func +0.026 ns slow; hold func +0.079 ns slow)
   * - clock tree, lane capture slack
     - PASS, PASS (every lane at least 2.184 ns setup and 1.661 ns hold against the bare window)
   * - block views' read-back
     - PASS: 433 figures each, largest difference 4.1 ps slow, 2.1 ps fast
   * - hand-off SDCs (generated on the layout, equal to the committed files, read back)
     - PASS, both modes
   * - integration figures
     - PASS, slow and fast

Sign-off's figures: partition setup +0.026194 ns, hold +0.036436 ns, 38.966 mW; top setup
+0.81696 ns (the core reset's recovery at the rate counters), hold +0.077606 ns, 192.49 mW.

Mutant survivors
----------------

The draw and its survivors are those of run r14: partition 28, 95, 106 and 107, top 10 and 92, each
with the argument beside the bench's tests; both mutant checks pass at both levels.

Worst slack
-----------

Worst slack of every mode and corner, as sign-off reports it (ns; the worst max-delay check, setup or
recovery, and the worst min-delay check, hold or removal), with its path. Equal to run r14's.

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

Manifest
--------

Written by ``make signoff`` (``build/views/achernar_pfe/manifest.txt``).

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
