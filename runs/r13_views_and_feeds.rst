===========================================================================
r13: partition views without the driving cell, lane mux lead, feed trim
===========================================================================

Date 2026-12-25. RTL of commit 6be8b02, 8 routing threads. Two passes of both levels: a first
(r13a) whose partition failed its own shift hold, and the second (r13b), whose last misses were
mended by scripted ECOs on the routed databases of both levels and then signed off.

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

Partition (flow of commit 166580d): the lane mux's core_clk input now on the first net below the
clock pin's (0.365 ns after the pin in the tree step's estimate, 0.40 ns more lead than r12 against
the 0.6 ns asked for), 35 diodes at memory inputs. Its slow view gives a mean insertion of
1.549 ns. Its sign-off failed only the slip synchronizer's shift hold again::

   fail hold/shift/slow_1p08V_125C: -0.073116 ns, u_lane_rx/slip_toggle to u_lane_rx/u_sync_slip/stage1
   fail hold/shift/fast_1p32V_m40C: -0.13655 ns (same path)
   fail output_hold/shift/fast_1p32V_m40C: -0.004114 ns, u_lane_rx/slip_toggle to scan_out[3]

where the tree step's shift hold repair had read the path at +0.10 ns. The cause of that 0.2 ns
between the estimate and extraction was not found. The two paths are shift-only (in func the first
is a lclk to core_clk crossing bounded to one period, the second is bounded to 40 ns), so they were
mended by the ECO stage that this run adds (``make eco-pfe_channel``, ``flow/scripts/eco.tcl``): a
``sg13g2_dlygate4sd3_1`` ahead of the synchronizer's first stage and a ``sg13g2_dlygate4sd1_1``
ahead of the scan port buffer of ``scan_out[3]``, legalized with every other cell locked, the four
cut nets routed again incrementally (detailed route 169, 3, 1, 1, 0 violations), then the flow's
final report and GDS in the flow variant ``eco``. Full sign-off with ``--record`` on the ECO's
layout::

   PASS  frozen       5 of 5 items passed   (cells_added 2, cells_moved 0, nets_rerouted 84)
   SIGNOFF PASS pfe_channel: 31 passed; not applicable: levels, faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - +0.026 / +0.319
     - +1.525 / +0.164
     - +1.826 / +0.070
   * - shift
     - +22.66 / +0.302
     - +25.54 / +0.145
     - +27.18 / +0.036

Worst setup: ``u_template/index[1]`` to ``u_template/acc[12]``. IR drop 0.064% (0.772 mV) at
38.97 mW; LVS 109,308 instances. The views written after the ECO differ from those the top was
built against by 0.23 ns (slow) on ``scan_out[3]``'s arcs, 8 ps on ``scan_out[1]`` and at most 2 ps
elsewhere.

Top (flow of commit 37a2759, against the partition's views from before its ECO): the tree step's
log::

   ROOT-STAGE: core_clk 11 delay cells, mean flop arrival 4.952 ns, target 5.000 ns
   CLOCK-LEAD: g_band[1].u_delay_line/u_memory/u_macro/A_CLK ... before 5.298 after 4.505 ... pads 5
   CLOCK-LEAD: g_bus[1].u_reg_pipe/u_payload_gate/u_gate/CLK ... target 4.349 after 4.335 ... pads 1
   CLOCK-FAR: 7 far-sink buffers, 6 on a net ahead of their leaf, 1 on another far sink's net
   CLOCK-FEED-TRIM: u_channel0/core_clk target 3.459 arrival 3.494, 0 delay cells removed, 0 added
   CLOCK-FEED-TRIM: u_channel3/core_clk target 3.459 arrival 3.148, 0 delay cells removed, 3 added
   [INFO RSZ-0032] Inserted 963, 220, 6, 110 hold buffers   (func, shift, slow, fast)
   Total  1226965  182166  14.85%  0 / 0 / 0                  (global route)

A delay line memory's clock pins took a tree net 0.79 ns early and five pad cells back to the
target. The first sign-off of the routed top failed only on electrical::

   fail capacitance/func/slow_1p08V_125C: g_bus[2].u_reg_pipe/down_req$_DFF_PN0_/Q 309.8 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: load_slew7242/X 23 (at most 8)

The second is a slew buffer that global route's load repair put behind partition 1's
``channel_ack``, with the 23 gates and 19 diodes of that net. The top's ECO (``make
eco-achernar_pfe``) put a ``sg13g2_buf_8`` behind the flop and cut the 23 gates into three groups
behind buffers of their own, each diode with its nearest gate. Its first routing left two rerouted
nets over the antenna ratio (370 and 480 on Metal3), which sign-off failed; the script now repairs
antennas after its detailed route (7 diodes, fill cells taken out for them) and routes again. Full
sign-off with ``--record`` on the ECO's layout::

   PASS  frozen       5 of 5 items passed   (cells_added 4, cells_moved 0, nets_rerouted 210)
   SIGNOFF PASS achernar_pfe: 32 passed; not applicable: faults, record

.. list-table::
   :header-rows: 1

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func
     - +0.817 / +0.079
     - +1.873 / +0.092
     - +1.823 / +0.083
   * - shift
     - +15.76 / +0.079
     - +20.96 / +0.092
     - +23.95 / +0.083

The slow func figure is the worst max-delay check, as sign-off reports it: a recovery check, the
core reset's release (``u_clock_reset/core_reset_q``) into ``u_rate_counters/rate_total[133]``. The
first issue of this record gave +1.305 ns there, the worst setup check proper, a delay line memory's
read data (``g_band[3]`` ``B_DOUT[5]``). Worst hold at slow: ``g_band[1].u_delay_line/read_addr[1]`` into its memory. Clocks: port skew at slow 0.071 ns on
core_clk (mean 5.103 ns) and 0.416 ns on axi_clk (mean 5.157 ns), 0.701 ns in shift; worst clock
slew 78.2 ps (typical). Electrical: the worst slew is a delay line memory's address at 0.499 ns
against 0.595 ns. IR drop 0.098% (1.17 mV) at 192.5 mW; LVS 87,494 instances; levels pass on the
partition's ECO run.

Own checks (``make check-timing check-layout check-sim check-integration-figures`` on these layouts
and on sign-off's netlists and parasitics)::

   flat setup func +0.026 (slow) +1.784 (fast); shift +18.21 / +25.37          PASS
   flat hold  func +0.079 (slow) +0.083 (fast); shift +0.079 / +0.070          PASS
   core_clk mean insertion 5.167 ns (flat), 5.103 ns over the top's own registers   PASS
   core_clk skew 0.414 ns (flat, 4.870 to 5.284 ns), target at most 0.600 ns   PASS
   lclk0..3 insertion 1.373 ns, skew 0.389 ns                                  PASS
   lane capture slack against the bare window: setup >= 2.184, hold >= 1.661   PASS
   layout figures, TopMetal2 spacing, scan shift (13,561 flops), four-state    PASS

The partitions' flops landed 0.08 ns after the top's mean (5.182 against 5.104 ns), not 0.10 ns
ahead as the feeds aimed, and the four pins within 0.09 ns of each other (3.494 to 3.585 ns, against
3.064 to 3.393 ns in r12). The flat hold on the lane pins in shift is no longer among the worst
paths (worst shift hold +0.079 ns, a delay line address).

``make views-achernar_pfe`` on the ECO's top: the fast view passes its read-back check (largest
difference 3.1 ps); the slow view fails it on one figure of 433, ``axi_clk_out``'s latency from
core_clk, 7.6 ps over the layout's (4.9277 against 4.9201 ns) against the check's 5 ps, and the
target stops before its manifest. It stands in ``signoff/pending``; the committed views are those
the target wrote.

Pictures: ``runs/pfe_channel_final.png`` (the partition after its ECO) and
``runs/achernar_pfe_final.png`` (the top after its ECO); cell density, memories and partitions
coloured.

Release runs
------------

``signoff run signoff/pfe_channel.toml --release --out build/signoff/release_pfe_channel`` on the
partition after its ECO::

   SIGNOFF PASS pfe_channel: 32 passed; not applicable: levels, faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked

``signoff run signoff/achernar_pfe.toml --release --out build/signoff/release_achernar_pfe`` on the
top after its ECO::

   SIGNOFF PASS achernar_pfe: 33 passed; not applicable: faults
   note: the kit's extra rules were not run: this is a release of over 10,000 cells
   note: density was not checked

Strict antenna deck
-------------------

``make check-antenna-strict`` on the top's GDS after its ECO (about 30 minutes)::

   FIGURE antenna_strict_worst_ratio 210.5
   ANTENNA-STRICT FAIL: 10 markers over 31 rules

One gate, counted twice on every metal from Metal3 up, in the band at (1643.1, 1075.0) um of the
top's frame: cumulative ratio 203.9 up to Metal3 and 210.5 from Metal4 up. The gate inside the
snapshot memory (254.6 in r12) and the other band gates (203.2, 205.9 and 218.7 in r12) no longer
appear. The kit's own deck passes it (sign-off's antenna check).
