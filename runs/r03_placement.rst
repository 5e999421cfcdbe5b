=========================================
r03: both levels placed at 140 MHz, 6 taps
=========================================

Date 2026-12-24, RTL with ``TEMPLATE_TAPS`` = 6 (commit 539fb5d), the flow of commit 5295a8f, 7 threads,
``make views-pfe_channel place-achernar_pfe check-floorplan check-gate-bad`` in 16.5 minutes.

Partition ``pfe_channel``: 37,785 cells after synthesis (617,207 um2 with the two memories), 2,781 scan
flops in 4 chains (809, 809, 809 on core_clk and 354 on lclk), 21 clock gates. Outline 1,465 x 920 um
(core 1.33 mm2), placed utilization 50.5% against the 52% target, which the tree and hold buffers will
fill. The floorplan check read:

::

   utilization 50.5% (target 52%, accepted 46 to 55%)
   u_histogram/u_memory/u_macro RM_IHPSG13_2P_256x32_c2_bm_bist R0 at 756.96 777.79
   u_snapshot/u_memory/u_macro RM_IHPSG13_1P_256x48_c2_bm_bist MX at 863.52 3.78
   signal pins: 22 south, 115 north
   CHECK-PASS: floorplan and scan targets held

Placed timing, slow corner, func mode (scan_en 0), ideal clocks:

::

   wns max -0.09
   tns max -0.17
   wns min -0.68

The remaining setup misses all end at the resolver's correction terms (``u_pileup`` term registers):
the rho bank select, the Booth rows and the term register in one cycle. They are within the -0.36 ns
placement goal. Hold at the fast corner (-0.68 ns) is left to repair after the tree.

Top ``achernar_pfe``: 8,834 cells (406,483 um2 with the four delay lines), outline 5,936 x 1,179 um (5.0:1).
It placed against the partition's abstract and a Liberty view written from the placed partition with a
quick clock tree, one corner per session. Without that tree the view counted 8 to 10 ns of clock
insertion and the top showed -10.1 ns on every partition input. With it every functional path meets
(worst +1.16 ns on core_clk, +0.93 ns on the lane inputs, +2.33 ns on axi_clk). Hold before the tree:
-0.63 ns.

.. image:: pfe_channel_place.png

.. image:: achernar_pfe_place.png

Not run: clock tree, routing, the full sign-off of either level. The top's early sign-off was read on
an earlier 6,365 x 1,262 um build (lock, sdc, constrained and exceptions passed).
