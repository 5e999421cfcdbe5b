==============================
Achernar-PFE integration notes
==============================

``achernar_pfe`` is the digital front end of the readout chip's four photomultiplier channels,
delivered as one hard block. Four copies of the channel partition ``pfe_channel`` (``u_channel0`` to
``u_channel3``) stand in a row along the south edge, each over its ADC lane, and a band of top-level
logic with the four delay lines runs along the north edge under the correlator pins. Clock, resets,
AXI4-Lite and scan enter on the west edge. These notes are for whoever places the block in the chip,
and for the owners of the ADC bank and the correlator. What the ports and registers do is in the
Achernar-PFE interface, and the function in the Achernar-PFE specification.

Every figure in these notes comes from run r20, that of release 1.2 (both levels built from the RTL
of commit 937cd7b, each mended by its scripted ECO; see the release notes for the commits of the
run). Both levels pass sign-off on those layouts (``signoff run`` prints SIGNOFF PASS at the partition
and at the top, and again with ``--release``). Timing is taken on extracted parasitics with 5% derates
on cells and nets, 0.21 ns setup and 0.05 ns hold uncertainty, a ``sg13g2_buf_4`` driving every input
and 10 fF on every output, as the hand-off constraints set them. The corners are slow (1.08 V, 125 C),
typical (1.20 V, 25 C) and fast (1.32 V, -40 C). Figures called flat are taken by the project's own
checks across both levels at once, on the netlists and parasitics that sign-off wrote, each partition
copy with its own parasitics.

Release 1.2 mends how the start strobe and the COMMIT strobe reach the partitions (Lane alignment and
Resets below). Both levels were built again, so the Liberty views' timing and the figures below
changed; the pins, the LEF views (outline, pin order and obstructions) and the budgets of the hand-off
constraints are those of release 1.1, though the generated constraint files name other
representative register pins. Both levels carry spare cells for a later metal-only fix, added by the
flow after global placement: 33 groups of 14 cells in the partition (462 cells in each copy) and 14
groups in the top's band (196 cells). Every spare input is tied and every output is open, so no spare
is on a port, and the spare flops' clocks are tied low, off every clock tree. The spares' names and
their use in an ECO are in the Achernar-PFE specification, section Spare cells.

Block
=====

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - die
     - 6,008.92 x 1,201.68 um (aspect ratio 5.000)
   * - partitions
     - 1,483.20 x 942.68 um each, lower left corners at x = 10.08 + N x 1,503.36 um and y = 25.20 um
   * - channels between partitions
     - 20.16 um
   * - last partition to the east edge
     - 5.56 um
   * - south strip under the partitions
     - 18.90 um (5 rows)
   * - band over the partitions
     - 230.38 um to the top of the core
   * - delay lines
     - in the band, each 100.32 um east of its partition's west edge
   * - placed cells
     - 15,369 in the top and 42,552 in each partition, spare cells included
   * - partition utilization (cells and macros over the core)
     - 52.1%
   * - signal routing
     - Metal2 to Metal5 in the partitions, up to TopMetal1 in the top

Source: ``make check-layout-figures``, the sign-off reports and the top's final DEF.

TopMetal2 carries only the block's supply straps, since it is the chip's power layer. Signal pins are
on Metal2 on the south and north edges and on Metal3 on the west edge.

Views
=====

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - abstract
     - ``views/achernar_pfe.lef``
     - outline, signal pins, supply pins on TopMetal2, obstructions
   * - timing
     - ``views/achernar_pfe_slow.lib``, ``views/achernar_pfe_fast.lib``
     - the block in func mode at the slow and fast corners, with the AXI4-Lite arcs against
       ``axi_clk_out`` and the arc from ``core_clk`` to ``axi_clk_out``
   * - partition abstract and timing
     - ``views/pfe_channel.lef``, ``views/pfe_channel_slow.lib``, ``views/pfe_channel_fast.lib``
     - needed only where the chip reads the block's netlist, which instantiates ``pfe_channel``
   * - layout
     - ``6_final.gds`` of the top and of the partition, from their ECO stage
     -
   * - netlists
     - ``6_final.v`` of the top and of the partition
     - the top instantiates ``pfe_channel`` four times
   * - parasitics
     - ``6_final.spef`` of the top and of the partition
     -
   * - constraints
     - ``handoff/achernar_pfe_func.sdc``, ``handoff/achernar_pfe_shift.sdc``
     - the top's two modes, with every object and clock arrival resolved on the routed database

``make views-achernar_pfe`` writes the LEF and Liberty views and a manifest of the GDS, netlists,
SPEF, SDCs and views with their sizes and SHA-256 sums. ``make handoff-sdc`` writes the constraints.
The Liberty views carry no driving cell on their pins, since the chip drives them itself, so their
clock arcs are shorter than the figures in these notes by the delay of the ``sg13g2_buf_4`` that the
constraints put on each input.

``make check-views`` reads each Liberty view back in the standalone timer, with the block alone on
ports of the same names, and compares 433 figures (the AXI4-Lite slacks with zero budgets and the
latency of ``axi_clk_out``) with those of the full layout. Both pass: the largest difference is 1.8 ps
at slow and 0.7 ps at fast, against 5 ps allowed. The full layout removes clock reconvergence
pessimism between ``axi_clk_out`` and the AXI4-Lite registers, which share the clock path from
``core_clk`` through the divider, and a view cannot carry that credit. The inputs' setup reference
figures are therefore taken without it, and the views are pessimistic there by up to 4.1 ps at slow
and 2.1 ps at fast. ``axi_clk_out`` is written as an inout, so that the timer keeps the
AXI4-Lite arcs related to it, with no pin capacitance of its own.

Sign-off ran the kit's 590 DRC rules with no marker at either level, and LVS is clean at both. It did
not run the kit's extra rules or check density. The kit's antenna rules pass at both levels, though
at the top they cannot judge the nets into the partitions' inputs, since the partition's LEF gives no
gate area. A stricter antenna deck of the project (ratio at most 200, ``make check-antenna-strict``)
passes on the top's GDS with no marker. On the partition's GDS before its ECO it found two gates over
the limit, the pile-up buffer ``place10677`` (200.1) and the histogram memory's clock input ``A_CLK``
(213.4); each now has a diode beside it, placed by the ECO.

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
     - 31, and a 2 um line centred at 6.0 um
     - 4.0 um
     - 37.8 um
     - 32.13 um

Source: ``views/achernar_pfe.lef``.

Under them the top has TopMetal1 straps (2.2 um wide, 37.8 um pitch) over Metal1 rails in the band and
the south strip, and Metal5 straps (2.0 um wide, 10 um pitch) across the delay lines' Metal4 supplies.
Each partition's supply pins are its own TopMetal1 straps, joined by a via wherever a TopMetal2 strap of
the same net crosses them. The grid is derived in the Achernar-PFE specification, section Power grid.

No TopMetal2 line of the block is wider than 5 um, so the kit's TM2.bR spacing only binds a chip line
over 5 um wide that runs beside one of our straps for more than 50 um. Such a line must keep 5 um from
the strap. The closest parallel TopMetal2 lines in the block are 4.23 um apart (the 2 um VDD line and
the first VSS strap, ``make check-tm2-spacing``).

The 3% static IR limit per rail is split 2.0% to the partition and 1.0% to the top. Both drops below
are static, with the supply ideal at the level's pins, at the typical corner with the activity of the
testbench's sustained workload. The drop in the chip's own grid comes on top.

.. list-table::
   :header-rows: 1

   * - level
     - limit
     - VDD drop
     - VSS drop
     - power at the workload
   * - ``pfe_channel``
     - 2.0%
     - 0.0713% (0.856 mV)
     - 0.0739% (0.887 mV)
     - 38.82 mW
   * - ``achernar_pfe``
     - 1.0%
     - 0.124% (1.49 mV)
     - 0.0878% (1.05 mV)
     - 192.3 mW, of which 165.6 mW in the macros (each partition counted with its own 38.82 mW)

Source: the sign-off runs of both levels.

The top's worst drops lie in the band at a core_clk buffer, at (1597.68, 1194.99) um on VDD and
(1597.68, 1197.87) um on VSS. The activity comes from a simulation without cell delays, so glitch power
is left out.

Clocks
======

All clock pins are on the west edge except the lane clocks, which come in on the south edge with their
lanes.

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
measured from the clock pin of the block. Skew is the spread over the registers of the group. The
targets apply at the slow corner.

.. list-table::
   :header-rows: 1

   * - clock, sinks
     - insertion slow (ns)
     - skew slow (ns)
     - insertion fast (ns)
     - skew fast (ns)
     - target
   * - core_clk, all 11,992 registers (flat)
     - 5.308 (5.047 to 5.599)
     - 0.553
     - 2.274 (2.121 to 2.500)
     - 0.379
     - mean 5.1 +/- 0.25, skew at most 0.6
   * - core_clk, the top's 2,284 registers
     - 5.252 (5.047 to 5.599)
     - 0.553
     - 2.310 (2.219 to 2.500)
     - 0.281
     - mean 5.1 +/- 0.25
   * - core_clk, the partitions' 9,708 registers
     - 5.322 (5.080 to 5.436)
     - 0.357
     - 2.265 (2.121 to 2.318)
     - 0.196
     -
   * - axi_clk, 156 registers
     - 5.304 (5.070 to 5.733)
     - 0.663
     - 2.164 (2.062 to 2.344)
     - 0.281
     - at the core_clk mean
   * - lclkN, 354 registers of each lane
     - 1.181 (0.956 to 1.358)
     - 0.402
     - 0.491 (0.393 to 0.570)
     - 0.177
     - latest at most 2.7, skew at most 0.5

Source: ``make check-integration-figures``, flat. The four lanes agree within 1 ps, and the table gives
lane 0.

The correlator's tree is balanced to 5.1 ns at the slow corner, and our core_clk mean meets it within
the 0.25 ns tolerance, flat and over the top's own registers. The flat mean is 42 ps inside that band.
Sign-off's port skew at the slow corner is 0.087 ns on core_clk (70 port registers) and 0.428 ns on
axi_clk (91 port registers), against 0.5 ns, and 0.567 ns on core_clk in shift mode, against 1.2 ns.
The worst clock slew is 96.0 ps at the typical corner, against 150 ps.

Single clock pins inside the block arrive at:

.. list-table::
   :header-rows: 1

   * - pin
     - arrival slow (ns)
     - arrival fast (ns)
   * - ``u_channel0/core_clk``
     - 3.661
     - 1.520
   * - ``u_channel1/core_clk``
     - 3.700
     - 1.524
   * - ``u_channel2/core_clk``
     - 3.605
     - 1.484
   * - ``u_channel3/core_clk``
     - 3.750
     - 1.540
   * - axi_clk divider register, clock pin
     - 3.542
     - 1.467
   * - ``axi_clk_out`` port
     - 5.264
     - 2.151

Source: ``make check-integration-figures``, flat.

Each partition's core_clk pin is fed ahead of the band's registers by the partition's own internal
insertion, through a repeater chain of its own from the port with delay cells at the pin. The four pins
lie within 0.145 ns of each other at the slow corner.

``axi_clk`` is a generated clock on the divider's bypass mux, and ``axi_clk_out`` a generated clock on
the output pin. The divider register is fed from the port ahead of the core_clk leaves (1.766 ns ahead
of the flat mean at the slow corner), by the depth of the axi_clk tree behind it, so that axi_clk
reaches its registers at the core_clk mean. At the slow corner it reaches them 0.004 ns before the flat
mean and 0.052 ns after the top's. ``axi_clk_out`` leaves the pin 0.012 ns after the top's core_clk
mean at the slow corner and 0.159 ns before it at the fast corner. The processor must clock
its AXI master from ``axi_clk_out`` itself, since the AXI4-Lite budgets count from that pin.

Memory clock pins
-----------------

The 20 memory clock pins take a tree net about 0.5 ns ahead of the register mean. The kit's
memories need 5.1 to 5.4 ns from clock to read data at the slow corner, of the 7.143 ns period, and
0.85 to 1.03 ns of hold on their address and data inputs, while their setup is negative. The lead
moves time from the inputs, where it is free, to the read path, and takes it off the hold that the
address and data registers must cover with hold buffers (Achernar-PFE specification, section Clock
structure). Every read data bus is registered next to its macro with no logic in between.

Lead of each memory clock pin on the flat core_clk mean, slow corner (ns):

.. list-table::
   :header-rows: 1

   * - memory, pins
     - channel 0
     - channel 1
     - channel 2
     - channel 3
   * - delay line, ``A_CLK`` / ``B_CLK``
     - 0.609 / 0.608
     - 0.593 / 0.593
     - 0.670 / 0.670
     - 0.269 / 0.271
   * - histogram, ``A_CLK`` / ``B_CLK``
     - 0.627 / 0.800
     - 0.585 / 0.759
     - 0.682 / 0.855
     - 0.538 / 0.712
   * - snapshot, ``A_CLK``
     - 0.633
     - 0.591
     - 0.688
     - 0.545

Source: ``make check-clock-tree``, flat.

At the fast corner the leads range from 0.058 to 0.420 ns (``make check-integration-figures``). The
delay line of channel 3 leads by only 0.269 ns, since no tree net within reach came nearer the target.
The top's worst setup check at the slow corner, at +1.130 ns, runs from the band's rate events of
channel 3 into the rate counters, and the worst recovery check, the core reset's release into the
rate counters, has +1.391 ns. At the slow corner the top's
worst hold path lies between the start strobe's band register and register bus stage 1's scan input
(+0.180 ns), and the worst into a memory is the write data of the delay line of channel 1 (+0.273 ns).

Lane interface
==============

Each lane's ``laneN_data[19:0]`` and ``laneN_frm`` are launched by the ADC on the falling edge of
``lclkN`` and are valid at the block pins from 2.3 ns before to 2.3 ns after the rising edge. The block
captures them on the rising edge in scan flops next to the partition's south pins, with no logic in
front. The constraints take the 0.4 ns capture margin off the window on each side, so they set input
delays of -max 5.243 ns and -min 1.9 ns against ``lclkN`` at the pin.

The slack below is against the bare window, where at least 0.4 ns is required on each side. In the
constraints, which already hold the margin, the same paths show 0.4 ns less.

.. list-table::
   :header-rows: 1

   * - lane
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - 0
     - 2.280
     - 1.719
     - 2.199
     - 2.019
   * - 1
     - 2.281
     - 1.719
     - 2.200
     - 2.019
   * - 2
     - 2.281
     - 1.719
     - 2.200
     - 2.019
   * - 3
     - 2.281
     - 1.719
     - 2.200
     - 2.019
   * - required
     - 0.4
     - 0.4
     - 0.4
     - 0.4

Source: ``make check-lane-slack``, flat. The worst bits are ``laneN_data[11]`` for setup
(``lane0_data[10]`` at the fast corner) and ``laneN_data[12]`` for hold on every lane, at both
corners.

The lane receiver is hardened once, so the four lanes differ only by a few ps of wire from the pins.
The lclk insertion and skew of every lane are in the clock table above.

lclk must be frequency-locked to core_clk. The 16-entry FIFO then holds a constant occupancy, and its
sticky overflow and underflow flags (LANE_STATUS) show a lane that drifts.

Lane alignment
--------------

FRM marks the same sample on all four lanes, with the same timing as the data. Its period must be a
multiple of 16 words and at most 2,048 words. After a core reset each lane discards words until its
first FRM and writes that word at FIFO address 0. An FRM at any other write address sets the lane's
sticky ``slip`` flag, and an enabled lane (LANE_MASK) whose FRM has not come 4,096 cycles after the
core reset ends is flagged in SYNC_STATUS. When every enabled lane has seen FRM and the partitions are
out of reset, the top sends one start strobe with equal depth to all partitions, in a cycle a whole
number of 16 cycles after the last rise of any lane's ``frm_seen``. Every lane then reads the same
sample index in the same core cycle, so the latency is equal on all channels, and a start that a
LANE_MASK write releases (a lane whose FRM never comes, masked out) has the same latency as one that
follows the last FRM.

A pointer synchronizer can resolve one core cycle later after one reset than after another. The start
then comes one cycle later and the latency grows by one cycle on all channels. SYNC_TRIM (global
register 0x008, signed, -2 to 1) moves the read address of all lanes together to correct it:

1. At bring-up, with SYNC_TRIM at 0, reset the core, wait for SYNC_STATUS ``started`` and record each
   lane's ``occ_min`` and ``occ_max`` (LANE_STATUS bits 12:8 and 20:16) with the latency that the
   correlator sees.
2. After each later core reset, read them again once started. If every lane reads one more than the
   recorded values, write SYNC_TRIM one higher and reset the core again. If every lane reads one less,
   write it one lower and do the same.

SYNC_TRIM is applied at the start strobe and kept through a core reset (an AXI reset clears it), so it
can be written before the core reset that it is meant for.

Correlator port
===============

``corrN_est[15:0]`` carries channel N's two 8-bit estimates (older in bits 7:0) on every core cycle,
from a register clocked by core_clk in the band above partition N. There is no valid pin. The port
reads 0 until the channel's stream has delivered DELAYN words past its delay line, and the correlator
takes the word alignment from the fixed latency. The testbench measures 32 core cycles from the lclk
capture at the lane pins to the port, at zero delay and on every channel, against at most 36.

The outputs change within this window after the rising edge of ``core_clk`` at the block pin:

.. list-table::
   :header-rows: 1

   * - port
     - earliest slow (ns)
     - latest slow (ns)
     - earliest fast (ns)
     - latest fast (ns)
   * - ``corr0_est``
     - 6.427
     - 7.234
     - 2.801
     - 3.132
   * - ``corr1_est``
     - 6.009
     - 7.845
     - 2.648
     - 3.406
   * - ``corr2_est``
     - 5.976
     - 7.316
     - 2.608
     - 3.106
   * - ``corr3_est``
     - 5.778
     - 6.799
     - 2.504
     - 2.953

Source: ``make check-integration-figures``, flat.

The window is counted from the edge that launched the data. At the slow corner the latest change on
``corr0_est`` and ``corr2_est`` comes just after the next core_clk edge has reached the pin.

The correlator needs its data 2.5 ns before the capturing edge at its flops. With its flops at a
reference insertion T, the slack is T + 7.143 - 0.21 - 2.5 - latest for setup and earliest - T - 0.05
for hold. The table takes T at the top's own core_clk mean (5.252 ns slow, 2.310 ns fast), from which
sign-off counts the port budget, and at the slow corner also at 5.1 ns, where the correlator's tree is
balanced.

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
     - 2.451
     - 1.125
     - 3.611
     - 0.441
     - 2.299
     - 1.277
   * - ``corr1_est``
     - 1.839
     - 0.708
     - 3.337
     - 0.288
     - 1.688
     - 0.859
   * - ``corr2_est``
     - 2.369
     - 0.675
     - 3.637
     - 0.248
     - 2.217
     - 0.826
   * - ``corr3_est``
     - 2.886
     - 0.477
     - 3.790
     - 0.144
     - 2.734
     - 0.628

Source: ``make check-integration-figures``, flat, in ns.

Our constraints widen the budget by the 0.25 ns insertion tolerance on each side (-max 2.75 ns,
-min -0.25 ns), which these figures leave out. Every slack in the table is above 0.25 ns except the
hold of ``corr2_est`` (0.248 ns) and ``corr3_est`` (0.144 ns) at the fast corner. Counted from the
top's fast mean, these two ports miss the widened hold budget by 0.002 and 0.106 ns, so the
correlator's flops must not clock more than 0.144 ns after that mean at the fast corner. Sign-off,
which times the port from a register at the top's mean, passes it at every corner (worst output hold
+0.010 ns at the fast corner, on ``corr3_est[2]``). It counts from that register's early arrival with
the 5% derate, where the table counts from the mean of 2.310 ns.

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
     - 1.359
     - 1.081
     - 4.353
     - 0.415
     - ``u_axi_regs/request_addr[4]`` (setup), ``u_axi_regs/request_addr[2]`` (hold)
   * - outputs
     - 4.404
     - 0.640
     - 5.666
     - 0.205
     - ``u_axi_regs/s_axi_rresp[1]`` (setup), ``u_axi_regs/s_axi_rdata[4]`` (hold)

Source: ``make check-integration-figures``, flat.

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
   * - minimum assertion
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
   ``axi_rst_n`` is released. Channel and broadcast addresses and COMMIT wait (AWREADY and ARREADY
   low) until the core domain and the partitions are out of reset.
4. Each lane leaves reset on its own lclk, waits for FRM, and the block starts as described under Lane
   alignment.

A reset of one domain alone, in the middle of traffic, is allowed. What each port does during it is
in the Achernar-PFE interface, section Resets. In ``scan_mode`` every reset is held inactive after the
last register on its path, so the reset pins do nothing in test.

Scan
====

Every functional register is a scan flop on one of 20 chains, 13,565 flops in all. Each chain runs from
``scan_in[i]`` to ``scan_out[i]``. The 146 spare flops (33 in each partition and 14 in the top) are on
no chain, since they hold no function and their clocks are tied low.

.. list-table::
   :header-rows: 1

   * - chains
     - owner
     - shifts through
     - length (flops)
   * - 0, 1, 2
     - top, core_clk domain
     - core_clk
     - 762, 762, 761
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

Source: ``make check-scan-shift`` on the final netlists, every chain shifted with 1010 and 0101
patterns. The longest chain takes 809 shift cycles, 32.4 us at 25 MHz.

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
held inactive. ``scan_en`` is also the test enable of every clock gate. Shift is timed at 40 ns at the
slow, typical and fast corners, with budgets of 0 to 10 ns on the ports counted from the core_clk mean.
``scan_en`` is left free in that mode, so the shift and capture cycles and the enable's own tree are
timed together.

.. list-table::
   :header-rows: 1

   * - shift mode
     - setup slow (ns)
     - hold slow (ns)
     - setup fast (ns)
     - hold fast (ns)
   * - ``pfe_channel`` sign-off
     - +23.538
     - +0.274
     - +27.476
     - +0.083
   * - ``achernar_pfe`` sign-off
     - +17.045
     - +0.180
     - +24.357
     - +0.043
   * - flat, both levels
     - +19.859
     - +0.180
     - +25.894
     - +0.043

Source: the sign-off runs of both levels, and ``make check-flat-timing``.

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

- The delay inputs ``A_DLY`` and ``B_DLY`` to 1.
- The bit masks ``A_BM`` and ``B_BM`` to all ones.
- Every BIST input (``*_BIST_CLK``, ``*_BIST_EN``, ``*_BIST_MEN``, ``*_BIST_WEN``, ``*_BIST_REN``,
  ``*_BIST_ADDR``, ``*_BIST_DIN``, ``*_BIST_BM``) to 0.
- On the two-port memories, the read enable of the write port and the write enable and data of the
  read port to 0. The write port's data output is left open.

No memory is reachable from the block pins by BIST or by scan. Their contents can be tested through
the registers (HIST_DATA, SNAP_DATA0 and SNAP_DATA1) and the correlator port. The memory clock pins
and the registers at their read data are described under Clocks.

Pin order
=========

The south and north pin orders are issued in the document "Pin order of the south and north edges",
generated from the top's placed database. The block's LEF has all 152 south and north pins where that
document puts them.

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

Source: ``flow/achernar_pfe/pins.tcl`` and ``views/achernar_pfe.lef``.

Lane N's first pin lies at 210.24 + N x 1,503.36 um. Every pin is a 0.2 x 1.0 um stub on the die edge
(1.0 x 0.2 um on the west edge), with the north pins' centres at y = 1,201.18 um. The west column
starts 8.2 um above the partitions' top edge (967.88 um), so the pins fan out beside the first delay
line.
