=============================================
r07: partition on the frozen outline, closure
=============================================

Date 2026-12-25, RTL of commit 6be8b02. Synthesis, floorplan and placement with the flow of commit
485aacc, the clock tree to GDS with the flow of commit 2392fc7, both on 4 and 8 threads (placement
4, the tree onwards 8). The outline is the one fixed at RTL freeze, 1,483.20 x 942.68 um. Then
``signoff run signoff/pfe_channel.toml --record``, full, with the pending rows of this run.

What changed since r04
----------------------

- Synthesis maps every unpacked array to its own flops before ``memory_share`` and
  ``opt_mem_widen`` can fold a constant-address array into one wide word. The fold had renamed the
  resolver's registers (``peak_offset[1]`` became ``peak_offset[0][1]``), so the rtl proof paired
  them wrongly and left 469 registers unproved. The netlist keeps 2,781 flops; the partition grew
  by 76 cells.
- The tree builder had put delay cells ahead of the lane clock mux's core_clk input, so the lane
  chain shifted 1.4 ns after the core flops. That input now leads the core_clk mean by the depth of
  the lclk tree behind the mux (1.93 ns to 0.77 ns at the estimate). The FIFO entries' clock gates
  lead by the gates' own delay, so that gated and free lclk flops land together.
- Hold is repaired in shift mode after the tree (37 buffers), with the nets from the lane pins left
  alone, so that no hold buffer eats the capture window's setup margin.
- Repair keeps 0.1 ns of setup and hold margin. The tree's estimate counts each flop's insertion as
  the middle of its early and late arrival, and clock wires as Metal4. The final extraction uses the
  kit's own rules, as sign-off does.
- Scan ports get a buffer each after stitching.
- Constraints: hold is cut on the whole lclk to core_clk crossing, the Gray pointer into its first
  synchronizer stage is held to 2.4 ns (half a period less both trees' skew limits), the lane
  chain's end into ``scan_out[3]`` takes the scan inputs' 40 ns bound, and ``scan_en`` is free in
  shift mode with the test input budget.

Tool lines
----------

::

   CLOCK-LEAD: u_lane_rx/u_lane_clk_mux/u_mux/A1 clock core_clk target 0.737 before 1.933 after 0.769
   CLOCK-LEAD: u_histogram/u_memory/u_macro/A_CLK clock core_clk target 0.866 before 1.406 after 0.880
   CLOCK-GATES: lclk gated flops 0.944 free flops 0.616
   [INFO RSZ-0032] Inserted 277 hold buffers.          (func, both corners, after the tree)
   SHIFT-HOLD: 42 nets from lane_data[*] lane_frm kept
   [INFO RSZ-0032] Inserted 37 hold buffers.           (shift)
   Total  864634  219073  25.34%  0 / 0 / 0            (global route, no overflow)
   Number of violations = 7944, 2336, 1927, 17, 0      (detailed route, 27 minutes)
   Inserted 8 diodes; violations 94, 14, 8, 0          (antenna repair)

The sign-off run, 12 minutes:

::

   SIGNOFF OPEN pfe_channel (not signed off): 29 passed; open: electrical
   PASS  slack        36 of 36 items passed
   PASS  clocks       13 of 13 items passed
   PASS  rtl          7 of 7 items passed
   PASS  crossings    8 of 8 items passed
   PASS  drc, lvs, routing, antenna, grid, ir, gatesim, equiv, coverage, mutants, power
   OPEN  electrical   capacitance/func/slow_1p08V_125C: u_snapshot/u_memory/u_macro/A_DOUT[38] 72.13 fF (at most 64)

Worst slack by mode and corner (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup
     - hold
   * - func
     - slow
     - +0.027
     - +0.305
   * - func
     - typical
     - +1.921
     - +0.172
   * - func
     - fast
     - +1.852
     - +0.075
   * - shift
     - slow
     - +23.05
     - +0.066
   * - shift
     - typical
     - +25.78
     - +0.048
   * - shift
     - fast
     - +27.35
     - +0.038

Figures of the run: 37,613 synthesized cells, 42,257 cells in the final netlist (25 of them diodes),
545,460 um2 of cells, 1,589,300 um of wire, 39.0 mW at the workload (typical corner), static IR
drop 0.059% on VDD and 0.068% on VSS,
lines and branches covered 100%, latency 32 cycles on every channel.

Diagnosis
---------

- The resolver's setup path (rho bank select through the Booth rows into the term register) now
  meets by 27 ps. In r04 it ended on ``nand2_1`` cells driving 56 to 78 fF of wire; this run's repair
  worked to a 0.1 ns margin at the tree and at global route, and the path was not read further.
- The r04 holds into the memories are gone with the margin, and shift hold with the mux's new
  input.
- One memory output (snapshot ``A_DOUT[38]``) drives 72 fF after extraction, over the macro pin's
  64 fF. The partition repairs load with no margin; the top repairs with 20%. The fix is that margin,
  not yet built: it stays in ``signoff/pending``.

.. image:: pfe_channel_final.png

Not run: the kit's extra DRC rules (a release runs them), the strict antenna deck (the top's GDS
holds the partition).
