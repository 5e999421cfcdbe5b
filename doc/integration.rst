==============================
Achernar-PFE integration notes
==============================

``achernar_pfe`` is delivered as one hard block: the four channel partitions (``pfe_channel``,
``u_channel0`` to ``u_channel3``) stand in a row along the south edge, each over its ADC lane, and the
band of top-level logic with the four delay lines runs along the north edge under the correlator
pins. Clock, resets, AXI4-Lite and scan enter on the west edge. These notes are for the owners of the
ADC bank, the correlator and the chip. What the ports and registers do is in the Achernar-PFE
interface, and the function in the Achernar-PFE specification.

Both levels are signed off in run r13 (``signoff run``: SIGNOFF PASS at the partition and at the
top, each on its layout after a scripted ECO). The section Run r13 below gives the figures of the
signed-off layouts that bear on integration. The sections after it are those of the first pass on
the frozen outline, the partition of run r07 and the top of run r08, and were not redone for r13:
where they differ, the section Run r13 holds. All come with extracted parasitics, 5% derates and the
constraints of ``flow/``. Each table names the run and the command that made it. Figures marked
``check-integration-figures`` or ``check-lane-slack`` were taken by those make targets on the
netlists and parasitics of the sign-off runs named, flat across both levels. Figures marked
``check-layout-figures`` were read from the databases named.

Run r13
=======

Flat across both levels on the netlists and parasitics of the r13 sign-off runs, by ``make
check-integration-figures``, ``make check-clock-tree`` and ``make check-lane-slack``; slack and clock
figures of the block by its ``signoff run``.

.. list-table::
   :header-rows: 1

   * - item
     - r13, slow (1.08 V, 125 C)
     - r13, fast (1.32 V, -40 C)
   * - core_clk mean insertion, flat
     - 5.167 ns (4.870 to 5.284 ns, skew 0.414 ns)
     - 2.216 ns (2.082 to 2.371 ns, skew 0.288 ns)
   * - core_clk mean insertion, the top's own registers
     - 5.104 ns
     - 2.246 ns
   * - core_clk mean insertion, the partitions' registers
     - 5.182 ns (4.982 to 5.284 ns)
     - 2.209 ns (2.082 to 2.258 ns)
   * - partition core_clk pins
     - u_channel0 3.534 ns, u_channel1 3.494 ns, u_channel2 3.505 ns, u_channel3 3.585 ns
     - 1.466, 1.442, 1.443, 1.471 ns
   * - delay line memories' clock pins ahead of the flat mean
     - 0.247 to 0.705 ns
     - 0.059 to 0.352 ns
   * - axi_clk divider's clock pin
     - 3.441 ns
     - 1.433 ns
   * - axi_clk mean insertion
     - 5.157 ns (4.933 to 5.573 ns)
     - 2.110 ns (2.008 to 2.287 ns)
   * - ``axi_clk_out`` at its pin
     - 5.136 ns, 0.032 ns after the top's core_clk mean
     - 2.099 ns, 0.147 ns before it
   * - lclk0 to lclk3 insertion / skew
     - 1.373 ns / 0.389 ns on every lane
     - 0.567 ns / 0.170 ns
   * - lane capture slack against the bare window, setup / hold
     - 2.256 / 1.661 ns (worst lane)
     - 2.184 / 2.006 ns
   * - correlator ports, setup / hold at the correlator's flops
     - corr0 2.437 / 1.148 ns, corr1 2.720 / 0.722 ns, corr2 2.306 / 0.802 ns, corr3 2.912 / 0.731 ns
     - see ``build/checks/integration``
   * - AXI4-Lite inputs, setup / hold
     - 2.263 / 1.131 ns
     -
   * - AXI4-Lite outputs, setup / hold
     - 4.805 / 0.485 ns
     - hold 0.153 ns
   * - block sign-off, worst slack
     - setup +1.305 ns (func), hold +0.079 ns
     - setup +1.823 ns, hold +0.083 ns (func)
   * - block sign-off, port skew
     - core_clk 0.071 ns, axi_clk 0.416 ns (func); 0.701 ns in shift
     - core_clk 0.058 ns, axi_clk 0.177 ns
   * - static IR drop
     - 0.098% on VDD (1.17 mV) and 0.086% on VSS at 192.5 mW (typical, the bench's workload)
     -
   * - partition sign-off, worst slack
     - setup +0.026 ns, hold +0.302 ns (shift); IR 0.064% at 38.97 mW
     - hold +0.036 ns (shift)

Flat timing passes in both modes at both corners (hold at least +0.070 ns). The partitions' views
are written without the SDC's driving cell since this run; earlier views carried 0.10 to 0.11 ns of
it in every clock arc and in the insertion that the top's feeds aim by.

Block
=====

.. list-table::
   :header-rows: 1

   * - item
     - r07, r08
   * - die
     - 6,008.92 x 1,201.68 um (aspect ratio 5.000)
   * - partition outline
     - 1,483.20 x 942.68 um
   * - partition pitch
     - 1,503.36 um, with 20.16 um channels between partitions
   * - first partition's lower left corner
     - 10.08 um from the west edge and 25.20 um up from the south edge
   * - last partition to the east edge
     - 5.56 um
   * - south strip under the partitions
     - 18.90 um (5 rows), with the partitions 2.52 um above it
   * - band over the partitions
     - 230.38 um to the top of the core
   * - delay lines
     - flush with the core's north edge, each 100.32 um east of its partition's west edge
   * - signal layers
     - Metal2 to TopMetal1 (partitions Metal2 to Metal5)
   * - placed cells
     - 15,032 in the top (r08) and 42,257 in each partition (r07)
   * - partition utilization (cells and macros over the core)
     - 51.8%

Source: r07 and r08 sign-off, and ``check-layout-figures`` on r07 and r08 for the channels, the strip, the
band and the utilization.

The outline is derived in the Achernar-PFE specification, section Sizing. The first routed pass
(r04, r06) was built on the first-cut outline of 5,936 x 1,179 um. The frozen outline widens the
partition pitch by 18.24 um and raises the north edge by 22.68 um. TopMetal2 is the chip's power layer,
and the block uses it only for its supply straps, which are its supply pins. Signal pins are on
Metal2 (south and north edges) and Metal3 (west edge).

Every timing figure assumes the constraints' boundary: inputs driven like a ``sg13g2_buf_4`` and
10 fF on every output.

Power
=====

The supply pins are the top's TopMetal2 straps. They run east to west over the whole core, from
x = 4.80 um to 6,003.84 um, and VDD and VSS alternate.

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
     - 32
     - 4.0 um
     - 37.8 um
     - 13.23 um
   * - VDD
     - TopMetal2, horizontal
     - 31, and a 2 um line at 6.0 um
     - 4.0 um
     - 37.8 um
     - 32.13 um

Source: ``flow/achernar_pfe/pdn.tcl``, read back from the r08 database.

Under them the top has TopMetal1 straps (2.2 um, 37.8 um pitch) over Metal1 rails in the band and the
south strip, and Metal5 straps across the delay lines. The partitions join TopMetal2 through their own
TopMetal1 straps. No TopMetal2 line of the block is wider than 5 um, so the kit's TM2.bR spacing only
binds chip lines over 5 um wide that run beside a strap for more than 50 um (5 um from it). The
closest pair of parallel TopMetal2 lines in the block is 4.23 um apart, the 2 um VDD line and the
first VSS strap (``check-tm2-spacing`` on the r08 GDS).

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
     - 0.059% (0.70 mV)
     - 0.068% (0.81 mV)
     - 38.97 mW
     - r07 sign-off
   * - ``achernar_pfe``
     - 1.0%
     - 0.087% (1.04 mV)
     - 0.089% (1.07 mV)
     - 193.8 mW, an estimate, since the partitions and memories count by their Liberty (166.2 mW)
     - r08 sign-off

The worst drop of the top lies in the band near the middle of the strip, at a core_clk buffer. The
23.1% drop of r06 at the west end of the band is gone. It came from the band's first VDD rail, which
had lost its TopMetal1 vias next to the partitions' obstruction. In r08 the partitions stand 2.52 um
above the south strip and the band's rows start 3.58 um above the partitions, so every rail keeps its
vias.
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
     - 6.446
     - 1.427
     - 2.718
     - 0.608
     - 5.1 +/- 0.25 mean, 0.6 skew
   * - core_clk, the top's 2,280 registers
     - 7.138
     - 0.480
     - 2.932
     - 0.249
     - 5.1 +/- 0.25 mean
   * - core_clk, the partitions' 9,708 registers
     - 6.284
     - 0.735
     - 2.668
     - 0.388
     -
   * - core_clk, the 20 memory clock pins, lead on the flat mean
     - -0.017 to 1.137
     -
     - 0.074 to 0.513
     -
     - about 0.5
   * - core_clk, the axi_clk divider register
     - 5.339
     -
     - 2.214
     -
     - about 1.2 ahead of the mean
   * - axi_clk, 156 registers
     - 7.336
     - 1.040
     - 2.981
     - 0.424
     - at the core_clk mean
   * - ``axi_clk_out`` pin, rising edge
     - 7.561
     -
     - 3.062
     -
     -
   * - ``axi_clk_out`` pin after the top's core_clk mean
     - 0.422
     -
     - 0.130
     -
     -
   * - core_clk in shift mode, the top's 2,437 registers
     - 7.157
     -
     - 2.937
     -
     -

Source: r08 on r07, ``check-integration-figures``, except the shift row, which is the r08 sign-off's
mean arrival over the top's port registers. The lane clocks are in the lane table below.

The correlator's tree is balanced to 5.1 ns at the slow corner. Our flat mean of 6.446 ns and the
top's own mean of 7.138 ns are both above the 5.35 ns that the tolerance allows, and the flat skew of
1.427 ns is over 0.6 ns. Both misses are open. The r08 tree step took each register's arrival as the
middle of its early and late arrival with both corners loaded, so its early arrival was the fast
corner's and every figure it read was about 2 ns early. The last cell of the root stage was also a
delay cell driving the 197 fF trunk (0.95 ns). The flow now takes the slow arrival from the late one
by the derates' ratio and starts the root stage with a strong buffer, but no routed layout has been
built with it yet.

The four delay lines' clock pins sit at the flat mean in r08 (no lead), and the partitions' memories
lead it by 0.61 to 1.14 ns at the slow corner. Sign-off finds no hold miss into a memory in either
run.

Each partition's core_clk pin is fed ahead of the band's registers by its own internal insertion. The
flow feeds each pin from the port by a repeater chain of its own, with delay cells at the pin.

.. list-table::
   :header-rows: 1

   * - partition pin
     - arrival slow (ns)
     - arrival fast (ns)
   * - ``u_channel0/core_clk``
     - 4.908
     - 2.033
   * - ``u_channel1/core_clk``
     - 4.708
     - 1.949
   * - ``u_channel2/core_clk``
     - 4.490
     - 1.857
   * - ``u_channel3/core_clk``
     - 4.391
     - 1.800

Source: r08 on r07, ``check-integration-figures``.

The four pins differ by 0.52 ns at the slow corner. This spread is part of the partitions' skew in
the table above.

``axi_clk`` is a generated clock on the divider's bypass mux, and ``axi_clk_out`` a generated clock on
the output pin. The divider register is clocked from its own feed from the port, ahead of the leaves,
so that axi_clk reaches its registers near the core_clk mean. In r08 the axi_clk registers sit
0.20 ns after the top's core_clk mean at the slow corner. The processor must clock its AXI master from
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
     - 2.249
     - 1.668
     - 2.180
     - 2.011
     - 1.370 / 0.566
     - 0.392 / 0.173
   * - 1
     - 2.249
     - 1.660
     - 2.181
     - 2.002
     - 1.374 / 0.571
     - 0.392 / 0.173
   * - 2
     - 2.249
     - 1.655
     - 2.181
     - 1.999
     - 1.376 / 0.572
     - 0.392 / 0.173
   * - 3
     - 2.249
     - 1.655
     - 2.181
     - 1.999
     - 1.377 / 0.572
     - 0.392 / 0.173
   * - target
     - 0.4
     - 0.4
     - 0.4
     - 0.4
     - at most 2.7 (slow)
     - at most 0.5 (slow)

Source: r08 on r07, slack by ``check-lane-slack``, clock figures by ``check-integration-figures``.

Capture slack and the lclk targets are met on every lane. The lane receiver is hardened once, so the
four lanes differ only by a few ps of wire from the pins. The r07 tree leads the clock gates of the
FIFO entries by the gates' own delay, so that gated and free lclk registers land together, which
brought the skew from 0.55 ns (r06) to 0.39 ns.

lclk must be frequency-locked to core_clk. The 16-entry FIFO then holds a constant occupancy, and its
sticky overflow and underflow flags (LANE_STATUS) show a lane that drifts.

Correlator port
===============

``corrN_est[15:0]`` carries channel N's two 8-bit estimates (older in bits 7:0) on every core cycle,
from a register clocked by core_clk in the band above partition N. There is no valid pin. The port
reads 0 until the channel's stream has delivered DELAYN words past its delay line, and the correlator
takes the word alignment from the fixed latency. The bench measures 32 core cycles from the lclk
capture at the lane pins to the port, at zero delay and on every channel (r08 sign-off, bench).

The outputs change within this window after the rising edge of ``core_clk`` at the block pin:

.. list-table::
   :header-rows: 1

   * - port
     - earliest slow (ns)
     - latest slow (ns)
     - earliest fast (ns)
     - latest fast (ns)
   * - ``corr0_est``
     - 7.804
     - 9.275
     - 3.210
     - 3.811
   * - ``corr1_est``
     - 7.605
     - 9.408
     - 3.143
     - 3.887
   * - ``corr2_est``
     - 7.786
     - 9.440
     - 3.202
     - 3.789
   * - ``corr3_est``
     - 7.661
     - 8.764
     - 3.130
     - 3.614

Source: r08 on r07, ``check-integration-figures``.

At the slow corner the top's tree is deeper than one period, so the outputs change after the next
core_clk edge has reached the pin. The window is counted from the edge that launched them.

The correlator needs its data 2.5 ns before the capturing edge at its flops. Its flops are taken at a
reference insertion T, and the slack is T + 7.143 - 0.21 - 2.5 - latest for setup and
earliest - T - 0.05 for hold (0.21 and 0.05 ns are the clock uncertainties). Sign-off counts the port
budget with T at the top's own core_clk mean at each corner (7.138 ns slow, 2.932 ns fast). At the
slow corner the table also gives T = 5.1 ns, where the correlator's tree is balanced. Our constraints
widen the budget by the 0.25 ns tolerance on each side (-max 2.75 ns, -min -0.25 ns), which these
figures leave out.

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
     - 2.296
     - 0.616
     - 3.554
     - 0.227
     - 0.258
     - 2.654
   * - ``corr1_est``
     - 2.163
     - 0.416
     - 3.479
     - 0.160
     - 0.125
     - 2.455
   * - ``corr2_est``
     - 2.131
     - 0.597
     - 3.577
     - 0.220
     - 0.093
     - 2.636
   * - ``corr3_est``
     - 2.807
     - 0.473
     - 3.751
     - 0.148
     - 0.769
     - 2.511

Source: r08 on r07, ``check-integration-figures``, in ns.

Against our own mean the port meets setup by 2.1 ns and hold by 0.148 ns or more at both corners.
Against a correlator balanced to 5.1 ns the outputs come about 2 ns late. Setup is then met by only
93 ps on ``corr2_est``, and with the 0.25 ns tolerance counted it fails on ``corr1_est`` and
``corr2_est``, by up to 0.16 ns. This closes
with the core_clk insertion above. Until then the correlator owner should count on the latest figures
of the first table.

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
     - 3.199
     - 0.254
     - 5.040
     - 0.055
     - ``u_axi_regs/s_axi_wready`` (setup), ``u_axi_regs/request_addr[15]`` (hold)
   * - outputs
     - 4.525
     - -0.001
     - 5.702
     - -0.043
     - ``u_axi_regs/s_axi_rdata[8]`` (setup), ``u_axi_regs/s_axi_rresp[1]`` (hold)

Source: r08 on r07, ``check-integration-figures``.

The input holds are met in r08. The output hold on ``s_axi_rresp[1]`` is open by up to 43 ps (0.1 ps
slow, 24 ps typical and 43 ps fast in the r08 sign-off). Its register is in the axi_clk domain, whose
hold the flow leaves to a repair session at one corner that is not built yet.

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

Source: ``make check-scan-shift`` on the final netlists of r07 and r08: 13,561 flops, every chain
shifted with 1010 and 0101 patterns. The longest chain takes 809 shift cycles, 32.4 us at 25 MHz.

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
``scan_en`` is left free in that mode, so the shift and capture cycles and the enable's own tree are
timed together.

The partition meets setup and hold in shift mode at every corner (r07 sign-off, worst hold +0.038 ns
fast), and its lane chain now shifts with the core_clk registers. The top does not yet. The AXI
inputs miss hold into the AXI request registers by 0.965 ns slow, 0.596 ns typical and 0.389 ns fast,
and the divider's clock pin is 1.82 ns ahead of the shift mean at the slow corner against 1.2 ns
(r08 sign-off). The AXI registers shift on core_clk through the divider's bypass mux, whose core_clk
input is led by the depth of the axi_clk tree as the r08 tree step read it, about 2 ns early. The
scan shift simulation has no delays and does not show it.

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
generated from the top's placed database. The issue of the frozen outline is taken from r08.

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
       200.16 um east of partition N's west edge (``lane0_data[0]`` at x = 210.24 um)
   * - north
     - 16 per channel
     - Metal2, 3.84 um
     - ``corrN_est[0]`` to ``[15]``, starting 600.00 um east of partition N's west edge
       (``corr0_est[0]`` at x = 610.08 um)
   * - west
     - 160
     - Metal3, 0.84 um (two tracks)
     - ``scan_mode``, ``scan_en``, ``scan_in[0..19]``, ``scan_out[0..19]``, ``core_rst_n``,
       ``axi_rst_n``, ``core_clk``, ``axi_clk_out``, then the AXI channels AW, W, B, AR, R, from
       y = 976.08 um to 1,109.64 um

Source: ``flow/achernar_pfe/pins.tcl`` and the r08 database.

Lane N's first pin lies at 210.24 + N x 1,503.36 um. Every pin is a 0.2 x 1.0 um stub on the die edge
(1.0 x 0.2 um on the west edge), with the north pins' centres at y = 1,201.18 um. The routed top of
r08 has all 152 south and north pins exactly where the issued document puts them.

The order of the pins on each edge has not changed since the first issue. Their positions have:

- ``laneN_data``, ``lclkN`` and ``laneN_frm`` of lanes 1 to 3 moved east by 18.24 um per partition
  (18.24, 36.48 and 54.72 um), with the wider partition pitch. Lane 0 stays where it was.
- ``corrN_est`` of channels 1 to 3 moved east in the same way, and every north pin moved up with the
  die edge, from 1,179 um to 1,201.68 um.
- The west column now starts 8.2 um above the partitions' top edge (967.88 um) and uses a 0.84 um
  pitch instead of 1.26 um from 950.88 um. The first global route of the frozen outline overflowed
  where the west pins faced the first delay line. With the denser column and the delay lines 100.32 um
  in from their partitions' west edge, the pins fan out beside the memory.

The document lists these moves by pin group in its section on changes since the previous issue.

Open items
==========

The block is not signed off. The r08 sign-off ends in SIGNOFF FAIL and the r07 partition in SIGNOFF
OPEN. These misses touch the integration. Their figures are in the tables above, and every open item
of the block is listed with its figure in ``signoff/pending``.

- core_clk mean insertion 6.446 ns flat and 7.138 ns over the top's own registers against
  5.1 +/- 0.25 ns, and flat skew 1.427 ns against 0.6 ns (r08). With it, the correlator port's setup
  against a correlator balanced to 5.1 ns is down to 93 ps.
- axi_clk port skew 0.580 ns against 0.5 ns at the slow corner, and 301 ps of clock slew at the
  typical corner on 8 AXI register clock pins against 150 ps (r08).
- Hold in func mode from the AXI registers into the rate counters, -0.130 ns slow, -0.135 ns typical
  and -0.116 ns fast on 13 to 34 endpoints, and the output hold on ``s_axi_rresp[1]`` (r08).
- Hold in shift mode on the AXI inputs, and the divider's clock pin ahead of the shift mean (r08).
- Slew of 6.30 ns against 2.507 ns at the slow corner on ``scan_mode``, a 6 mm net held constant in
  both modes, at the far partitions' diodes. The flow now places a repeater every 700 um on it, not
  yet in a routed layout (r08).
- Crossings in shift mode from the lane pins into the partitions' lclk pins, which the r08 sign-off
  configuration did not list. It lists them now as a crossing of shift mode alone.
- In the partition, the snapshot memory output ``A_DOUT[38]`` drives 72.1 fF against the macro pin's
  64 fF (r07), which leaves the partition's run open and with it the top's check of its levels.
