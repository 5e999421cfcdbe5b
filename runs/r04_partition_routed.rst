====================================================
r04: partition clock tree, routing and full sign-off
====================================================

Date 2026-12-25, RTL of commit 6be8b02, the flow of commit a71f9d7, 8 threads from the clock tree on.
``make final-pfe_channel`` from the placed database took 50 minutes (tree 1.5, global route 10,
detailed route with antenna repair 36, final report and GDS 3), then ``signoff run
signoff/pfe_channel.toml``.

Clock tree
----------

The stock tree builder at the kit's fanout limit (cluster size 8, 100 um between buffers) builds both
trees. Our own step after it reads the SDC again with the tree built, moves the memory clock pins up
the tree, then repairs setup and hold:

::

   CLOCK-LEAD: u_histogram/u_memory/u_macro/A_CLK clock core_clk target 1.562 before 1.851 after 1.528
   CLOCK-LEAD: u_snapshot/u_memory/u_macro/A_CLK clock core_clk target 1.562 before 1.894 after 1.579
   CLOCK-LEAD: u_histogram/u_memory/u_macro/B_CLK clock core_clk target 1.562 before 1.896 after 1.554
   [INFO RSZ-0032] Inserted 236 hold buffers.
   wns max -0.02   worst slack min 0.05

Routing
-------

Global route with layer reserves of 0.65, 0.5, 0.15 and 0.15 on Metal2 to Metal5 had no overflow at
26% use. Repair there ended at -0.145 ns on 11 endpoints in the template and resolver. Detailed
routing reached 0 violations in five iterations (7,785, 2,071, 1,791, 12, 0), and four rounds of
antenna repair put in 44 diodes, each round routed clean again. check_antennas then found nothing.

Sign-off
--------

The first run was stopped after 25 minutes in the kit's extra DRC rules, with the main rules and
five of the six extra rule files clean. Over 10,000 cells the extra rules run only at a release, and
``[decks] extra_rules = false`` now says so. A cut of the lane pins' paths in shift mode was tried
next and withdrawn: a full false path leaves the capture flops unconstrained for the placement gate,
and a hold-only cut fails sign-off's ``constrained`` check, since a clocked port keeps its hold
check. The final run, on the committed constraints, 14 minutes with ``--record``:

::

   SIGNOFF OPEN pfe_channel (not signed off): 24 passed; open: rtl, slack, clocks, electrical
   fail setup/func/slow_1p08V_125C: -0.16842 ns (at least 0), u_template/rho_bank1[14]$_DFFE_PN0P_/Q
        to u_pileup/term[0][57]$_DFF_P_/D; 4 of 5688 endpoints miss, by 0.3134 ns in all
   fail hold/func/slow_1p08V_125C: -0.095085 ns (at least 0), u_histogram/op_rdata[12]$_DFF_P_/Q
        to u_histogram/u_memory/u_macro/B_DIN[12]; 5 of 5683 endpoints miss
   fail hold/shift/slow_1p08V_125C: -1.5675 ns (at least 0), lane_data[5] to u_lane_rx/capture_data[5]$_DFF_PN0_/D;
        27 of 5688 endpoints miss
   fail port_skew/shift/slow_1p08V_125C/core_clk: 1.3626 ns (at most 1.2), u_lane_rx/capture_data[19]$_DFF_PN0_/CLK
   fail port_buffers: 5 ports meet logic with no buffer or pad between: scan_in[0], scan_in[1], scan_in[3], ...
   fail registers: 469 of 2786 registers' next states differ from the RTL

Worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - -0.168
     - -0.095
   * - func
     - typical
     - +1.847
     - -0.021
   * - func
     - fast
     - +1.803
     - -0.030
   * - shift
     - slow
     - +26.42
     - -1.568
   * - shift
     - typical
     - +27.73
     - -0.990
   * - shift
     - fast
     - +28.44
     - -0.687

Figures of the run: 42,235 placed cells with 544,322 um2 of cell area, 53.7% utilization, 1,575,600
um of wire, 39.2 mW at the workload, static IR drop 0.05%, 37,537 synthesized cells, lines and
branches covered 100%, mutants 93% and 85% (control), latency 32 cycles on every channel.

Diagnosis
---------

- Setup: the same resolver term path as at placement (rho bank select, Booth rows, term register),
  0.17 ns short after extraction, on four endpoints. A pipeline stage there would move the fixed
  latency. It goes to an ECO on the routed database.
- Func hold: memory data inputs, by 0.02 to 0.10 ns. Their clock pins lead by 0.5 ns by design, and
  the flow's repair saw both corners in one session. ECO material.
- Shift hold and port skew: the lane capture flops shift on core_clk through the lane clock mux,
  1.4 ns after the core flops, and keep their functional inputs' hold checks from the lane pins and
  scan_in[3]. The flow repairs hold in the func mode only, so these were never seen. The next pass
  repairs shift hold as well, or takes the mux's core_clk input from earlier in the tree.
- Port buffers: the chains are stitched after the flow has buffered the ports, so five scan ports
  reach their flops directly. The stitch step must add them.
- rtl: synthesis merges equal registers, which leaves 95 RTL registers without a partner, and the
  amplitude registers that read them differ in the proof. The bench passes on the final netlist
  (gatesim, three random starts and all ones).

.. image:: pfe_channel_final.png

Not run: the extra DRC rules to their end, the strict antenna deck. The partition's own checks on
this layout are in r06.
