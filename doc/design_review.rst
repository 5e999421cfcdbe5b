=============
Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete
cases through it: ordinary traffic, limits and mode changes, and the timing, area and latency budgets.
A second review of the plan and the requirements added five cases (R2-1 to R2-5). Each row gives the
failing case, its severity, the change made, and the bench run (``+test=NAME``), script or flow run that
covers it. Bench runs are those of the top-level testbench, except where the partition bench is named.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - The first lane's FRM word waits 8 to 14 cycles for the start strobe while words keep arriving.
       An 8-entry FIFO loses it, a deeper one breaks the 36-cycle latency, and a lane whose FRM never
       comes blocks all four.
     - high
     - The write side discards words until FRM and writes it at address 0. The start strobe loads every
       read pointer with one constant K, so the round trip's words are skipped. 16 entries, lane mask,
       sticky overflow, underflow, slip and missing-FRM flags. A start that a LANE_MASK write releases
       keeps the round trip's pointer phase.
     - ``lanes``, ``workload`` (occupancy and latency per channel), ``frm``, ``mask_start``,
       ``mask_framed``, ``start_phase``, ``mask_zero_reset``
   * - DR-2
     - The processor builds its own 70 MHz from core_clk in the opposite phase, and its inputs arrive
       after our axi_clk edge.
     - high
     - The divided clock is driven out on ``axi_clk_out`` and the AXI budgets count from it. The
       divider's phase is fixed after a full reset.
     - every run (the bench's AXI master runs on ``axi_clk_out``), func SDC
   * - DR-3
     - A channel read is in the register bus when the core reset asserts and the answer never comes; a
       late answer after an AXI reset is taken for the next read.
     - high
     - The slave sees the core reset, holds AWREADY and ARREADY low for channel addresses and AWREADY for
       COMMIT, answers an outstanding request with SLVERR and drops an answer with nothing outstanding. The
       core side takes a request only after two cycles of valid.
     - ``reset_core``, ``reset_axi``, ``reset_min``, ``commit_reset``; at the partition's ports,
       ``reset_answer`` of the partition bench (a reset over each cycle of an answer)
   * - DR-4
     - In shift mode a zero shifted through the reset pipeline resets a partition and clears its chains.
     - medium
     - Every reset is held inactive in ``scan_mode`` after the last register on its path; each
       partition gates ``rst_n`` after its input register.
     - scan shift simulation through every chain (planned with scan stitching)
   * - DR-5
     - At one peak per cycle a histogram register read waits forever, and an increment that read a bin
       before a clear writes the old count back.
     - medium
     - Register reads, writes and clear steps are operations of the read-modify-write pipeline; a
       clear's zero is forwarded; a register operation takes the slot and the displaced peak is lost.
     - ``histogram``
   * - DR-6
     - On a commit the filter switches at once while the autocorrelation is computed afterwards.
     - medium
     - The autocorrelation is computed after each tap write with a ready bit, a commit is refused while
       it is busy, and the autocorrelation is double-buffered.
     - ``commit``
   * - DR-7
     - The divider on a leaf tap brings axi_clk 1.1 to 1.4 ns after the core_clk mean, and balancing
       the bridge to it breaks the core_clk skew.
     - medium
     - The divider register is clocked from the root stage, about 1.2 ns early, and left out of the
       skew population with its reason.
     - clock tree build and the flat skew script (with the clock tree)
   * - DR-8
     - The correlator budget counted from our mean insertion, which may lie 0.25 ns from the
       correlator's 5.1 ns.
     - medium
     - The correlator output delays carry the tolerance: -max 2.75 and -min -0.25 ns.
     - func SDC, insertion delay script (with the clock tree)
   * - DR-9
     - The locked cell ceilings are twice the estimates, so 54,000 partition cells would pass.
     - medium
     - No change: synthesis settings alone move the count by half. The size is held by
       ``TEMPLATE_TAPS`` and the count recorded at each synthesis.
     - synthesis run records
   * - DR-L1
     - The bridge has no core_clk view of the axi_clk phase.
     - low
     - The divider gives the bridge a core_clk phase bit.
     - ``regs``, ``reset_min``
   * - DR-L2
     - At 10 taps each resolver iteration needs one more word of look-ahead.
     - low
     - The latency budget keeps 2 spare cycles for it.
     - latency figure of ``workload``
   * - DR-L3
     - A delay of 255 fits 256 words only if the fixed cycles are outside the macro.
     - low
     - The 4 fixed cycles are registers outside the macro.
     - ``delay``
   * - DR-L4
     - A pedestal above the veto threshold after reset freezes the baseline.
     - low
     - The baseline loads from the first word after the start strobe, and a long veto is released.
     - ``workload``, ``saturation``
   * - DR-L5
     - The lane port buffers need top-level rows under the partitions.
     - low
     - A 20 um strip of top rows runs along the south edge.
     - top floorplan check
   * - DR-L6
     - The area derivation divided by the outline instead of the core.
     - low
     - The partition outline is derived from the core area plus margins.
     - floorplan check, the derivation in the specification
   * - DR-L7
     - The delay lines' Metal4 supplies are not reached by the band's grid.
     - low
     - Metal5 straps over the delay lines.
     - grid check of the top
   * - R2-1
     - An asynchronous core reset clears the bridge's answer registers bit by bit within the setup
       window of an axi_clk edge, so the slave can take a half-cleared answer; the same in the other
       direction.
     - high
     - Both reset pins pass through core_clk synchronizers, and both domain resets are asserted and
       released from registers, so every signal across the bridge changes on a timed edge.
     - ``reset_min`` (reset at every cycle of a transfer), sign-off timing of the reset paths
   * - R2-2
     - The start strobe moves by one cycle from one reset to the next when a pointer bit resolves late,
       and the latency grows by one with nothing visible.
     - medium
     - Occupancy minimum and maximum since start are readable per lane, and a read-address trim in a
       global register, which a core reset does not clear, moves all lanes together.
     - ``lanes``
   * - R2-3
     - After a commit, words filtered with the old template are corrected with the new autocorrelation.
     - medium
     - Each word carries its template bank, and each peak is subtracted with the autocorrelation of its
       own word's bank. The mixed zone is at most L - 1 positions round the switch.
     - ``commit`` (every cycle against the model)
   * - R2-4
     - Resetting the divider asynchronously sends a runt pulse on ``axi_clk_out`` and then stops it.
     - medium
     - The divider has no asynchronous reset; it is cleared for one core cycle when both resets are seen
       asserted, which can only lengthen a low phase.
     - ``reset_min`` (checks every high phase of ``axi_clk_out``), ``reset_axi``
   * - R2-5
     - Lanes leaving reset around an FRM lock to different FRM words; with an unspecified FRM spacing
       their data is misaligned.
     - medium
     - The lane interface requires FRM every multiple of 16 words on the same sample of all lanes, so
       lanes locked to different FRMs still hold equal samples at equal addresses.
     - ``frm``

Review of the first full pass
=============================

The first full pass, the routed partition and top of runs r04 to r06, was reviewed in the same way
against the requirements, the plan and the layouts' timing reports. It added five cases (R3-1 to
R3-5). The fixes are in the constraints, the flow and the own checks, and the last column gives
the runs on the frozen outline that judged each one (partition r07, r12 and r13, top r08, r12 and
r13) and their outcome.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The Gray pointer's bound of one lclk period does not bound the skew between its bits. A bit
       on a 6.9 ns path from a flop clocked 0.3 ns late can be overtaken by the next bit's change one
       period later, so the core side can read the Gray code of 7 with six words written.
     - high
     - The pointer bits into the first synchronizer stage are bounded to 2.4 ns of wire, half an
       lclk period less the skew limits of both trees (0.5 ns lclk, 0.6 ns core_clk), so any two bits
       arrive less than half a period apart. The FIFO words keep their bound of one period.
     - r07: sign-off's exceptions and slack checks pass in func at every corner; the flat timing
       script reads the bound from the partition's own SDC (r08)
   * - R3-2
     - The shift mode held ``scan_en`` at 1 and func at 0, so neither the scan enable's tree nor the
       capture cycle was timed. In capture a core_clk flop that feeds an AXI flop shifting 4.6 ns late
       misses hold by about 3 ns.
     - high
     - ``scan_en`` is left free in the shift mode with the test input budget, so shift and capture are
       timed together at 40 ns, and the flow repairs the enable's tree.
     - r07, r12: the partition's shift setup and hold pass at every corner. r08: the top's shift
       hold missed by 0.965 ns on the AXI inputs; r12: the top's shift hold passes at every corner
       (+0.071 ns at fast)
   * - R3-3
     - ``at_mean_arrival`` counts from the top's own core_clk registers, not the flat population, so
       the correlator budget's 0.25 ns widening holds only if that mean also lies within
       5.1 +/- 0.25 ns.
     - medium
     - The clock-tree script holds that mean to the same band, besides the flat mean and skew.
     - clock-tree script (figure ``core_clk_budget_mean_insertion_ns``): 7.138 ns in r08; 5.162 ns
       in r12 (met)
   * - R3-4
     - The core_clk tree misses both targets in run r06: flat mean insertion 4.116 ns against
       5.1 +/- 0.25 ns and skew 0.918 ns against 0.6 ns. The root stage was set on the mean of the
       top's own registers, while most registers sit in the partitions about 1 ns earlier.
     - high
     - The root stage is set on the top's own registers, and each partition's clock pin is fed from
       the port by a chain of its own, early by the partition's mean insertion as its timing view
       gives it, so that the partitions' registers land on the same mean.
     - clock-tree script: r08 read 6.446 ns flat mean and 1.427 ns skew; the tree step read the
       fast corner's early arrival (runs r08 to r10). r12, with every arrival at the slow corner:
       4.913 ns flat mean (met), 0.934 ns skew (the partitions' flops landed 0.31 ns before the
       top's). r13, with views free of the SDC's driving cell and the feeds trimmed after
       legalization: 5.167 ns flat mean, 0.414 ns skew (both met)
   * - R3-5
     - In shift mode the lane chains shift 1.4 ns and the AXI chain 4.6 ns after the core_clk mean,
       because each test clock mux takes core_clk at the tree's mean and adds its own tree behind it.
       Shift hold is -1.57 ns in the partition (r04) and -5.14 ns in the top (r06).
     - high
     - The core_clk input of each test clock mux is taken at a point of the core_clk tree matched to
       the tree behind the mux, and the flow repairs hold in shift mode too.
     - r07, r12: the partition's shift hold passes (lane chain at the core_clk mean). r08: the top's
       AXI chain missed hold in shift by 0.965 ns; r12: the top passes shift hold and port skew
       (0.485 ns against 1.2 ns). Flat timing in shift still missed hold on the lane pins by
       0.276 ns at slow; r13, with the lane mux's input led 0.40 ns further: flat shift hold
       passes (worst +0.079 ns slow, +0.070 ns fast, neither on a lane pin)
