===========================================================================
r13: partition views without the driving cell, lane mux lead, feed trim
===========================================================================

Date 2026-12-25. RTL of commit 6be8b02, 8 routing threads. Two passes of both levels: a first
(r13a) whose partition failed its own shift hold, and the second (r13b) that was signed off.

Diagnosis of run r12
--------------------

Flat timing of r12 against the partition's views and the tree step's log, read path by path:

- **The partition's views carried a driving cell.** ``write_views.tcl`` read the partition's SDC,
  whose ``set_driving_cell sg13g2_buf_4`` on every input ``set_drive 0`` does not replace. The
  model's clock arcs therefore began with the buffer driving the 142 fF clock pin net: 0.10 ns at
  fast and 0.11 ns at slow in every arc, and in the insertion file that the top's feeds aim by
  (1.774 ns against 1.652 ns measured flat). The fast hold miss at ``u_channel3/evt_lost``
  (-0.022 ns flat, +0.071 ns through the view) is that difference. A session that writes the fast
  view with the derates set to 1 wrote the same file, so the derates are not the cause.
- **The partitions' pins landed apart.** Flat means of the four copies 5.048, 4.902, 4.717 and
  4.748 ns against the top's 5.162 ns; inside each copy the flops span only 0.22 ns. The feeds'
  delay cells were placed on one spot, and legalization made each about 8.5 ps slower than the
  tree step had counted (the copies with more delay cells landed later), and the tree step's
  Metal4 estimate overstated the feeds' long wires, which run on Metal3 under the tree's
  non-default rule: extraction gave them about 0.73 ohm and 0.12 fF per um against 0.63 ohm and
  0.166 fF, so that each 400 um repeater stage read about 13 ps slower than extracted. A probe of
  r12's tree database with the feed wires at 0.12 fF per um read the four pins within 0.03 to
  0.08 ns of extraction, against up to 0.17 ns with the Metal4 estimate.
- **The top's own extremes.** The earliest top flops (4.78 ns) were a register bus stage whose
  clock gate found no later tree net within reach (0.21 ns early); the latest (5.47 and 5.37 ns)
  were far sinks of clock leaves, whose buffer sat behind the leaf driver, one stage deep.
- **Lane pins in shift.** The top's shift budget counts from its own mean, about 5.1 ns deep,
  where the derates (0.95 and 1.05) open 0.5 ns between launch and capture. The lane capture flops
  shift on core_clk through the lane clock mux and sat 0.68 ns (late) behind that reference.
- **Strict antenna.** The 254.6 marker is reported in the cell ``pfe_channel``, at (1161.6, 78.5)
  um of the partition's own frame, not of the top's (the r12 record placed it near partition 0's
  lane pins, wrongly): a gate inside the snapshot memory under its address pins. Its net carries
  190 times the gate's area of Metal3 (``m3_ratio``); the address nets into that memory span about
  760 um. The deck names no net; ``A_ADDR[6]``'s pin lies 2 um from the gate.

Changes
-------

Partition (``flow/pfe_channel/backend.mk``, ``flow/pfe_channel/grt_layers.tcl``,
``flow/scripts/write_views.tcl``):

- views written with ``set_driving_cell`` a no-op while the SDC is read;
- the lane mux's core_clk input leads by the lclk tree's depth and 0.6 ns more
  (``through:lclk:0.6``); the climb reaches what it can below the clock pin's net;
- a diode beside every memory input whose net's pins span over 100 um, before global routing
  (35 diodes).

Top (``flow/scripts/cts_post.tcl``, ``flow/achernar_pfe/backend.mk``):

- feed trim: after all tree edits, the design is legalized, each fed pin measured again against
  the flop mean of that moment (feed wires at ``CLOCK_FEED_RC``), and delay cells taken out or
  added one at a time while each brings the pin nearer;
- partition pins fed 0.10 ns earlier than their view's insertion asks (``PARTITION_LEAD_NS``);
- a clock gate left early after its lead gets delay cells ahead of it (``CLOCK_LEAD_PAD_CELL``);
- a far sink's buffer takes the net ahead of the leaf's driver, or a free tree net of that
  arrival, instead of the leaf's own net.

First pass (r13a)
-----------------

The partition with the lane mux lead climbing onto the clock pin's own net (0.25 ns after the
pin), and the top against its views. The partition's sign-off (stopped after the slack check)::

   fail hold/shift/slow_1p08V_125C: -0.18473 ns, u_lane_rx/slip_toggle to u_lane_rx/u_sync_slip/stage1

The pin's net carries 206 fF at the SDC's driving cell (0.33 ns of slew), and the lane mux on it
came out 0.28 ns off the tree step's estimate, which had repaired the path to +0.10 ns. The climb
now stops below a port's net.

The first top was routed (about 40 minutes from the floorplan to GDS) and its parasitics extracted
by ``signoff run --only parasitics``, which failed: two nets that drive partition clock pins had
taken the names of buffers (the trim used one name stem for both, and the tool appends one
counter to both), and extraction left them without parasitics. The tree step now gives added
buffers and nets different stems. Read flat with those two nets unannotated (a diagnostic
session, not the check), the first pass gave::

   core_clk flat skew 0.585 ns, mean 5.154 ns; top's own flops 4.890 to 5.405 ns (mean 5.180)
   partition means 5.278, 5.325, 5.000, 4.986 ns (the last two behind the unannotated nets)
   shift hold, lane pins: +0.282 ns slow, +0.117 ns fast (lead 0.52 ns)

Second pass (r13b)
------------------

To be completed from the second pass's runs.
