====================================================
r01: trial synthesis of the partition and TEMPLATE_TAPS
====================================================

Date 2026-12-24, commit fa371d9 (the first complete partition RTL).

We synthesized ``pfe_channel`` alone at 6, 8 and 10 taps with Yosys (``read_slang -G TEMPLATE_TAPS=N``,
``synth -flatten -booth`` with the Kogge-Stone adder map, ``dfflibmap`` and ``abc -D 7143`` on the slow
Liberty), memories as black boxes, before scan. The flow's own synthesis at 8 taps, which maps for delay
with the team's ABC script, was run alongside.

.. list-table::
   :header-rows: 1

   * - TEMPLATE_TAPS
     - cells (trial map)
     - cells (flow map, delay script)
   * - 6
     - 22,081
     - not run
   * - 8
     - 27,531
     - 50,568
   * - 10
     - 33,152
     - not run

Diagnosis. The plan puts the partition at 18,000 cells. Every tap count lies above it. The per-unit
synthesis at 8 taps shows where the cells go: the resolver about 21,000 (14 multipliers of 15 x 12 bits
and two exact correction windows), the matched filter about 7,800, the baseline restorer 1,800, the
template unit 2,300 and the estimator 2,100. The second iteration's subtraction alone costs 8,000 to
9,000 cells. Template length scales the filter and both resolver iterations, so it moves the count most,
as the requirements expect.

Decision. ``TEMPLATE_TAPS`` = 6, the count nearest 18,000. The filter, the resolver depth (8 cycles)
and the vectors follow. The partition is still about 4,000 cells over the plan at the trial map, and
the flow's delay map adds more: the size stays an open item until the flow maps non-critical logic for
area.

The trial script was ``build/scratch/taps`` (not kept): the commands above are all it held.
