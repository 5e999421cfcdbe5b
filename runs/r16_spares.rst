===========================================================================
r16: release 1.1, spare cells in both levels (build of the working tree)
===========================================================================

Date 2026-12-26. Release 1.0's flow (commit 05939fd) with spare cells added by the flow after global
placement (flow/scripts/spares.tcl, flow/scripts/spares_lib.tcl, flow/<level>/place_spares.tcl; the
specification's section Spare cells). Built on the build of release 1.0 in the working checkout:
the partition from its placement on, the top from its synthesis on (the partition's views changed),
with the default thread counts (4 to placement, 8 pinned from the clock tree on). This is not yet
the clean ``make signoff`` of one commit that release 1.1 needs; the layouts are those of commit
7d4787e's flow.

Spare cells
-----------

Groups of 14 cells (two NAND2, two inverters, NOR2, XNOR2, A21OI, MUX2, BUF_1, BUF_2, the scan flop
with reset, a tie-high and two tie-low cells), all inputs tied, outputs open, FIRM, gates and tie nets
``dont_touch``, the flop free with its clock tied low.

.. list-table::
   :header-rows: 1

   * - item
     - pfe_channel
     - achernar_pfe
   * - groups (14 cells each, every group whole)
     - 33: lane_rx, baseline, template, filter, resolver, photon, snapshot, histogram, regs, and
       grid_0_0 to grid_5_3
     - 14: axi, rate, bus0 to bus3, line0 to line3, band0 to band3
   * - spare cells / placed cells
     - 462 / 42,794 (1.08%)
     - 196 / 15,383 (1.27%)
   * - area
     - 5,807.9 um2
     - 2,464.0 um2
   * - leakage, typical corner, tied states
     - 73.1 nW of 7.842 uW (0.93%)
     - 31.0 nW of the top's own 4.873 uW (0.64%)
   * - farthest register from a spare flop
     - 178.1 um (limit 200)
     - 398.3 um (limit 450)
   * - farthest spare flop from a clock leaf with a free load
     - 194.8 um
     - 508.8 um
   * - largest offset from the anchor
     - 34.5 um (grid_3_3 to grid_5_3, moved off the histogram memory's keep-out)
     - 12.3 um (line1)

``make check-spares``: both levels PASS, every spare on the final layout where, as what and how
turned it was made. The floorplan check and the scan shift check count the spare flops apart (33 in
the partition, off the chains), and every functional flop is still on a chain.

Pictures: ``r16_pfe_channel_spares.png`` and ``r16_achernar_pfe_spares.png`` (cell density of the
final layouts, memories and partitions shaded, each spare cell a green square, pins red).

Passes
------

- First pass: the partition built to its ECO, then its sign-off stopped at the equivalence check:
  ``Cannot add cell `\spare_baseline_tiehi' because a signal with the same name was already
  created``. Each tie net had its tie cell's name, which the netlist then declared twice. The tie
  nets are now ``spare_<group>_hi``, ``_lo_a`` and ``_lo_b``, and the spare check fails on such a
  clash (seen on that first layout). The partition was built again from placement.
- Placement (partition): worst slack at placement -0.24 ns against release 1.0's -0.15 ns. The new
  worst path, ``addr_q[3]`` into ``u_regs/rdata[6]``, crossed the register block's read multiplexer
  with an A221OI and an O21AI driving 80 fF each (1.6 and 1.1 ns slew), which the tree step's repair fixed
  (+0.068 ns there). At global route the worst was -0.379 ns (release 1.0: -0.424 ns), on the same
  path as 1.0 (``u_template/acc[12]``). Detailed routing then began.
- Top: the ECO edit that split release 1.0's channel_ack repeater (``load_slew7242``) found no such
  cell. The flow's own report of the routed top listed one fanout violation, ``wire6995`` with 48
  loads (26 gates of the register bus stage and 22 partition pin diodes): ``flow/achernar_pfe/eco.mk``
  now splits it. No capacitance or slew violation; ``g_bus[2]``'s down_req net read 228.5 fF, and keeps
  its buffer.
- The top's first sign-off found no proof for the partition's GDS in its LVS (the partition's
  sign-off, in another folder, was still running when it started); run again after it.

Verdicts
--------

::

   SIGNOFF PASS pfe_channel: 32 passed; not applicable: levels, faults
   SIGNOFF PASS achernar_pfe: 33 passed; not applicable: faults

The top's passing run is its fourth on this layout: the first lacked the partition's LVS proof (above),
the second failed ``record`` only (runs/signoff.csv held 1.0's +0.817 ns; it now holds this run's
figures), the third could not read the block views, which were being written again beside it.

Sign-off's figures: partition setup +0.07376 ns, hold +0.074348 ns, cell area 551,820 um2, 38.825 mW
(release 1.0: +0.026194, +0.036436, 546,385 um2, 38.966 mW).

Worst slack against release 1.0
-------------------------------

Worst slack of every mode and corner, as sign-off reports it (ns; the worst max-delay check, setup or
recovery, and the worst min-delay check, hold or removal), release 1.0 (run r15) beside release 1.1
(this run), with the 1.1 path.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - max-delay 1.0
     - max-delay 1.1, path
     - min-delay 1.0
     - min-delay 1.1, path
   * - pfe_channel
     - func
     - slow
     - +0.026
     - +0.074 setup, ``u_template/index[1]$_DFFE_PN0P_/Q`` to ``u_template/acc[12]$_SDFFE_PP0P_/D``
     - +0.319
     - +0.260 hold, ``u_histogram/op_rdata[30]$_DFF_P_/Q`` to ``u_histogram/u_memory/u_macro/B_DIN[30]``
   * - pfe_channel
     - func
     - typ
     - +1.525
     - +1.520 setup, ``u_lane_rx/write_gray[4]$_DFFE_PN0P_/Q`` to ``u_lane_rx/u_sync/stage1[4]$_DFF_PN0_/D``
     - +0.164
     - +0.157 hold, ``u_lane_rx/capture_data[11]$_DFF_PN0_/Q`` to ``u_lane_rx/g_entry[5].stored[11]$_DFF_PN0_/D``
   * - pfe_channel
     - func
     - fast
     - +1.826
     - +1.823 setup, ``u_lane_rx/write_gray[4]$_DFFE_PN0P_/Q`` to ``u_lane_rx/u_sync/stage1[4]$_DFF_PN0_/D``
     - +0.070
     - +0.074 hold, ``u_lane_rx/capture_data[11]$_DFF_PN0_/Q`` to ``u_lane_rx/g_entry[5].stored[11]$_DFF_PN0_/D``
   * - pfe_channel
     - shift
     - slow
     - +22.664
     - +22.594 setup, ``scan_en`` to ``u_lane_rx/g_entry[2].u_entry_gate/u_gate/SCE``
     - +0.302
     - +0.260 hold, ``u_histogram/op_rdata[30]$_DFF_P_/Q`` to ``u_histogram/u_memory/u_macro/B_DIN[30]``
   * - pfe_channel
     - shift
     - typ
     - +25.536
     - +25.519 setup, ``scan_en`` to ``u_lane_rx/g_entry[2].u_entry_gate/u_gate/SCE``
     - +0.145
     - +0.157 hold, ``u_lane_rx/capture_data[11]$_DFF_PN0_/Q`` to ``u_lane_rx/g_entry[5].stored[11]$_DFF_PN0_/D``
   * - pfe_channel
     - shift
     - fast
     - +27.183
     - +27.172 setup, ``scan_en`` to ``u_lane_rx/g_entry[2].u_entry_gate/u_gate/SCE``
     - +0.036
     - +0.074 hold, ``u_lane_rx/capture_data[11]$_DFF_PN0_/Q`` to ``u_lane_rx/g_entry[5].stored[11]$_DFF_PN0_/D``
   * - achernar_pfe
     - func
     - slow
     - +0.817
     - +1.324 setup, ``g_band[3].u_delay_line/u_memory/u_macro/B_DOUT[7]`` to ``g_band[3].u_delay_line/read_data[7]$_DFF_P_/D``
     - +0.079
     - +0.260 hold, ``u_axi_regs/core_answer_rdata[10]$_DFF_P_/Q`` to ``u_axi_regs/s_axi_rdata[10]$_DFFE_PN0P_/D``
   * - achernar_pfe
     - func
     - typ
     - +1.873
     - +1.865 setup, ``lane0_data[18]`` to ``u_channel0/lane_data[18]``
     - +0.092
     - +0.175 output hold, ``g_band[3].u_delay_line/out_data[15]$_DFF_PN0_/Q`` to ``corr3_est[15]``
   * - achernar_pfe
     - func
     - fast
     - +1.823
     - +1.817 setup, ``lane0_data[18]`` to ``u_channel0/lane_data[18]``
     - +0.078
     - +0.018 output hold, ``g_band[3].u_delay_line/out_data[15]$_DFF_PN0_/Q`` to ``corr3_est[15]``
   * - achernar_pfe
     - shift
     - slow
     - +15.756
     - +15.865 setup, ``scan_en`` to ``u_channel2/scan_en``
     - +0.079
     - +0.288 hold, ``g_band[1].u_delay_line/write_addr[3]$_DFF_PN0_/Q`` to ``g_band[1].u_delay_line/u_memory/u_macro/A_ADDR[3]``
   * - achernar_pfe
     - shift
     - typ
     - +20.958
     - +21.004 setup, ``scan_en`` to ``u_channel2/scan_en``
     - +0.092
     - +0.179 hold, ``g_band[1].est_stage[28]$_DFF_P_/Q`` to ``g_band[1].est_stage[15]$_DFF_P_/SCD``
   * - achernar_pfe
     - shift
     - fast
     - +23.953
     - +23.958 setup, ``scan_en`` to ``u_channel2/scan_en``
     - +0.078
     - +0.093 hold, ``g_band[1].u_delay_line/out_data[13]$_DFF_PN0_/Q`` to ``g_band[1].u_delay_line/out_data[15]$_DFF_PN0_/SCD``

The partition's setup margin grew from +0.026 to +0.074 ns: the worst path is the same
(``u_template/index[1]`` into ``acc[12]``). The top's worst max-delay
check is now a setup check (+1.324 ns at g_band[3]'s delay line read data); the core reset's
recovery at the rate counters, 1.0's worst at +0.817 ns, reads +1.353 ns. The top's fast hold fell from
+0.078 to +0.018 ns, on the output hold of ``corr3_est[15]`` (the hand-off SDC's output delay).

Own checks
----------

Run on these layouts with the figures of the sign-off runs above (each check to its end):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - layout figures, TopMetal2 spacing
     - PASS, PASS
   * - spare cells (``make check-spares``), bad inputs (``make check-spares-bad``)
     - PASS at both levels; the bad copy fails on all four planted faults
   * - scan shift
     - PASS: partition 4 chains, 2,781 flops, 33 spare flops apart; top 20 chains, 13,561 flops
   * - four-state after reset
     - PASS: 2,842 samples of 9 outputs, none unknown (RTL and netlist)
   * - flat timing
     - PASS: setup func +0.074 ns slow, +1.791 ns fast, shift +18.663 / +25.532 ns; hold func +0.260
       ns slow, +0.046 ns fast, shift +0.258 / +0.074 ns (1.0: hold func fast +0.078 ns)
   * - clock tree
     - PASS: core_clk mean 5.333 ns flat (target 5.1 +/- 0.25 ns; 1.0: 5.167), 5.278 ns over the
       top's own registers, skew 0.493 ns (1.0: 0.414); lclk 1.336 ns, skew 0.394 ns; 146 spare flops'
       clock pins counted apart
   * - lane capture slack
     - PASS: setup at least 2.191 ns, hold at least 1.714 ns against the bare window
   * - block views' read-back
     - first FAIL: 138 of 433 setup figures at slow 5.3 ps under the layout's, over the 5 ps
       allowed; the clock reconvergence credit that a view cannot carry grew from 4.1 to 5.3 ps.
       The views session now takes the inputs' setup reference figures without that credit and
       prints it; then PASS, largest difference 2.1 ps slow, 0.9 ps fast. The views themselves did
       not change. Its bad input still fails.
   * - hand-off SDCs
     - first FAIL: the committed files (1.0's) differ from those generated on this layout in their
       representative register pins (six in func, four in shift, the constraints the same).
       Generated again and committed; then PASS, equal and read back in both modes
   * - integration figures
     - PASS, slow and fast

The core_clk mean sits 17 ps inside its band and the top's fast hold at +0.018 ns: the spares moved
neither directly (no spare is on a clock or data path), but the rebuilt top's tree and repair landed
differently.
