==============================
Achernar-PFE integration notes
==============================

``achernar_pfe`` is delivered as one hard block: the four channel partitions (``pfe_channel``,
``u_channel0`` to ``u_channel3``) stand in a row along the south edge, each over its ADC lane, and the
band of top-level logic with the four delay lines runs along the north edge under the correlator
pins. Clock, resets, AXI4-Lite and scan enter on the west edge. These notes are for the owners of the
ADC bank, the correlator and the chip. What the ports and registers do is in the Achernar-PFE
interface, and the function in the Achernar-PFE specification.

The block is not signed off. The figures below come from the first routed pass on the first-cut
outline: the partition of run r04 and the top of run r06, both with extracted parasitics, 5% derates
and the constraints of ``flow/``. Each table names the run and the command that made it. Figures
marked ``check-integration-figures`` were taken by ``make check-integration-figures`` on the netlists
and parasitics of those sign-off runs, flat across both levels. They will be replaced from the runs
on the outline fixed at RTL freeze.

Block
=====

.. list-table::
   :header-rows: 1

   * - item
     - first routed pass (r04, r06)
     - fixed at RTL freeze, not yet built
   * - die
     - 5,936 x 1,179 um
     - 6,008.92 x 1,201.68 um
   * - partition outline
     - 1,465 x 920 um
     - 1,483.20 x 942.68 um
   * - partition pitch, first partition from the west edge
     - 1,485.12 um, 10.08 um
     - 1,503.36 um, 10.08 um
   * - south strip under the partitions, band over them
     - 18.90 um, 232.90 um
     - 18.9 um, 232.9 um
   * - signal layers
     - Metal2 to TopMetal1 (partitions Metal2 to Metal5)
     - the same
   * - placed cells
     - 13,015 in the top and 42,235 in each partition
     -

The freeze outline is derived in the Achernar-PFE specification, section Sizing. TopMetal2 is the
chip's power layer, and the block uses it only for its supply straps, which are its supply pins.
Signal pins are on Metal2 (south and north edges) and Metal3 (west edge).

Every timing figure assumes the constraints' boundary: inputs driven like a ``sg13g2_buf_4`` and
10 fF on every output.

Power
=====

The supply pins are the top's TopMetal2 straps. They run east to west over the whole core, and VDD
and VSS alternate.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width
     - pitch
     - first centre from the south edge
   * - VSS
     - TopMetal2, horizontal
     - 31
     - 4.0 um
     - 37.8 um
     - 13.23 um
   * - VDD
     - TopMetal2, horizontal
     - 31, and a 2 um line at 6.0 um
     - 4.0 um
     - 37.8 um
     - 32.13 um

Under them the top has TopMetal1 straps (2.2 um, 37.8 um pitch) over Metal1 rails in the band and the
south strip, and Metal5 straps across the delay lines. The partitions join TopMetal2 through their own
TopMetal1 straps. No TopMetal2 line of the block is wider than 5 um, so the kit's TM2.bR spacing only
binds chip lines over 5 um wide that run beside a strap for more than 50 um (5 um from it).

The 3% static IR limit per rail is split 2.0% to the partition and 1.0% to the top. Both figures are
static drops with the supply ideal at the pins, at the typical corner (1.20 V, 25 C) with the activity
of the testbench's sustained workload. The drop in the chip's own grid comes on top.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VDD drop
     - VSS drop
     - power at the workload
     - run
   * - ``pfe_channel``
     - 2.0%
     - 0.05%
     - 0.05%
     - 39.2 mW
     - r04 sign-off
   * - ``achernar_pfe``
     - 1.0%
     - 23.1% (277 mV, at x 78, y 945 um)
     - 0.09%
     - 193.9 mW, an estimate, since the partitions count by their Liberty
     - r06 sign-off

The top's VDD drop is open. It sits at the west end of the band, in rows that no TopMetal2 strap
feeds, and the band's grid needs a review before the next pass.

Clocks
======

All clock pins are on the west edge except the lane clocks, which come in on the south edge with
their lanes.

.. list-table::
   :header-rows: 1

   * - pin
     - frequency
     - clocks
   * - ``core_clk``
     - 140 MHz (7.143 ns), 25 MHz in shift mode
     - the pipeline, memories, register bus and band, and every register in shift mode
   * - ``lclk0`` to ``lclk3``
     - 140 MHz, same reference as core_clk, any phase, 45 to 55% duty
     - lane N capture and FIFO write side
   * - ``axi_clk_out`` (output)
     - 70 MHz, core_clk divided by two
     - the AXI4-Lite slave inside, and the control processor's AXI master outside

Insertion delay is taken midway between the early and late arrival at each register clock pin,
measured from the clock pin of the block. Skew is the spread over the registers of the group.

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - insertion slow (ns)
     - skew slow (ns)
     - insertion fast (ns)
     - skew fast (ns)
     - target (slow)
   * - core_clk, all 11,988 registers (flat)
     - 4.116
     - 0.918
     - 1.880
     - 0.333
     - 5.1 +/- 0.25 mean, 0.6 skew
   * - core_clk, the top's 2,280 registers
     - 4.430
     - 0.553
     - 1.973
     - 0.271
     - 5.1 +/- 0.25 mean
   * - core_clk, the partitions' 9,708 registers
     - 4.042
     - 0.455
     - 1.858
     - 0.181
     -
   * - core_clk, the 20 memory clock pins, lead on the flat mean
     - 0.080 to 0.570
     -
     - 0.097 to 0.226
     -
     - about 0.5
   * - axi_clk, 156 registers
     - 4.965
     - 1.133
     - 2.138
     - 0.479
     - at the core_clk mean
   * - ``axi_clk_out`` pin, rising edge
     - 5.252
     -
     - 2.258
     -
     -
   * - ``axi_clk_out`` pin after the top's core_clk mean
     - 0.822
     -
     - 0.285
     -
     -
   * - core_clk in shift mode, the top's registers
     - 4.701
     -
     - 2.089
     -
     -

Source: r06, ``check-integration-figures``, except the shift row, which is the r06 sign-off's mean
arrival. The lane clocks are in the lane table below.

The correlator's tree is balanced to 5.1 ns at the slow corner. Our flat mean and the top's own mean
both fall below the 4.85 ns that the tolerance allows, and the flat skew is over 0.6 ns. The root
stage was set on the top's own registers, while most registers sit in the partitions about 0.4 ns
earlier. Both misses are open. The next pass counts the partitions' registers in the root stage.

Each partition's core_clk pin is fed ahead of the band's registers by its own internal insertion:

.. list-table::
   :header-rows: 1

   * - partition pin
     - arrival slow (ns)
     - arrival fast (ns)
   * - ``u_channel0/core_clk``
     - 2.603
     - 1.176
   * - ``u_channel1/core_clk``
     - 2.303
     - 1.084
   * - ``u_channel2/core_clk``
     - 2.518
     - 1.120
   * - ``u_channel3/core_clk``
     - 2.252
     - 1.071

Source: r06, ``check-integration-figures``.

``axi_clk`` is a generated clock on the divider's bypass mux, and ``axi_clk_out`` a generated clock on
the output pin. The divider register is clocked from the root stage, ahead of the leaves, so that
axi_clk reaches its registers at the core_clk mean. The processor must clock its AXI master from
``axi_clk_out`` itself, since the budgets below count from that pin.

Lane interface
==============

Each lane's ``laneN_data[19:0]`` and ``laneN_frm`` are launched by the ADC on the falling edge of
``lclkN`` and are valid at the block pins from 2.3 ns before to 2.3 ns after the rising edge. The block
captures them on the rising edge in scan flops next to the partition's south pins, with no logic in
front. The constraints take the 0.4 ns capture margin off the window on each side, so they set input
delays of -max 5.243 ns and -min 1.9 ns against ``lclkN`` at the pin.

The slack columns are against the bare window, where at least 0.4 ns is required on each side.
Insertion is the latest lane register, and skew the spread over the lane's 354 registers.

.. list-table::
   :header-rows: 1

   * - lane
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
     - lclk insertion slow / fast (ns)
     - lclk skew slow / fast (ns)
   * - 0
     - 2.206
     - 1.808
     - 2.157
     - 2.069
     - 1.363 / 0.580
     - 0.550 / 0.248
   * - 1
     - 2.205
     - 1.796
     - 2.158
     - 2.059
     - 1.369 / 0.585
     - 0.550 / 0.248
   * - 2
     - 2.206
     - 1.791
     - 2.158
     - 2.056
     - 1.372 / 0.587
     - 0.550 / 0.248
   * - 3
     - 2.204
     - 1.788
     - 2.157
     - 2.055
     - 1.373 / 0.588
     - 0.550 / 0.248
   * - target
     - 0.4
     - 0.4
     - 0.4
     - 0.4
     - at most 2.7 (slow)
     - at most 0.5 (slow)

Source: r06, slack by ``check-lane-slack``, clock figures by ``check-integration-figures``.

Capture slack is met with a wide margin on every lane. The lclk skew of 0.55 ns at the slow corner is
over its 0.5 ns target (open): the write side's reset synchronizer sits near the root of the lane
tree.

lclk must be frequency-locked to core_clk. The 16-entry FIFO then holds a constant occupancy, and its
sticky overflow and underflow flags (LANE_STATUS) show a lane that drifts.

Correlator port
===============

``corrN_est[15:0]`` carries channel N's two 8-bit estimates (older in bits 7:0) on every core cycle,
from a register clocked by core_clk in the band above partition N. There is no valid pin. The port
reads 0 until the channel's stream has delivered DELAYN words past its delay line, and the correlator
takes the word alignment from the fixed latency. The bench measures 32 core cycles from the lclk
capture at the lane pins to the port, at zero delay and on every channel (r06 sign-off, bench).

The outputs change within this window after the rising edge of ``core_clk`` at the block pin:

.. list-table::
   :header-rows: 1

   * - port
     - earliest slow (ns)
     - latest slow (ns)
     - earliest fast (ns)
     - latest fast (ns)
   * - ``corr0_est``
     - 5.162
     - 5.854
     - 2.217
     - 2.535
   * - ``corr1_est``
     - 4.671
     - 6.293
     - 2.091
     - 2.655
   * - ``corr2_est``
     - 5.101
     - 6.417
     - 2.235
     - 2.742
   * - ``corr3_est``
     - 5.130
     - 5.819
     - 2.269
     - 2.555

Source: r06, ``check-integration-figures``.

The correlator needs its data 2.5 ns before the capturing edge at its flops. Its flops are taken at a
reference insertion T, and the slack is T + 7.143 - 0.21 - 2.5 - latest for setup and
earliest - T - 0.05 for hold (0.21 and 0.05 ns are the clock uncertainties). Sign-off counts the port
budget with T at the top's own core_clk mean at each corner. At the slow corner the table also gives
T = 5.1 ns, where the correlator's tree is balanced. Our constraints widen the budget by the 0.25 ns
tolerance on each side (-max 2.75 ns, -min -0.25 ns), which these figures leave out.

.. list-table::
   :header-rows: 1

   * - port
     - setup, T top mean, slow
     - hold, T top mean, slow
     - setup, T top mean, fast
     - hold, T top mean, fast
     - setup, T = 5.1 ns, slow
     - hold, T = 5.1 ns, slow
   * - ``corr0_est``
     - 3.009
     - 0.681
     - 3.871
     - 0.193
     - 3.679
     - 0.012
   * - ``corr1_est``
     - 2.570
     - 0.191
     - 3.752
     - 0.068
     - 3.240
     - -0.479
   * - ``corr2_est``
     - 2.446
     - 0.621
     - 3.664
     - 0.212
     - 3.116
     - -0.049
   * - ``corr3_est``
     - 3.045
     - 0.650
     - 3.851
     - 0.246
     - 3.714
     - -0.020

Source: r06, ``check-integration-figures``, in ns.

Setup has over 2.4 ns to spare everywhere. Hold is met against our own mean, but with our insertion
short of 5.1 ns the outputs change up to 0.48 ns before a correlator balanced to 5.1 ns captures them.
This closes with the core_clk insertion above. Until then the correlator owner should count on the
earliest figures of the first table.

AXI4-Lite
=========

The slave has a 16-bit byte address and 32-bit data, with no PROT signals, and serves one transaction
at a time (Achernar-PFE interface, section AXI4-Lite behaviour). Its budgets count from the rising
edge of ``axi_clk_out`` at the block pin, since the processor sits across the die and is clocked from
that pin:

- Inputs (``s_axi_aw*``, ``s_axi_w*``, ``s_axi_bready``, ``s_axi_ar*``, ``s_axi_rready``) arrive at
  most 7.8 ns and at least 0 ns after that edge.
- Outputs (``s_axi_awready``, ``s_axi_wready``, ``s_axi_b*``, ``s_axi_arready``, ``s_axi_r*``) must be
  valid 7.8 ns before the next edge and hold for 0 ns after it.

.. list-table::
   :header-rows: 1

   * - ports
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
     - worst register
   * - inputs
     - 3.001
     - -0.140
     - 5.041
     - -0.106
     - ``u_axi_regs/s_axi_arready`` (setup), ``u_axi_regs/request_wdata[2]`` (hold)
   * - outputs
     - 4.426
     - -0.090
     - 5.697
     - -0.093
     - ``u_axi_regs/s_axi_rdata[26]`` (setup), ``u_axi_regs/s_axi_rdata[27]`` (hold)

Source: r06, ``check-integration-figures``.

The input and output holds are open by about 0.1 ns at both corners. They go to an ECO on the routed
top.

Resets
======

Both reset pins are asynchronous and active low. Each is sampled as data by a two-stage synchronizer
on core_clk and then by a domain register, so both domain resets assert and release on a core_clk
edge. core_clk must therefore run while a reset is asserted, or the reset takes effect only when it
starts. Inside each domain the registers take the synchronized reset on their asynchronous clear pins.
The wire from each pin to its first stage is held to one core period, with no hold check.

.. list-table::
   :header-rows: 1

   * - step
     - ``core_rst_n``
     - ``axi_rst_n``
   * - synchronizer and domain register
     - 3 core_clk edges after the pin, in ``u_clock_reset``
     - 3 core_clk edges after the pin, in ``u_clock_reset``
   * - logic reset
     - the top's core domain
     - the AXI slave and the global registers (axi_clk)
   * - to the partitions
     - 4 register stages of equal depth to every partition and the partition's input register, 5 more
       edges
     -
   * - lane write side
     - ``pfe_reset_sync`` on lclkN, asserted with the partition and released 2 lclk edges after it
     -
   * - minimum assertion (specification)
     - 16 core cycles
     - 8 core cycles

The divider that makes axi_clk has no reset and runs through a reset of either domain alone. It is
cleared for one core cycle when the state in which both synchronized pins are asserted ends. That
fixes the phase of ``axi_clk_out`` after a full reset, and it can only lengthen one low phase of the
clock by one core cycle, never shorten a high phase.

We ask the chip for this sequence:

1. Start core_clk and the lane clocks.
2. Assert both resets together for at least 16 core cycles, so the divider's phase is set.
3. Release them in either order. The AXI slave takes its first request in the first cycle after
   ``axi_rst_n`` is released. Channel and broadcast addresses wait (AWREADY and ARREADY low) until the
   core domain and the partitions are out of reset.
4. Each lane leaves reset on its own lclk, waits for FRM, and the block starts as described below.

A reset of one domain alone, in the middle of traffic, is allowed. What each port does during it is
in the Achernar-PFE interface, section Resets. In ``scan_mode`` every reset is held inactive after the
last register on its path, so the reset pins do nothing in test.

Lane alignment
==============

FRM marks the same sample on all four lanes, with the same timing as the data. Its period must be a
multiple of 16 words and at most 2,048 words. After a core reset each lane discards words until its
first FRM and writes that word at FIFO address 0. Two lanes that lock to different FRM words then still
hold the same samples at the same addresses. An FRM at any other write address sets the lane's sticky
``slip`` flag, and an enabled lane (LANE_MASK) whose FRM has not come 4,096 cycles after the core reset
ends is flagged in SYNC_STATUS.

When every enabled lane has seen FRM, the top sends one start strobe with equal depth to all
partitions. Each lane then loads its read pointer with K + SYNC_TRIM, K = 5, which leaves an occupancy
of about 4 words. Every lane reads the same sample index in the same core cycle, so the latency is
equal on all channels.

A pointer synchronizer can resolve one core cycle later after one reset than after another. The start
then comes one cycle later, every lane holds one more word, and the latency grows by one cycle on all
channels. SYNC_TRIM (global register 0x008, signed, -2 to 1) moves the read address of all lanes
together to correct it:

1. At bring-up, with SYNC_TRIM at 0, reset the core, wait for SYNC_STATUS ``started`` and record each
   lane's ``occ_min`` and ``occ_max`` (LANE_STATUS bits 12:8 and 20:16) with the latency that the
   correlator sees.
2. After each later core reset, read them again once started. If every lane reads one more than the
   recorded values, write SYNC_TRIM one higher and reset the core again. If every lane reads one less,
   write it one lower and do the same.

SYNC_TRIM is applied at the start strobe and is kept through a core reset (an AXI reset clears it), so
it can be written before the core reset that it is meant for. The testbench covers one step of trim
against the latency (``lanes`` test).

Scan
====

Every register is a scan flop on one of 20 chains. Each chain runs from ``scan_in[i]`` to
``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - chains
     - owner
     - shifts through
     - length (flops)
   * - 0, 1, 2
     - top, core_clk domain
     - core_clk
     - 761, 761, 759
   * - 3
     - top, axi_clk domain
     - the divider's bypass mux
     - 156
   * - 4N + 4 to 4N + 6
     - partition N, core_clk domain
     - core_clk
     - 809 each
   * - 4N + 7
     - partition N, lane receiver (lclkN domain)
     - the lane receiver's clock mux
     - 354

Source: r06, ``make check-scan-shift`` on the final netlists: 13,561 flops, every chain shifted with
1010 and 0101 patterns. The longest chain takes 809 shift cycles, 32.4 us at 25 MHz.

.. list-table::
   :header-rows: 1

   * - pin
     - function
     - shift
     - capture
   * - ``scan_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - ``core_clk``
     - 140 MHz
     - 25 MHz, the only clock
     - 25 MHz, the only clock
   * - ``lclk0`` to ``lclk3``
     - 140 MHz
     - not used
     - not used

With ``scan_mode`` at 1, clock muxes replace axi_clk and every lclk by core_clk, and the resets are
held inactive. ``scan_en`` is also the test enable of every clock gate. Shift is timed at 40 ns at
the slow, typical and fast corners, with 10 ns budgets on the ports counted from the core_clk mean.
The capture cycle is not timed as a mode of its own.

Shift mode is not clean yet. The AXI chain and the four lane chains shift through their clock muxes
well after the core_clk mean, and their hold from ``scan_in`` fails (r06 sign-off, hold/shift, and
r04 for the partition's lane chain). The scan shift simulation has no delays and does not show it.

Memories
========

The block holds twelve of the kit's memories, each behind one wrapper per type.

.. list-table::
   :header-rows: 1

   * - use
     - kit macro
     - count, where
     - ports used
   * - snapshot
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 4, one per partition
     - A reads or writes
   * - pulse-height histogram
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 4, one per partition
     - A reads, B writes
   * - delay line
     - ``RM_IHPSG13_2P_256x16_c2_bm_bist``
     - 4, in the band
     - A writes, B reads

The wrappers tie the same pins on every macro:

- ``A_DLY`` and ``B_DLY`` to 1.
- The bit masks ``A_BM`` and ``B_BM`` to all ones.
- Every BIST input (``*_BIST_CLK``, ``*_BIST_EN``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``,
  ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``) to 0.
- On the two-port memories, the read enable of the write port and the write enable and data of the
  read port to 0. The write port's data output is left open.

No memory is reachable from the block pins by BIST or by scan. Their contents can be tested through
the registers (HIST_DATA, SNAP_DATA0 and SNAP_DATA1) and the correlator port. Every read data bus is
registered next to the macro.

Pin order
=========

The south and north pin orders are issued in the document "Pin order of the south and north edges",
generated from the top's placed database.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - layer, pitch
     - order, west to east or south to north
   * - south
     - 22 per lane
     - Metal2, 2.88 um
     - ``laneN_data[0]`` to ``[9]``, ``lclkN``, ``laneN_frm``, ``laneN_data[10]`` to ``[19]``, starting
       200.16 um east of partition N's west edge
   * - north
     - 16 per channel
     - Metal2, 3.84 um
     - ``corrN_est[0]`` to ``[15]``, starting 600.00 um east of partition N's west edge
   * - west
     - 160
     - Metal3, 1.26 um
     - ``scan_mode``, ``scan_en``, ``scan_in[0..19]``, ``scan_out[0..19]``, ``core_rst_n``,
       ``axi_rst_n``, ``core_clk``, ``axi_clk_out``, then the AXI channels AW, W, B, AR, R, from
       950.88 um up (r06)

Every pin is a 0.2 x 1.0 um stub on the die edge (1.0 x 0.2 um on the west edge). The routed top of r06 has its south and north pins
exactly where the issued document puts them.

Nothing in the order has changed since the first issue. The outline fixed at RTL freeze widens the
partition pitch by 18.24 um, so lane N's pins and correlator N's pins move east by N x 18.24 um, the
north pins move up to the new die edge at 1,201.68 um, and the west column moves with the band. The
document is issued again from the placed database of that outline.

Open items
==========

These misses touch the integration. Their figures are in the tables above, and every open item of the
block is listed with its figure in ``signoff/pending``.

- core_clk mean insertion and skew against the correlator's 5.1 ns, and with it the correlator port's
  hold against a correlator at 5.1 ns.
- lclk skew.
- The top's static IR drop on VDD.
- AXI input and output holds.
- Shift-mode holds on the AXI and lane chains.
