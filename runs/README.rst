====
Runs
====

One row per decisive run. Timing is at the slow corner (1.08 V, 125 C) with 5% derates and 0.21 ns
setup uncertainty, ideal clocks before the tree, read in the func mode. Hold is at the fast corner.
Area is the synthesized cell area with the memories.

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

Records: ``r01_taps_trial.rst``, ``r02_timing_driven.rst``, ``r03_placement.rst``.
