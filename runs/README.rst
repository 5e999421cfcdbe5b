====
Runs
====

One row per decisive run. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.21 ns
setup uncertainty, read in the func mode; before the tree with ideal clocks and the fast corner for
hold, from r04 on extracted by the sign-off run (its worst max-delay check, setup or recovery) with
the worst hold of all corners. Area is the
synthesized cell area with the memories up to r03, the routed cell area with the memories from r04.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - r01
     - pfe_channel
     - trial synthesis at 6, 8 and 10 taps
     -
     -
     -
     -
     -
     - 22,081 / 27,531 / 33,152
     -
   * - r02
     - pfe_channel
     - placement, 8 taps, not timing-driven
     - -2.12
     - -330.6
     - not read
     - not routed
     - not run
     - 50,568
     - not kept
   * - r02
     - pfe_channel
     - placement, 8 taps, timing-driven
     - -0.07
     - -0.09
     - not read
     - not routed
     - not run
     - 50,568
     - not kept
   * - r03
     - pfe_channel
     - placement, 6 taps, 1,465 x 920 um
     - -0.09
     - -0.17
     - -0.68
     - not routed
     - not run
     - 37,785
     - 617,207
   * - r03
     - achernar_pfe
     - placement, 5,936 x 1,179 um, partition views with a quick tree
     - met (worst +1.16)
     - 0.00
     - -0.63
     - not routed
     - not run
     - 8,834
     - 406,483
   * - r04
     - pfe_channel
     - routed, GDS, full sign-off: SIGNOFF OPEN
     - -0.168
     - -0.31
     - -0.095 (func), -1.57 (shift)
     - 0
     - 0
     - 42,235 placed
     - 711,439
   * - r05
     - achernar_pfe
     - three attempts: tree (axi_clk hold), global route (GRT-0232), routed with the scan ports of partition 3
     - met
     - 0.00
     - -0.368 (func)
     - 1 to 2 tracks on Metal3 (attempt 2), then 0
     - not run
     - not kept
     - not kept
   * - r06
     - achernar_pfe
     - routed against the routed partition, GDS, full sign-off: SIGNOFF OPEN
     - met
     - 0.00
     - -0.233 (func), -5.14 (shift)
     - 0
     - 0
     - 13,015 placed
     - 5,892,335 (with the partitions)

   * - r07
     - pfe_channel
     - frozen outline, routed, GDS, full sign-off: SIGNOFF OPEN (electrical only)
     - +0.027
     - 0.00
     - +0.038 (shift, fast)
     - 0
     - 0
     - 42,257 in the netlist
     - 712,577

   * - r08
     - achernar_pfe
     - frozen outline, routed, GDS, full sign-off: SIGNOFF FAIL (see the record)
     - +0.209
     - 0.00
     - -0.130 (func), -0.965 (shift)
     - 0
     - 0
     - 8,826 synthesized
     - 299,694 (top cells)
   * - r09
     - achernar_pfe
     - tree-step fixes, stopped at global route (GRT-0232 after repair)
     - -3.226 at global route
     - not read
     - not read
     - 0, then congestion
     - not run
     - not kept
     - not kept

   * - r10
     - achernar_pfe
     - slow-corner root stage, GDS, partial sign-off (timing, clocks, electrical)
     - +0.272
     - 0.00
     - -1.064 (func, memory addresses)
     - 0
     - not run
     - not kept
     - not kept

   * - r11
     - pfe_channel
     - GDS, full sign-off (20% load margin)
     - +0.084
     - 0.00
     - +0.038
     - 0
     - 0
     - 37,613 synthesized
     - 5.455e5 (cells)
   * - r11
     - achernar_pfe
     - tree step reworked, four trials at global route, the last one routed, partial sign-off (slack, clocks, electrical)
     - +0.923
     - 0.00
     - +0.001
     - 0
     - not run
     - not kept
     - not kept
   * - r12
     - pfe_channel
     - GDS, full sign-off, SIGNOFF PASS (35% load margin); release run SIGNOFF PASS
     - +0.046
     - 0.00
     - +0.033
     - 0
     - 0
     - 37,613 synthesized
     - 545,577 (cells)
   * - r12
     - achernar_pfe
     - GDS, full sign-off, SIGNOFF PASS; release run SIGNOFF PASS
     - +1.073
     - 0.00
     - +0.071
     - 0
     - 0
     - 8,826 synthesized
     - 302,243 (top cells)
   * - r13
     - pfe_channel
     - GDS and scripted ECO (two delay cells), full sign-off on the ECO, SIGNOFF PASS
     - +0.026
     - 0.00
     - +0.036
     - 0
     - 0
     - 37,613 synthesized
     - 546,385 (cells)
   * - r13
     - achernar_pfe
     - GDS and scripted ECO (four buffers, 7 diodes), full sign-off on the ECO, SIGNOFF PASS
     - +0.817
     - 0.00
     - +0.079
     - 0
     - 0
     - 8,826 synthesized
     - 304,357 (top cells)
   * - r14
     - pfe_channel
     - release 1.0: clean ``make signoff`` (5f2d782, then 8680a4f on its build), SIGNOFF PASS; release run SIGNOFF PASS
     - +0.026
     - 0.00
     - +0.036
     - 0
     - 0
     - 37,613 synthesized
     - 546,385 (cells)
   * - r14
     - achernar_pfe
     - release 1.0: same run, ECO with the band diode, SIGNOFF PASS; release run SIGNOFF PASS
     - +0.817
     - 0.00
     - +0.078
     - 0
     - 0
     - 8,826 synthesized
     - 304,362 (top cells)
   * - r15
     - pfe_channel
     - release 1.0: one clean ``make signoff`` of 05939fd, exit 0 in 174 min, SIGNOFF PASS; release run SIGNOFF PASS
     - +0.026
     - 0.00
     - +0.036
     - 0
     - 0
     - 37,613 synthesized
     - 546,385 (cells)
   * - r15
     - achernar_pfe
     - release 1.0: same run, SIGNOFF PASS; release run SIGNOFF PASS; strict antenna 0 markers
     - +0.817
     - 0.00
     - +0.078
     - 0
     - 0
     - 8,826 synthesized
     - 304,362 (top cells)
   * - r16
     - pfe_channel
     - release 1.1 build with spare cells (462), on 1.0's build; SIGNOFF PASS
     - +0.074
     - 0.00
     - +0.074
     - 0
     - 0
     - 37,613 synthesized
     - 551,817 (cells)
   * - r16
     - achernar_pfe
     - same run, spare cells (196), ECO edits for this layout; SIGNOFF PASS
     - +1.324
     - 0.00
     - +0.018
     - 0
     - 0
     - 8,826 synthesized
     - 302,990 (top cells)
   * - r17
     - pfe_channel
     - release 1.1: one clean ``make signoff`` of 5a6b2b3, exit 0 in 163 min, SIGNOFF PASS; release run SIGNOFF PASS
     - +0.074
     - 0.00
     - +0.074
     - 0
     - 0
     - 37,613 synthesized
     - 551,817 (cells)
   * - r17
     - achernar_pfe
     - same run, SIGNOFF PASS; release run SIGNOFF PASS; strict antenna deck FAIL, 2 gates (215.0, 200.01)
     - +1.324
     - 0.00
     - +0.018
     - 0
     - 0
     - 8,826 synthesized
     - 302,990 (top cells)
   * - r18
     - pfe_channel
     - release 1.1: r17's build at 536870f (ECO diodes at both gates), each ECO and all after it again, ``make signoff`` exit 0, SIGNOFF PASS; release run SIGNOFF PASS
     - +0.074
     - 0.00
     - +0.074
     - 0
     - 0
     - 37,613 synthesized
     - 551,828 (cells)
   * - r18
     - achernar_pfe
     - same run, SIGNOFF PASS; release run SIGNOFF PASS; strict antenna deck PASS, 0 markers
     - +1.324
     - 0.00
     - +0.018
     - 0
     - 0
     - 8,826 synthesized
     - 302,996 (top cells)
   * - r19
     - pfe_channel
     - release run of 1.1: one clean ``make signoff`` of c16a05e (flow of 536870f), exit 0 in 165 min, SIGNOFF PASS; release run SIGNOFF PASS; layouts equal to r18's
     - +0.074
     - 0.00
     - +0.074
     - 0
     - 0
     - 37,613 synthesized
     - 551,828 (cells)
   * - r19
     - achernar_pfe
     - same run, SIGNOFF PASS; release run SIGNOFF PASS; strict antenna deck PASS, 0 markers
     - +1.324
     - 0.00
     - +0.018
     - 0
     - 0
     - 8,826 synthesized
     - 302,996 (top cells)
   * - r20
     - pfe_channel
     - release 1.2 (mended start and COMMIT strobes): rebuilt from an empty ``build/``, three ECO rounds, SIGNOFF PASS (``make signoff`` at 274c08d); release run SIGNOFF PASS
     - +0.014
     - 0.00
     - +0.083
     - 0
     - 0
     - 37,728 synthesized
     - 549,400 (cells)
   * - r20
     - achernar_pfe
     - same run, two ECO rounds (the second for the flat core_clk skew), SIGNOFF PASS (``signoff run`` at c910513); release run SIGNOFF PASS; strict antenna deck PASS, 0 markers
     - +1.130
     - 0.00
     - +0.010
     - 0
     - 0
     - 8,786 synthesized
     - 303,324 (top cells)

Records: ``r01_taps_trial.rst``, ``r02_timing_driven.rst``, ``r03_placement.rst``,
``r04_partition_routed.rst``, ``r05_top_first_route.rst``, ``r06_top_routed.rst``,
``r07_partition_closure.rst``, ``r08_top_frozen_outline.rst``,
``r09_top_tree_fix_attempt.rst``, ``r10_top_root_stage_attempt.rst``,
``r11_tree_step_rework.rst``, ``r12_both_levels.rst``, ``r13_views_and_feeds.rst``,
``r14_release.rst``, ``r15_release.rst``,
``r16_spares.rst``, ``r17_release.rst``, ``r18_release.rst``, ``r19_release.rst``,
``r20_release.rst``. Sign-off figures of the last full run (r20, release 1.2) are in ``signoff.csv``;
release 1.1's (r19) are in it at commit 6d6c52b and release 1.0's (r15) at commit 05939fd.
