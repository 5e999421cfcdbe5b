=====================================================
r02: timing-driven global placement of the partition
=====================================================

Date 2026-12-24, partition RTL at 8 taps (commit fa371d9), outline 1,720 x 1,120 um, flow map with the
team's delay script (50,568 cells).

The first placement ran with ``GPL_TIMING_DRIVEN = 0``, as the kit's notes advise when scan flops are in
the netlist. The placed slow-corner timing was far off:

::

   wns max -2.12
   tns max -330.6

The worst paths left the resolver's wide fan-outs (the amplitude and bank select feeding seven
multipliers in each iteration) over long wires: one net had a chain of 15 buffers, another gate drove
100 fF. The placer had spread the resolver's cone across the core because it saw no timing.

Fix. Timing-driven global placement (``GPL_TIMING_DRIVEN = 1``). The kit's concern is the scan chain
order, which does not arise here because the chains are stitched only after global placement
(``flow/scripts/scan_stitch.tcl``).

.. list-table::
   :header-rows: 1

   * - setting
     - WNS (ns)
     - TNS (ns)
   * - not timing-driven
     - -2.12
     - -330.6
   * - timing-driven
     - -0.07
     - -0.09

We also compared ABC scripts on the same RTL: the team's delay script gave 50,568 cells and -2.12 ns
(not timing-driven), the flow's stock speed script 38,417 cells and -3.78 ns. The delay script stayed.
Hold was not read in this run.
