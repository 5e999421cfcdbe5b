==========================
Achernar-PFE specification
==========================

Achernar-PFE is the digital front end of the intensity-interferometer readout chip. It takes four ADC
lanes on the south edge, restores the baseline of each photomultiplier signal, filters and resolves its
pulses, and sends two 8-bit photon estimates per channel per core cycle to the correlator on the north
edge. It is built in IHP SG13G2 at 140 MHz.

This document is the specification. The ports and registers are in the interface description
(Achernar-PFE interface, in this folder), which also states every outcome where requests meet on one
address or resource. The bit-exact reference model (``model/pfe_model.py``) follows this document.

Levels and units
================

The top ``achernar_pfe`` holds the AXI4-Lite slave, the global registers, the register bus, the rate
counters, four delay lines and the clock and reset unit. The partition ``pfe_channel`` is hardened once
and placed four times (``u_channel0`` to ``u_channel3``). Nothing stalls: every stage takes one word per
core cycle.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - level
     - depth (core cycles)
   * - lane receiver (capture, 16-entry FIFO, alignment)
     - ``pfe_lane_rx``
     - partition
     - FIFO residence, see below
   * - baseline restorer
     - ``pfe_baseline``
     - partition
     - 3
   * - matched filter
     - ``pfe_matched_filter``
     - partition
     - 4
   * - template registers and autocorrelation unit
     - ``pfe_template``
     - partition
     - off the data path
   * - pile-up resolver, two iterations
     - ``pfe_pileup``
     - partition
     - 8 at L = 6 (budget 12)
   * - photon estimator
     - ``pfe_photon_est``
     - partition
     - 2
   * - snapshot control and 256x48 memory
     - ``pfe_snapshot``
     - partition
     - off the data path
   * - pulse-height histogram and 256x32 memory
     - ``pfe_histogram``
     - partition
     - off the data path
   * - channel registers and read mux
     - ``pfe_channel_regs``
     - partition
     -
   * - band pipeline, partition to delay line
     - ``achernar_pfe``
     - top
     - 2
   * - delay line at zero programmed delay, with the correlator output register
     - ``pfe_delay_line``
     - top
     - 4 + 1
   * - AXI4-Lite slave, global registers, bridge
     - ``pfe_axi_regs``
     - top
     -
   * - register bus pipeline stage
     - ``pfe_reg_pipe``
     - top
     -
   * - rate counters
     - ``pfe_rate_counters``
     - top
     -
   * - clock divider, test clock muxes, reset synchronizers
     - ``pfe_clock_reset``
     - top
     -

Wrappers hide every kit cell or macro: ``pfe_sram_1p256x48``, ``pfe_sram_2p256x32``,
``pfe_sram_2p256x16``, ``pfe_clock_gate`` (``sg13g2_slgcp_1``), ``pfe_clock_mux``, ``pfe_sync`` (two-stage
synchronizer) and ``pfe_reset_sync`` (asynchronous assertion, synchronous release).

The sizing parameter ``TEMPLATE_TAPS`` (written L below) was planned at 8 and may be set from 6 to 10.
It changes the filter, the autocorrelation length and the resolver's look-ahead, never the throughput.
It is set to 6, the value whose partition comes nearest the planned 18,000 cells (see Sizing).

Number formats
==============

All arithmetic is two's complement. ``x >>> k`` is an arithmetic shift right (rounding toward minus
infinity). ``sat_s16(x)`` clamps x to [-32768, 32767], ``sat_u8(x)`` to [0, 255]. A word carries two
samples, the older in the low half. Sample positions are numbered n = 2t (older) and n = 2t + 1 in word
t, where t counts the words of the channel's stream from its first word after the start strobe (t = 0).

Lane receiver
=============

Each lane delivers a 20-bit word and a frame flag FRM on every lclk cycle. They are launched on the
falling edge of lclk and captured on the rising edge into scan flops next to the south pins.

Write side (lclk domain):

- The write side leaves reset through a reset synchronizer of the channel's reset on lclk.
- After reset it discards words until the first word with FRM set. That word is written at address 0,
  and every later word at the next address (4-bit address, 16 entries, 5-bit Gray write pointer).
- An FRM on a word whose write address is not 0 marks a slipped lane. Each such event toggles a bit
  that the core side synchronizes and turns into the sticky ``slip`` flag.

FRM must repeat with a period that is a multiple of 16 words (and at most 2,048 words), on the same
sample on all four lanes. Two lanes that leave reset around an FRM can then lock to different FRM words,
and still hold the same samples at the same FIFO addresses, because the addresses differ by a multiple
of 16.

Read side (core_clk domain):

- The Gray write pointer crosses through a two-stage synchronizer. The core side sets ``frm_seen`` once
  the synchronized pointer leaves 0, and drives it out registered on ``sync_frm_seen``.
- On ``sync_start`` (registered at the partition input) the read pointer is loaded with
  ``K + sync_trim``, where K = 5 and ``sync_trim`` is a signed 2-bit value from -2 to 1. The words of the
  round trip before that address are skipped, not read.
- The read pointer's wrap bit is loaded so that the occupancy starts between 0 and 15. A lane that
  locked to an earlier FRM has written 16 m more words, and this keeps its occupancy equal to the others'.
  The synchronized write pointer trails the written entries, so at a start occupancy of 15 the writer has
  already overwritten the entry at the read address. Starts at 1 to 14 read correctly.
- From then on one word is read every cycle while the FIFO is not empty. The occupancy is the
  synchronized write pointer less the read pointer, modulo 32. If the FIFO is empty the read side repeats its last
  word and sets the sticky ``underflow`` flag. An occupancy of 15 or more sets the sticky ``overflow``
  flag. Both flags are armed by the start strobe, since the FIFO wraps freely before it.
- A masked lane is read like the others. Its channel processes whatever its lane delivered.
- The lowest and highest occupancy seen since the start strobe are kept for software (``occ_min``,
  ``occ_max``). They measure where the start fell against the lclk phase.

K follows from the round trip. The FRM word's pointer change is seen by the core side after the two
synchronizer stages and the ``frm_seen`` register. The strobe then passes the partition's output
register, two band stages, the top's start register, two band stages and the partition's input
register, and the read pointer is loaded one cycle later. About 9 words have been written by the first
read, so K = 9 - 4 for a target occupancy of 4. The bench prints the occupancy of every lane.

The strobe must keep that phase when it is released late, by a LANE_MASK write or by the end of a
partition reset. The top's start register therefore waits for the partitions to leave reset
(``core_ready``) and for a cycle that is a whole number of 16 cycles after the last rise of any lane's
``frm_seen``, masked or not. A 4-bit counter, cleared by each rise one band stage early, marks those
cycles. The lanes are frequency-locked and frame on the same sample, so every lane's pointers are then
where the round trip finds them.

A resynchronizer can resolve the pointer one core cycle later after one reset than after another. The
whole block then reads one word later and its latency grows by one cycle. ``occ_min`` and ``occ_max``
show it, and ``sync_trim`` (a global register that a core reset does not clear) moves the read address of
all lanes together to restore the calibrated latency.

Baseline restorer
=================

The restorer subtracts a leaky-integrator estimate of the pedestal. The baseline b is unsigned with 10
integer and 8 fraction bits (18 bits). Its time constant is set by k = ``bl_shift`` + 1 (1 to 8).

For word t with samples s0 (older) and s1:

- Word 0 loads the baseline: b0 = (s0 + s1) << 7.
- For t >= 1, with e0 = (s0 << 8) - b(t-1) and e1 = (s1 << 8) - b(t-1), both signed:

  b(t) = b(t-1) + (e0 >>> k) + (e1 >>> k) - (e0 >>> 2k),  unless the word is vetoed, when b(t) = b(t-1).

  This is the two-sample recursion b + a(s0 - b) followed by b + a(s1 - b) with a = 2^-k, unrolled so
  that both differences come from b(t-1). The result is kept to 18 bits. It stays within [0, 2^18)
  because each step moves b toward a sample by less than the distance to it, and the model asserts this.
- The restored samples of word t are ri = si - (b(t-1) >> 8), signed 11-bit, in [-1023, 1023]. Word 0
  uses b0.

Pulse veto. The compare uses the baseline of the previous cycle, b(t-2), so that it stays out of the
one-cycle loop:

- over(t) is set when s0 or s1 exceeds (b(t-2) >> 8) + ``veto_thr``, for t >= 2. Words 0 and 1 are
  never over and never vetoed.
- A hold counter extends the veto: on over(t) the counter loads ``bl_hold`` and the word is marked;
  otherwise a non-zero counter counts down by one and the word is marked.
- A veto that lasts is released so that a pedestal above the threshold cannot freeze the baseline. A
  run counter (8 bits, saturating at 255) counts consecutive marked words and clears on an unmarked word.
  A marked word is vetoed only while the run counter, before this word, is below ``veto_max``. With
  ``veto_max`` = 0 the veto is off.

Hold and run counters clear on the start strobe. The depth of the restorer is 3 cycles: veto compare,
baseline update with the restored samples, output register.

Matched filter
==============

The filter correlates the restored samples with the active template h[0..L-1] of 6-bit signed taps:

  acc(n) = sum over j = 0..L-1 of h[j] * r(n - L + 1 + j),    y(n) = sat_s16(acc(n) >>> 2)

Restored samples before the start strobe count as 0. A pulse shaped like the template therefore peaks
at the position of its last sample. acc(n) needs 21 bits at 10 taps. Two outputs are made per cycle, in 4
pipeline cycles.

Each word leaves the filter with the bank bit of the template that filtered it (see Template and
autocorrelation).

Template and autocorrelation
============================

Software writes the shadow template ``tmpl_shadow[j]`` one tap at a time, or by broadcast to all
channels. After each write a small sequential unit computes the normalized autocorrelation of the shadow
template:

  R[m] = sum over j = 0..L-1-m of h[j] * h[j+m],    rho[m] = trunc(R[m] * 1024 / R[0]),  m = 1..L-1

trunc rounds toward zero, and rho[m] = 0 for every m when R[0] = 0. Since ``|R[m]| <= R[0]``, rho lies in
[-1024, 1024] (12-bit signed; a non-zero template gives at most 1023 in magnitude for m >= 1). ``rho[0]`` is 1024 by definition and is not stored. The unit clears
``tmpl_ready`` when a tap is written and sets it when rho matches the shadow template, within 256 cycles
of the last write.

A commit copies the shadow template into the active template and the shadow rho into the idle rho
bank, and toggles the active bank bit. It comes on ``sync_commit``, a strobe from the global COMMIT
register with the same pipeline depth to every partition, so a broadcast commit takes effect in the same
cycle on every channel. A commit is refused, and ``commit_refused`` set, while ``tmpl_ready`` is clear.
``tmpl_ready`` also stays clear for 64 cycles after a commit, so that the bank that words in flight
still use is never overwritten.

The filter switches at the commit cycle: every output word is computed entirely with one template,
the older samples' products included, and the first word filtered with the new template is the first
word that enters the filter after the commit. The resolver keeps both rho banks and chooses, for each peak,
the bank of the word that holds the peak. A subtraction therefore always pairs a peak with the
autocorrelation of the template that produced it. Samples within L - 1 positions of the switch can
still be corrected by a peak of the other template: the filter output there mixes the two templates
anyway, and the error is confined to that window (design review, cases from the second review, case 3).

After reset both templates are zero, both rho banks are zero, the bank bit is 0 and ``tmpl_ready`` is
set.

Pile-up resolver
================

The resolver runs two iterations on the filter output. Iteration i (i = 1, 2) takes y_i, with
y_1 = y:

- Peak find. Position p is a peak when y_i(p) > ``peak_thr``, y_i(p) > y_i(p - 1) and
  y_i(p) >= y_i(p + 1). Values before position 0 count as 0. Two neighbours can never both be peaks, so a
  word holds at most one peak per iteration.
- Amplitude estimate. The amplitude is the filter value at the peak, a_i(p) = y_i(p), an unsigned
  15-bit number. At positions that are not peaks a_i = 0. The filter gain R[0] is left in the amplitude
  and taken out by the photon estimator's gain.
- Subtraction. Each peak contributes q_i,p[0] = a_i(p) and q_i,p[m] = (a_i(p) * rho_b[m]) >>> 10 for
  m = 1..L-1, where b is the bank of the peak's word. The next signal is

  ``y_{i+1}(j) = sat_s16( y_i(j) - sum over peaks p with |j - p| <= L-1 of q_i,p[|j - p|] )``

  The sum is exact (20 bits), and saturation is applied once.

The amplitude of position n is A(n) = a_1(n) + a_2(n), unsigned 16-bit. A position with A(n) > 0 is a
peak of the word. The resolver also flags a word whose residual after the second iteration, y_3, exceeds
``peak_thr`` at either position: that word holds a pile-up that two iterations did not resolve, and it
is counted as a rate event (``evt_resid``). y_3 is not on the data path.

The look-ahead sets the depth. Position j of y_2 is final once the first iteration has judged every
peak up to j + L - 1, which needs y_1 up to j + L. The second iteration's peak find at p then needs y_2
at p + 1. The resolver's depth is floor((L - 1) / 2) + 6 cycles: 8 at L = 6, 9 at L = 8 and 10 at
L = 10, within the 12 cycles that the latency budget gives it. The residual flag of a word comes
floor((L - 1) / 2) + 4 cycles after its amplitudes (7 at L = 8), since y_3 needs the second iteration's
own look-ahead.

Photon estimator
================

Each position's amplitude is scaled by the channel gain:

  est(n) = sat_u8( (A(n) * ``gain`` + 2^(s-1)) >> s ),  s = ``gain_shift`` + 8

``gain`` is 8-bit unsigned and ``gain_shift`` 4-bit, so s runs from 8 to 23. The two are applied in
different pipeline stages, so the one word in flight when either changes may see the old value of one
and the new value of the other. They are meant to be set while the channel is quiet. The estimate word is
est(2t) in bits 7:0 and est(2t+1) in bits 15:8, registered at ``est_data`` with ``est_valid``. Before
the start strobe's first word reaches the port, ``est_data`` and ``est_valid`` are 0.

Rate events
===========

For each estimate word the partition drives, in the same cycle as ``est_data``:

- ``evt_peaks``: the number of positions with A(n) > 0 (0 to 2).
- ``evt_lost``: 1 when a peak of the word was not counted in the histogram (see below) while the
  histogram is enabled.
- ``evt_resid``: 1 for an unresolved pile-up. It comes floor((L - 1) / 2) + 4 cycles after the
  estimate word that it belongs to, and only the rate counters use it.

The top's rate counters add each event per channel over a programmable window and latch the totals.

Histogram
=========

The histogram counts peaks by bin = min(255, A(n) >> ``hist_shift``). It takes at most one peak per
cycle: the older position of a word when it is a peak, else the newer one. When both positions are
peaks the newer is lost. Counts are 32-bit and saturate at 2^32 - 1.

The memory is two-port: A reads, B writes. A peak's read-modify-write takes three cycles (read,
increment, write). A later operation on the same bin takes its value from the stages in flight, or from
the write of the same cycle, never from the memory, so no increment is lost.

Register operations use the same pipeline: a bin read, a bin write (which sets the count, used to test
saturation) and each of the 256 steps of a clear. A register operation takes the cycle's slot, and the
peak it displaces is lost. A clear's zero is forwarded like an increment's result, so an increment that
read a bin before the clear wrote it cannot restore the old count.

Snapshot
========

The snapshot memory records 256 consecutive words at the restorer's output: the raw word in bits 19:0,
r0 in bits 30:20, r1 in bits 41:31, the word's vetoed bit (after the run-counter release) in bit 42, and zeros in bits 47:43. Arming
starts a capture at the next word (mode 0) or at the next word that is over the veto threshold (mode 1).
The capture writes addresses 0 to 255 and then sets ``done``. Software reads a word through
``snap_addr`` and two data registers. The memory has one port, so a read during a capture is answered
with zero and sets the sticky ``collision`` flag.

Delay line and correlator port
==============================

Each channel's estimate words pass two band stages to its delay line in the north band. The delay
line holds them for ``delay`` cycles (0 to 255), set per channel in a global register, and the correlator
output register then drives ``corrN_est``. The fixed part is 4 register cycles outside the macro plus the
output register. A word spends exactly ``delay`` cycles in the memory, so a delay of 255 fits its 256
words. The memory is never read and written at one address in one cycle. Delays below the memory's
turnaround are served from registers.

The port shows 0 until a channel's stream has delivered ``delay`` words past the delay line input.
A DELAYN write reaches the port 9 core cycles after its AXI write handshake, through the four delay
stages and the delay line's own pipeline, and from then on the port shows the word written ``delay``
cycles earlier. Words are skipped when the delay shrinks and repeated from the memory when it grows, and a
position that the stream has not yet filled reads 0.

Latency
=======

Latency is counted from the lclk edge that captures a word at the lane pins to the core_clk edge that
drives its estimate on the correlator port, in whole core cycles, at zero programmed delay.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - capture, FIFO residence at occupancy 4 and the read register (worst lclk phase)
     - 7
   * - baseline restorer
     - 3
   * - matched filter
     - 4
   * - pile-up resolver at L = 6 (9 at L = 8, 10 at L = 10)
     - 8
   * - photon estimator
     - 2
   * - partition output register
     - 1
   * - band pipeline
     - 2
   * - delay line at zero delay
     - 4
   * - correlator output register
     - 1
   * - total at L = 6
     - 32

The capture to read-register time is 6 cycles plus the lclk phase, so 7 whole cycles at the worst
phase, and one more when a synchronizer resolves late (which SYNC_TRIM corrects).

The limit is 36. Every lane reads the same word index in the same core cycle, so the latency is equal on
all channels. The bench prints the measured latency of each channel.

Sizing
======

Trial synthesis of the partition gave 22,081 cells at 6 taps, 27,531 at 8 and 33,152 at 10 (a plain
delay map, memories as black boxes, before scan). Every value lies above the planned 18,000: the two
resolver iterations need a multiplier for every lag of the autocorrelation in each iteration, since a
peak can come every word, and the exact correction windows behind them. We set L = 6. The flow's
delay-oriented map gives 37,785 cells at L = 6, with scan flops; the top has 8,834.

The first-cut outline came from the placed partition (scan and setup repair in): 500,000 um2 of
cells, about 6% more for the clock tree and hold repair, and 167,000 um2 for the two memories gave a
core of 1.34 mm2 at 52% utilization, and with one row and ten tracks of margin the outline of 1,465 x
920 um. Four partitions at a 1,485 um pitch (20 um channels), a 19 um strip of rows under them and a
230 um band above gave the die of 5,936 x 1,179 um, a 5.0:1 strip. The first routed pass was built on
it (runs r04 to r06).

Outline at RTL freeze
---------------------

The routed partition of that pass holds 544,322 um2 of standard cells (scan flops, clock tree, hold
and setup repair and antenna diodes in, fill and taps out) and 167,117 um2 of memories. At 52% the
core needs (544,322 + 167,117) / 0.52 = 1,368,152 um2.

The die follows from the partition. Its width is four partitions, three 20 um channels and the
margins at the west and east ends (76 um in all), and its height is the partition, the 18.9 um
strip, the 233 um band and the core margins (259 um in all). A 5:1 die then needs
4 w + 76 = 5 (h + 259), so w = (5 h + 1,219) / 4. The partition keeps 9.64 um of margin across and
9.02 um up round its core, so (w - 9.64)(h - 9.02) = 1,368,152 um2, which gives h = 939.8 um and
w = 1,479.5 um.

Rounded up to whole rows (3.78 um) in height and to the 0.48 um track grid in width:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - partition outline
     - 1,483.20 x 942.68 um (core 1,473.56 x 933.66 um, 51.7% utilization)
   * - partition pitch
     - 1,503.36 um (20.16 um channels)
   * - die
     - 6,008.92 x 1,201.68 um, 5.0:1
   * - die area
     - 7.22 mm2

These figures hold from the freeze on. The flow builds them from runs r07 (partition) and r08 (top)
on.

RTL freeze
----------

The RTL was frozen at commit 6be8b02. The RTL of release 1.2 is at commit 937cd7b. The first
routed pass of both levels (runs r04 to r06) called for no change to the frozen RTL: its misses are
closed in the flow, in the constraints or by ECO on the routed databases. From here an RTL change needs its reason from a
report, a review finding or a failing test, and coverage runs in the landing check.

Floorplan
=========

The floorplan follows the data. Each lane enters on the south edge and its samples climb north through
their partition. The estimates leave the partition's north edge into a band of top-level logic, pass
its delay line and leave on the north edge to the correlator. core_clk, the resets, AXI4-Lite and scan
enter at the west end of the band, by the pad ring. Placed figures below are from run r13
(``check-layout-figures`` and the final databases).

Block
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
     - derivation
   * - die
     - 6,008.92 x 1,201.68 um, 5.0:1
     - section Outline at RTL freeze
   * - core
     - 4.80 um in from the west edge, 4.64 um from the east, 3.78 um from the south, 3.42 um from
       the north
     - ten tracks across and one row up, on the cells' grid, the rest at the east and north
   * - south strip
     - 18.90 um (5 rows), full core width
     - lane input buffers
   * - partitions
     - 1,483.20 x 942.68 um each, R0, from y = 25.20 to 967.88 um
     - 2.52 um above the strip
   * - partition pitch
     - 1,503.36 um
     - 1,483.20 + 20 um rounded up to the 0.48 um track grid
   * - channels
     - 20.16 um, no rows
     - the pitch less the partition
   * - west and east ends
     - 10.08 and 5.56 um
     - the die less four partitions and three channels
   * - north band
     - 230.38 um, from the partitions to the core top
     - 3.58 um of clearance and 60 rows
   * - delay lines
     - 419.95 x 136.97 um, R0, flush with the core top (y = 1,061.29 um), 100.32 um east of their
       partition's west edge
     - pins on the bottom edge face the band rows
   * - band rows under the delay lines
     - 21 rows (79.38 um) over the full length
     - 60 rows less the delay line and its 10 um keep-out

The partitions stand over their lanes. The top's lane pins lie exactly under the partition's (22 per
lane on Metal2 at 2.88 um, from 200.16 um east of the partition's west edge), so that a lane wire
crosses only the strip. The strip holds the lane input buffers (84 in r13, one per data and FRM pin)
and the diodes at the partition inputs. Its rows run the full core width.

The 2.52 um under each partition and the 3.58 um over it keep every strip and band rail, and the
TopMetal1 vias that feed it, outside TopMetal1 spacing of the partition's obstruction. In run r06,
with the rows touching the partitions, the strip's top rail shorted into the abstracts and the band's
first VDD rail lost its vias (23% static drop).

The channels carry wires only. The top's rows are cut exactly at the partitions and delay lines (no
halo), and row pieces shorter than 40 um are dropped, so no cell lands in a channel or at the ends.
The floorplan keeps 213 row pieces of the core's 316 rows (r13): 5 in the strip, 23 full rows in the
band and 37 rows cut in five by the delay lines.

Each delay line lies over its partition's north pins, upright, so that its pins face south into the
band rows, where its registers and the correlator output registers sit. A placement blockage of 10 um
covers the delay line's west, south and east sides up to the core top. The correlator pins of channel
N (16 on Metal2 at 3.84 um) start 600.00 um east of the partition's west edge, just east of the delay
line, which ends at 520.27 um. The 21 full-length rows under the keep-outs carry the band pipeline,
the register bus (one stage per partition pitch, repeaters at most 700 um apart), the rate counters,
the core_clk root trunk and the partitions' clock feeds.

The AXI slave, the global registers and the clock and reset unit take the west end of the band. The
160 west pins lie on Metal3 at 0.84 um (two tracks each), from y = 976.08 to 1,109.64 um, with
core_clk at 1,013.04 um. The first delay line stands 100.32 um in from partition 0's edge so that the
column fans out beside it. At 40.32 um the AXI read data pins beside the memory overflowed global
routing (run r08).

Partition
---------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 1,483.20 x 942.68 um
   * - core
     - 1,473.56 x 933.66 um (247 rows), 4.80 and 4.84 um in from the west and east edges, 3.78 and
       5.24 um from the south and north
   * - utilization
     - 51.9% in r13 (546,385 um2 of cells and 167,117 um2 of memories over 1,375,393 um2)
   * - snapshot memory
     - 596.48 x 118.78 um, MX, at (881.28, 3.78) um, flush with the south and east core edges
   * - histogram memory
     - 702.83 x 136.97 um, R0, at (774.72, 800.47) um, flush with the north and east core edges
   * - memory keep-out
     - rows cut 10 um round each memory
   * - lane pins
     - 22 on the south edge, Metal2, 2.88 um pitch, from x = 200.16 to 260.64 um
   * - other pins
     - 115 on the north edge, Metal2, 3.84 um pitch, from x = 40.32 to 478.08 um
   * - signal layers
     - Metal2 to Metal5

Inside a partition the pipeline runs north. The lane receiver sits at the south edge by the lane pins,
with lclk in the middle of them (x = 228.96 um). The snapshot memory takes the east end of the south
edge. It is mirrored, so that its pins, which the kit puts on the macro's bottom edge, face north into
the baseline restorer whose output it records. The histogram memory takes the east end of the north
edge, upright, its pins facing south to the resolver and the histogram pipeline. With both memories at
the east end, the west of the north edge is left to the pins above the photon estimator and the
channel registers. The north pins run in this order: scan, alignment and commit, register bus
requests, core_clk and rst_n (x = 266.88 and 270.72 um), register bus responses, estimates and rate
events.

The memories are placed R0 or MX only, which keep their Metal4 supplies upright under the Metal5
straps of the grid (see Power grid). In the placed partition of run r13 the units' cell centres climb
with the data: the lane receiver at y = 118 um, the restorer at 151 um, the filter at 277 um, the
resolver at 529 um, the histogram pipeline at 754 um and the photon estimator at 846 um.

Clocks and resets
=================

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period (ns)
     - domain
   * - core_clk
     - top pin, west edge
     - 7.143
     - pipeline, memories, register bus, band logic
   * - axi_clk
     - core_clk divided by two in ``pfe_clock_reset``, forwarded on ``axi_clk_out``
     - 14.286
     - AXI4-Lite slave and global registers
   * - lclk0 to lclk3 (lclk in the partition)
     - top pins, south edge
     - 7.143
     - lane capture and FIFO write side

lclk has the frequency of core_clk but an unknown phase and 45 to 55% duty.

The divider is a toggle register on core_clk. It has no asynchronous reset. Both reset pins are seen
through core_clk synchronizers, and when the state in which both are asserted ends, the divider is
cleared for exactly one core cycle. That can only lengthen a low phase of axi_clk_out: it never shortens
a high phase and never stops the clock, and it fixes the phase after a full reset. The clear comes at
the end rather than the start of the state so that it also acts when both pins are low from power-up,
where the register's earlier value is unknown.

Resets. Both reset pins pass through two-stage synchronizers on core_clk, and both domain resets are
asserted and released synchronously, from registers. Every signal that crosses between the axi_clk and
core_clk domains therefore changes only on a timed clock edge, also when one domain alone is reset.
Inside each domain the registers use the synchronized reset on their asynchronous clear pins, timed by
recovery and removal checks. The lclk write side is reset through ``pfe_reset_sync`` on lclk (assertion
asynchronous, release synchronous): the read side is in reset whenever it is.

- ``core_rst_n`` resets all core_clk logic of the top and of every partition, and through each
  partition the lane write side. The top sends it to the partitions through a pipeline of equal depth, so
  all channels leave reset in the same cycle.
- ``axi_rst_n`` resets the axi_clk logic: the AXI slave and the global registers. The divider keeps
  running.
- Minimum assertion: 16 core cycles for ``core_rst_n`` and 8 core cycles for ``axi_rst_n``. Both are
  long enough for the synchronizers, the reset pipeline to the partitions, the lclk reset synchronizer
  and the AXI handshake to clear.

What one domain's reset does to the other, and what each port does during it, is in the interface
description.

Modes
=====

- ``func``: ``scan_mode`` = 0, ``scan_en`` = 0.
- ``shift``: ``scan_mode`` = 1, and ``scan_en`` is left free as an input with the shift budget (0 to
  10 ns after the core_clk mean arrival), so that the shift cycles, the capture cycle and the enable's
  own tree are timed together at 40 ns. Every clock is the core_clk pin at 25 MHz. A clock mux
  bypasses the axi_clk divider, and a clock mux in each lane receiver replaces lclk by core_clk.

The flow's repair steps also leave ``scan_en`` free in ``func``, with its own fan-out untimed, so that
they see the shift paths into the scan inputs. Sign-off holds it at 0 in that mode.

Every register is a scan flop. Register banks with a common enable sit behind ``pfe_clock_gate``, whose
test enable is ``scan_en``. In ``scan_mode`` every reset is held inactive after the last register on its
path, so shifting through the reset pipeline cannot reset anything (design review DR-4). The partition has
4 chains and the top 4 of its own. Chains stay within one clock domain or are joined by a lockup latch,
and never end on a synchronizer's first stage.

Clock structure
===============

core_clk has one root, at the west pin. The insertion delay of every core_clk sink is built in three
parts: a root stage that carries the delay common to all sinks, the tree builder's tree over the
band's registers, and a feed of its own from the port to each partition's clock pin and to the axi_clk
divider, which lands the flops behind it on the top's mean. Pins that must leave the mean (memories,
clock gates, test clock muxes) are moved to a tree net of the right arrival. The targets hold at the
slow corner. The top's tree step reads every arrival there, midway between the late arrival and the
early one scaled by the derates' ratio, as sign-off measures insertion. The partition's tree step
takes the middle of the late arrival at slow and the early one at fast.

.. list-table::
   :header-rows: 1

   * - figure (slow corner)
     - built to
     - r13
     - margin
   * - core_clk mean insertion, flat over all 11,988 registers
     - 5.1 +/- 0.25 ns
     - 5.167 ns
     - 0.183 ns
   * - core_clk mean insertion, the top's own registers
     - 5.1 +/- 0.25 ns
     - 5.103 ns
     - 0.247 ns
   * - core_clk skew, flat
     - at most 0.6 ns
     - 0.414 ns (4.870 to 5.284 ns)
     - 0.186 ns
   * - partition core_clk pins
     - the top's mean less 1.649 ns
     - 3.494 to 3.585 ns (flops 0.078 ns after the top's mean)
     -
   * - memory clock pins
     - 0.5 ns ahead of the flop mean
     - 0.247 to 0.705 ns ahead of the flat mean
     -
   * - axi_clk divider clock pin
     - ahead by the axi_clk tree's depth
     - 3.441 ns, 1.727 ns ahead of the flat mean
     -
   * - axi_clk mean insertion
     - the core_clk mean
     - 5.157 ns, 0.054 ns after the top's mean
     -
   * - lclk insertion, each lane
     - at most 2.7 ns
     - 1.373 ns
     - 1.327 ns
   * - lclk skew, each lane
     - at most 0.5 ns
     - 0.389 ns
     - 0.111 ns

Source: ``check-clock-tree`` and ``check-integration-figures`` on the netlists and parasitics of the
r13 sign-off runs, flat across both levels. The fast corner figures are in the Achernar-PFE
integration notes, section Clocks.

Root stage. A ``sg13g2_buf_16`` next to the port drives the tree, with a ``sg13g2_buf_16`` repeater
every 400 um of trunk to the tree builder's root (three in r13, up to x = 943 um). Between the port
and that driver, ``sg13g2_buf_4`` cells are added one at a time while the mean flop arrival stays more
than half a cell short of 5.0 ns. The target is the specification's 5.1 ns less the 0.12 ns that
extraction added to the tree step's estimate in run r10. In r13 eleven cells of about 0.12 ns took the
mean from 3.74 to 4.95 ns in the tree step's estimate, and the top's mean came to 5.103 ns after
extraction. The correlator port's budget counts from that mean, so it is held to 5.1 +/- 0.25 ns as
well as the flat mean. The root's delay is common to every path, so it adds insertion but no skew. The
driver is the last cell, so no delay cell drives the trunk (in run r08 one did, at 0.95 ns on 197 fF).

Band tree. The tree builder clusters the top's registers by eight, the kit's fanout limit, with
buffers at most 100 um apart. Clock nets are routed with the tree builder's non-default rule (double
spacing on Metal2 to Metal5). A clock gate's pin is moved ahead by the gate's own delay, so that gated
flops land with the free ones (5.035 against 5.045 ns in the r13 tree step), and a gate that no tree
net within 400 um brings to its target gets ``sg13g2_buf_4`` cells ahead of it. A leaf sink more than
400 um from its driver gets a buffer of its own, fed from the net ahead of that driver so that it
keeps the leaf's depth (seven in r13). The worst clock slew in r13 was 78.2 ps at the typical corner
(sign-off).

Partition feeds. The tree builder cannot see the 1.549 ns of insertion inside a partition's abstract
(mean over its 2,427 core_clk registers, from its slow view). Each partition's core_clk pin is
therefore taken off the tree and fed by a chain of its own. The chain has a ``sg13g2_buf_8`` every 400
um along the band's first row and ``sg13g2_buf_4`` delay cells at the pin, added until the pin arrives
1.549 + 0.10 ns ahead of the top's flop mean. The near partitions take more delay cells and the far
ones more repeaters (in r13 partition 0 took 2 repeaters and 24 delay cells, partition 3 took 13
repeaters and 8 delay cells, and 3 more at the trim). Once placed, each pin is trimmed by one delay
cell at a time against the flop mean of that moment, with the feed wires at 0.73 ohm and 0.12 fF per
um, as run r12 extracted them. The extra 0.10 ns is for the lane pins in shift (see below). It costs
no skew, since in the tree step's estimate the top's earliest flops sit about 0.28 ns and the
partitions' earliest about 0.18 ns ahead of their means. In r13 the four pins landed within 0.091 ns
of each other, and the partitions' flops 0.078 ns after the top's mean instead of 0.10 ns ahead.

Memory clock pins. All 20 memory clock pins (the delay lines' A_CLK and B_CLK, and in each partition
the snapshot's A_CLK and the histogram's A_CLK and B_CLK) take a tree net 0.5 ns ahead of the flop
mean. The kit's memories need 5.1 to 5.4 ns from clock to read data at the slow corner, 5.67 ns with
the 5% derate, and the register next to the macro must take it within 7.143 - 0.21 = 6.93 ns. With the
memory at the flop mean that leaves 1.26 ns for the wire and the register's setup. The memory's inputs
need 0.85 to 1.03 ns of hold, and their setup is negative. The 0.5 ns lead moves time from the inputs,
where it is free, to the read path (1.76 ns), and takes 0.5 ns off the hold that the address and data
registers must cover with hold buffers. In r13 the top's worst setup path is still a delay line's read
data (+1.305 ns) and its worst hold a delay line's address (+0.079 ns). The leads reached 0.605 to
0.705 ns in the partitions and 0.247 to 0.636 ns at the delay lines. The 0.247 ns is ``g_band[3]``,
for which no tree net within 400 um came nearer the target.

axi_clk. The divider's register is fed from the port like a partition pin, ahead of the core_clk mean
by the depth of the axi_clk tree behind it (1.706 ns in the r13 tree step, 3 repeaters and 23 delay
cells), so that axi_clk reaches its 156 registers at the core_clk mean. The tree builder finds no path
through the mux on which axi_clk is generated, so that tree is built by script. The loads are halved
across their longer side down to groups of eight, a ``sg13g2_buf_8`` stands at each group's centre
(two levels) and a ``sg13g2_buf_16`` beside the mux. In r13 axi_clk lands 0.054 ns after the top's
core_clk mean, ``axi_clk_out`` 0.032 ns after it, and sign-off reads 0.416 ns of skew over the AXI
port registers (at most 0.5 ns). In shift the divider is a core_clk scan flop 1.73 ns ahead of the
mean, beyond the 1.2 ns that sign-off's port skew check allows in that mode. It is listed as a clock
offset in the top's sign-off configuration, because a lead capped at 1.0 ns put the axi_clk registers
0.76 ns late and broke a reset removal check (run r11).

Test clock muxes. In shift both muxes pass core_clk into the tree of the clock that they replace,
so each mux's core_clk input is led by the depth of that tree:

- The axi_clk bypass mux leads by the depth of the axi_clk tree, so that the AXI chain shifts at the
  core_clk mean (target 4.253 ns, reached 4.347 ns in the r13 tree step). Sign-off reads 0.701 ns of
  core_clk skew over the top's port registers in shift, against 1.2 ns.
- The lane clock mux in each partition leads by the depth of the lclk tree and 0.6 ns more. The top's
  shift budget on the lane pins counts from its own mean, about 5.1 ns deep, where the 5% derates open
  about 0.5 ns between an early launch and a late capture. Lane capture flops at the mean missed hold
  by 0.276 ns at slow (run r12, flat). The mux's input may not take the partition's clock pin net
  itself, whose delay came out 0.28 ns off the estimate (run r13a), so it takes the first net below,
  which gave about 0.40 ns of the 0.6 ns. In r13 the worst flat shift hold of the block is +0.079 ns
  at slow and +0.070 ns at fast, and not on a lane pin. In func the mux passes lclk and its core_clk
  arc is disabled, so the lead changes nothing there.

lclk trees. Each lclk tree is local to its lane receiver, from the partition's lclk pin to the 354
lane registers (capture, FIFO entries behind their clock gates, Gray pointer). The entry gates lead by
their own delay, which took the skew from 0.55 ns (run r06) to 0.39 ns (run r07), and the write side's
reset synchronizer is moved to a leaf at the lclk mean. In r13 every lane reads 1.373 ns of insertion
and 0.389 ns of skew at slow. The capture slack against the bare window is at least 2.184 ns for setup
and 1.661 ns for hold over both corners, against the 0.4 ns required.

Power grid
==========

Each level has a grid of its own. The partition's supply pins are its TopMetal1 straps, and the top's
are its TopMetal2 straps, which run over the whole block and join the partitions from above. The
memories' supplies run upright on Metal4, and Metal5 straps cross them at both levels. VDD and VSS
alternate on every strap layer, so the pitch below, between straps of one net, puts the other net
halfway (18.9 um on the TopMetal layers).

.. list-table::
   :header-rows: 1

   * - level
     - layer
     - use
     - width (um)
     - pitch (um)
     - offset (um)
   * - partition
     - Metal1, horizontal
     - rail on every row
     - 0.44
     - 3.78
     -
   * - partition
     - Metal5, horizontal
     - over the two memories, 1 um halo
     - 2.0
     - 10.0
     - 1.5
   * - partition
     - TopMetal1, vertical
     - over the core, supply pins (39 per net)
     - 2.2
     - 37.8
     - 13.6
   * - top
     - Metal1, horizontal
     - rails in the band and the strip
     - 0.44
     - 3.78
     -
   * - top
     - Metal5, horizontal
     - over the delay lines, 1 um halo
     - 2.0
     - 10.0
     - 1.5
   * - top
     - TopMetal1, vertical
     - over the band and the strip
     - 2.2
     - 37.8
     - 13.6
   * - top
     - TopMetal2, horizontal
     - over the whole core, supply pins
     - 4.0
     - 37.8
     - 9.45

In the partition the Metal1 rails are joined straight to TopMetal1 by via stacks wherever a strap of
their net crosses them. No strap runs on Metal2 to Metal5 over the standard cells, so those layers
stay free for signals. Metal5 serves the memories alone. Its straps cross the Metal4 supplies
(``VDD!``, ``VDDARRAY!`` and ``VSS!``, the first two tied to VDD) and carry them up to TopMetal1. R0
and MX keep those supplies upright, across the Metal5 straps, which is why the memories take no other
orientation, and the offset keeps every strap clear of the supplies' ends in both. The 10 um pitch
puts about a dozen straps of each net across a memory.

The top repeats that grid in the band and the strip, and on the delay lines. Its TopMetal2 straps run
the full core width (x = 4.80 to 6,003.84 um), 32 of VSS and 31 of VDD with a 2 um VDD line near the
south edge (read back in r08, on the outline and grid script that r13 uses). Wherever a TopMetal2
strap crosses a partition's TopMetal1 strap of its net, a via joins them. Each partition is crossed by
25 straps of each net, so it is fed at 39 x 25 = 975 points per net. TopMetal2 carries nothing else,
since it is the chip's power layer.

The TopMetal2 straps are 4.0 um wide, under the 5 um at which the kit's TM2.bR spacing applies. A chip
line wider than 5 um that runs beside one of them for more than 50 um must keep 5 um from it. In r13
``check-tm2-spacing`` found 64 TopMetal2 shapes, none wider than 5 um, and 4.23 um between the closest
parallel pair (the 2 um VDD line and the first VSS strap).

IR drop
-------

The limit is 3% static drop per rail, 36 mV at the nominal 1.20 V. A cell in a partition sees its
partition's drop on top of the top's drop at the partition's pins, so the limit is shared:

.. list-table::
   :header-rows: 1

   * - level
     - share
     - r13 VDD
     - r13 VSS
     - power at the workload
     - margin
   * - ``pfe_channel``
     - 2.0% (24 mV)
     - 0.059% (0.70 mV)
     - 0.064% (0.77 mV)
     - 38.97 mW
     - 1.94 points
   * - ``achernar_pfe``
     - 1.0% (12 mV)
     - 0.098% (1.17 mV)
     - 0.086% (1.03 mV)
     - 192.5 mW
     - 0.90 points
   * - sum of the worst
     - 3.0% (36 mV)
     - 0.162%
     -
     -
     - 2.84 points

Source: the r13 sign-off runs, static drop with ideal supplies on each level's pin shapes, at the
typical corner with the activity of the testbench's sustained workload.

The partition takes two thirds of the limit because its four copies draw most of the current (156 of
192.5 mW in r13) and carry it the longest way, from the rails through five via levels to TopMetal1.
The top's own share covers one via level from TopMetal2 to the partitions, and the band's grid. The
sizes are far from binding. A partition draws 32.5 mA at 1.20 V, 89 nA per um of rail on average over
its 247 rows. A rail meets a strap of its net every 37.8 um, so its worst point is 18.9 um from a via,
and with 0.307 ohm per um (0.135 ohm per square on 0.44 um) the drop there is i r L^2 / 8, about 5 uV.
Each TopMetal1 strap carries about 0.83 mA, and each TopMetal2 via about 33 uA. The worst points that
sign-off found are clock buffers at both levels, where the current is densest.

Spare cells
===========

From release 1.1 both levels carry spare cells, so that a functional fix found after tape-out can be
made in the metal and via masks alone. The RTL is unchanged: the flow adds the spares after global
placement (``flow/scripts/spares.tcl``, with the mix, ties and anchors in
``flow/scripts/spares_lib.tcl`` and each level's groups in ``flow/<level>/place_spares.tcl``).

Mix
---

A group holds 14 cells, drawn from what the design's own logic uses most. The counts are from the
synthesized netlists of release 1.0 (37,615 cells in the partition, 8,834 in the top, before scan
replacement, which turns every ``sg13g2_dfrbpq_1`` into ``sg13g2_sdfrbpq_1``):

.. list-table::
   :header-rows: 1

   * - cell
     - per group
     - partition / top netlist
     - why
   * - ``sg13g2_nand2_1``
     - 2
     - 10,437 / 1,659 (``_1`` and ``_2``)
     - the most used gate at both levels (28% and 19% of the cells); with an inverter it is an AND,
       and two of them with an inverter make most small fixes
   * - ``sg13g2_inv_1``
     - 2
     - 4,323 / 984
     - the second most used cell in the partition; a polarity change is the commonest late fix
   * - ``sg13g2_nor2_1``
     - 1
     - 3,369 / 900
     - the OR side of a fix (9% of the cells in the partition, 10% in the top)
   * - ``sg13g2_xnor2_1``
     - 1
     - 2,527 / 331 (``sg13g2_xor2_1``: 561 / 63)
     - the exclusive-OR that counters, comparators and Gray codes use; synthesis chose XNOR 4.5 times
       as often as XOR, and an inverter turns one into the other
   * - ``sg13g2_a21oi_1``
     - 1
     - 2,271 / 293
     - the most used complex gate (``sg13g2_o21ai_1``: 1,707 / 372): a term added to an enable or a
       clear
   * - ``sg13g2_mux2_1``
     - 1
     - 41 / 26
     - rare in the netlist, since synthesis maps selections into NAND and AND-OR-invert gates, but the
       usual way to choose between a register's old and corrected value, or to give it an enable
   * - ``sg13g2_buf_1``, ``sg13g2_buf_2``
     - 1 each
     - 843 / 152 and 723 / 68
     - to drive a net that a fix lengthens, or to delay a path that a fix shortens; the small drives
       that repair uses most
   * - ``sg13g2_sdfrbpq_1``
     - 1
     - 2,781 / 2,443 after scan replacement
     - the one register of the design: scan flop with asynchronous reset, so that an added register
       resets and is tested like the others
   * - ``sg13g2_tiehi``, ``sg13g2_tielo``
     - 1 and 2
     - 11 / 15 and 0 / 6
     - hold the group's 23 inputs; the kit's fanout limit of 8 gives each tie cell at most 8
       inputs, so three are needed

A group is 176.0 um2 of cells on two adjacent rows:
the flop between a tie-low and the tie-high cell on the lower row (20.64 um), the gates and the second
tie-low on the upper row (25.92 um), so a group takes 25.92 x 7.56 um.

Ties
----

Every input is held by a tie cell of its own group and every output is open:

.. list-table::
   :header-rows: 1

   * - tie cell
     - inputs it holds
   * - ``tiehi``
     - flop RESET_B (reset inactive), both inputs of each NAND2, ``inv_a``, ``buf_a``, the A21OI's B1
   * - ``tielo_a``
     - flop D, SCD, SCE and CLK, both NOR2 inputs, ``inv_b``, ``buf_b``
   * - ``tielo_b``
     - both XNOR2 inputs, the MUX2's A0, A1 and S, the A21OI's A1 and A2

The gates and tie cells carry ``dont_touch``, and so do the tie nets, so that no repair resizes,
buffers or removes them. The flop is left free: a ``dont_touch`` flop stops the tree builder. It is
held by its tie net instead, and it has no clock, so the tree builder, the hold repair and the chains
never see it.

Every spare is placed legally and set FIRM when it is made, so that no later placement (repair, tree,
antenna diodes, ECO) moves it; the FIRM status also refuses a change of origin from a script.

Count and spread
----------------

About 1% of each level's placed cells. The figures of release 1.0 (run r15, fill and memories out)
give the count:

.. list-table::
   :header-rows: 1

   * - level
     - placed cells in 1.0
     - 1%
     - groups
     - spare cells
   * - ``pfe_channel``
     - 42,330
     - 423
     - 33 (9 by units, 24 spread)
     - 462 (1.09%)
   * - ``achernar_pfe``
     - 15,431
     - 154
     - 14
     - 196 (1.27%)

In the partition one group stands at the centre of each unit's cells after global placement: lane
receiver, baseline restorer, template unit, matched filter, pile-up resolver, photon estimator, snapshot,
histogram and the register block. A further 24 stand at the centres of a 6 x 4 division of the core
(cells of 245.6 x 233.4 um). A point in such a cell is at most half its diagonal, 169.3 um, from its
centre, so every register lies within 200 um of a spare flop: the 30 um above that cover the groups
that a memory's keep-out moves off their anchor (up to 34.5 um at the histogram memory's west end).

At the top one group stands at the centre of the AXI slave, of the rate counters, of each register
bus stage and of each delay line's band logic, and four more stand in the band rows east of each
channel's correlator pins, 1,080 um east of the partition's west edge (midway to the next delay line).
The band is 6 mm long and 230 um tall. Its largest gap between neighbouring groups is about 800 um
(between the third band group and the fourth delay line's group), so a register midway is about 400 um
from both; the top states a reach of 450 um, the 50 um above that for the band's height.

No group enters a channel (no rows there), the top's south strip (the lane input buffers), the band
rows under each channel's correlator pins (580 to 680 um east of the partition's west edge), or the
partition's lane receiver capture flops at its lane pins (x = 160 to 300 um, y below 80 um). A group
goes to the free place on two rows nearest its anchor, clear of these keep-outs, of placement
blockages and of the other groups (2 um apart), and may lie at most 60 um from its anchor.

As built
--------

Run r20 (release 1.2, ``make check-spares`` on the final layouts after their ECOs):

.. list-table::
   :header-rows: 1

   * - item
     - ``pfe_channel``
     - ``achernar_pfe``
   * - groups, each whole (14 cells)
     - 33
     - 14
   * - spare cells / placed cells
     - 462 / 42,552 (1.09%)
     - 196 / 15,369 (1.28%)
   * - spare area
     - 5,807.9 um2 (utilization 52.1%)
     - 2,464.0 um2
   * - leakage at the typical corner, in the tied states
     - 73.1 nW of the level's 7.786 uW (0.94%)
     - 31.0 nW of the top's own 4.887 uW (0.63%; partitions apart)
   * - farthest register from a spare flop
     - 175.8 um (limit 200 um)
     - 392.0 um (limit 450 um)
   * - farthest spare flop from a clock leaf with a free load
     - 201.2 um
     - 510.0 um
   * - largest offset of a group from its anchor
     - 34.5 um (limit 60 um)
     - 10.1 um

Every spare is where it was made: the check compares each one's master, place and orientation on the
final layout with the record written when it was created, at both levels.

Names and use in an ECO
-----------------------

Every spare is named ``spare_<group>_<cell>``: ``spare_histogram_mux2``, ``spare_grid_3_1_flop``,
``spare_bus2_nand2_a``. Its tie nets are ``spare_<group>_hi``, ``spare_<group>_lo_a`` and ``spare_<group>_lo_b`` (a net
may not take its tie cell's name, which the netlist would then declare twice). An ECO finds the spares of a kind with ``get_cells spare_*_mux2`` (or
``[ord::get_db_block] findInst spare_<group>_<cell>``) and takes the nearest one whose output is still
open: ``spare_find`` (``flow/scripts/spares_eco.tcl``) does so, and the spare cells check runs it at
every spare of every group, where it must give that spare. It then clears ``dont_touch`` on the cell and its tie net, moves the used inputs from the tie net
to the new nets, and routes the changed nets incrementally (the ECO stage's sequence). The cell stays
where it is.

A spare flop reaches the tree by its clock pin: the ECO moves CLK from ``tielo_a`` to the nearest
leaf net of the tree whose driver has a load to spare under the fanout limit of 8, and RESET_B from
``tiehi`` to the domain's reset net. The spare cells check states, on the final layout, how far the
farthest spare flop is from such a leaf. The new register's hold and setup are then checked as any
ECO's; with the clock taken from a leaf its insertion delay is that of its neighbours.

Checks
------

- The floorplan check (``make check-floorplan``, partition at placement) counts the spares per group
  and fails on a missing group, a missing or changed cell, a tie-off out of place, a group more than
  60 um from its anchor or inside a keep-out, and a register farther than the reach from a spare flop
  (``checks/spares.tcl``). Its bad-input test removes a multiplexer from one group and moves another
  group 300 um.
- ``make check-spares`` (in ``make check-layout``) records every spare's master, place and orientation
  as created, and fails if the final layout of either level, after its ECO, differs from the record.
- Spare flops are on no chain. The floorplan check and the scan shift check count them apart, and a
  flop counts as spare only if it is named so and a tie-low cell holds its clock: any other flop off a
  chain still fails (the bad-input tests clock one spare flop by core_clk). The placement gate and the
  clock tree check list spare flops' unclocked pins apart on the same rule.
