======================
Achernar-PFE interface
======================

This is what is seen at the ports and registers of Achernar-PFE, at both levels. The arithmetic behind
the estimates is in the Achernar-PFE specification.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - west
     - 140 MHz core clock; 25 MHz in shift mode, and then every clock
   * - ``core_rst_n``
     - in
     - 1
     - async
     - west
     - core domain reset, active low, at least 16 core cycles
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - west
     - AXI domain reset, active low, at least 8 core cycles
   * - ``axi_clk_out``
     - out
     - 1
     -
     - west
     - axi_clk (core_clk / 2) for the control processor's AXI master
   * - ``s_axi_*``
     - 
     - 
     - axi_clk
     - west
     - AXI4-Lite slave, 16-bit byte address, 32-bit data (AW, W, B, AR, R channels; no PROT)
   * - ``lclkN``, N = 0 to 3
     - in
     - 1
     -
     - south
     - forwarded lane clock, 140 MHz, 45 to 55% duty, any phase
   * - ``laneN_data``
     - in
     - 20
     - lclkN
     - south
     - two 10-bit unsigned samples, older in bits 9:0; launched on the falling edge of lclkN
   * - ``laneN_frm``
     - in
     - 1
     - lclkN
     - south
     - frame flag, on the same sample of every lane, every multiple of 16 words (at most 2,048)
   * - ``corrN_est``
     - out
     - 16
     - core_clk
     - north
     - two 8-bit photon estimates, older in bits 7:0; 0 before the stream arrives
   * - ``scan_mode``
     - in
     - 1
     - static
     - west
     - 1 selects the test clocks and holds the resets inactive
   * - ``scan_en``
     - in
     - 1
     - core_clk
     - west
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20
     - core_clk
     - west
     - chains 3:0 are the top's, chains 4N+7:4N+4 those of partition N

Lane timing at the pins: DATA and FRM are valid from 2.3 ns before to 2.3 ns after the rising edge of
lclkN. The block captures on the rising edge.

AXI4-Lite behaviour
===================

- The slave serves one transaction at a time. A write is pending only when AWVALID and WVALID are both
  high. The slave chooses between a pending write and a read (ARVALID) in an idle cycle and raises
  READY in the next cycle, AWREADY and WREADY together for one cycle. When both are pending in the same
  idle cycle, the write goes first.
- Address bits 1:0 are ignored, for reads and writes.
- A write with WSTRB other than 4'b1111 is not performed and answered with SLVERR.
- Addresses 0x0000 to 0x0FFF are the global registers. Addresses 0x1000 + 0x1000 x N (N = 0 to 3) to
  0x1FFF + 0x1000 x N are channel N's registers, and 0x5000 to 0x5FFF is the broadcast space: a write
  there goes to the same offset of all four channels. A read of the broadcast space, and any access from
  0x6000 up, is answered with SLVERR (read data 0). Unmapped offsets inside the global or channel
  spaces read as 0 and ignore writes, with OKAY.
- Channel and broadcast addresses are served over the register bus in the core domain. Global
  registers are answered by the slave itself.
- Bits that a register table does not list read 0.

Register bus (partition ports)
==============================

The register bus runs on core_clk. The top drives one request at a time and waits for its answer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``reg_req``
     - in
     - one-cycle request strobe for this partition
   * - ``reg_we``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``
     - in
     - write enable, word address (byte offset bits 11:2), write data; valid with ``reg_req``
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - out
     - one-cycle answer strobe and read data (0 for a write), 2 to 8 cycles after the request; a HIST_DATA access during a histogram clear waits for the clear to end (at most 264 cycles). Both are 0 during reset. A request outstanding when the reset takes effect is not answered, and no answer leaves without a request outstanding

Other partition ports:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - function
   * - ``core_clk``, ``rst_n``, ``lclk``
     - in
     - core clock, core reset from the top's equal-depth pipeline, lane clock
   * - ``lane_data[19:0]``, ``lane_frm``
     - in
     - the lane, straight to the lclk capture registers
   * - ``est_data[15:0]``, ``est_valid``
     - out
     - estimate word and its valid, registered
   * - ``evt_peaks[1:0]``, ``evt_lost``, ``evt_resid``
     - out
     - rate events, registered
   * - ``sync_frm_seen``
     - out
     - the core side has seen the FRM word, registered
   * - ``sync_start``
     - in
     - one-cycle start strobe, registered at the input. Driven d cycles after ``sync_frm_seen`` first
       reads 1, where d is at least 2, it starts the lane at occupancy (d - 1 - ``sync_trim``) modulo
       16, which must be 1 to 14: a start at 0 sets ``underflow`` and one at 15 sets ``overflow`` at
       once. A start at d = 0 or 1 can reach back before the FRM word. The top drives d = 5 modulo 16.
   * - ``sync_trim[1:0]``
     - in
     - static signed read-address trim, -2 to 1
   * - ``sync_commit``
     - in
     - one-cycle template commit strobe, registered at the input
   * - ``scan_mode``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, out
     - scan

Every partition port is registered inside the partition, except the lane inputs, which go straight to
the lclk capture registers, and the scan and clock pins.

Global registers
================

Offsets are byte addresses. RW registers live in the axi_clk domain and are cleared by ``axi_rst_n``
alone, so they keep their values through a core reset.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
     - function
   * - 0x000
     - ID
     - RO
     - 31:0
     - 0x5046_0001
     - block identifier
   * - 0x004
     - LANE_MASK
     - RW
     - 3:0
     - 0xF
     - lanes whose FRM the start strobe waits for (see Start strobe)
   * - 0x008
     - SYNC_TRIM
     - RW
     - 1:0
     - 0
     - signed read-address trim for all lanes, -2 to 1; applied at the next start strobe
   * - 0x00C
     - SYNC_STATUS
     - RO
     - 3:0, 4, 11:8
     - 0
     - frm_seen per lane; started; missing FRM per enabled lane, set 4,096 cycles after the core reset
       ends if that lane's FRM has not been seen, and kept until the next core reset even if the FRM
       comes later
   * - 0x010
     - COMMIT
     - WO
     - 0
     - 0
     - writing 1 sends one template commit strobe to every channel in the same cycle; reads 0. During
       a core reset the write waits, as a channel write does
   * - 0x014
     - RATE_WINDOW
     - RW
     - 23:0
     - 140,000
     - rate window in core cycles; values below 16 act as 16. A write applies to the window in
       progress, which ends when it reaches the new length, or at once if it has already run that long
   * - 0x018
     - RATE_SEQ
     - RO
     - 15:0
     - 0
     - number of windows completed since the core reset, modulo 2^16
   * - 0x020 + 4N
     - DELAYN
     - RW
     - 7:0
     - 0
     - delay of channel N's estimates, 0 to 255 cycles
   * - 0x040 + 0x10 N + 4E
     - RATEN_E
     - RO
     - 31:0
     - 0
     - events of channel N in the last complete window: E = 0 peaks, 1 words with a lost peak,
       2 unresolved pile-ups; saturating

SYNC_STATUS and the RATE registers come from the core domain and read 0 during a core reset.

Channel registers
=================

Offsets from the channel's base. Core domain, cleared by ``core_rst_n``. W1C bits are cleared by
writing 1; a set and a clear in the same cycle leave the bit set. Neither reset clears the histogram or
snapshot memory: after power-up a bin reads unknown until it is written or cleared, and a snapshot word
until it is captured.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
     - reset
     - function
   * - 0x000
     - CH_INFO
     - RO
     - 7:0
     - L
     - TEMPLATE_TAPS
   * - 0x004
     - LANE_STATUS
     - W1C / RO
     - 0, 1, 2 / 3, 4, 12:8, 20:16
     - 0
     - sticky overflow, underflow, slip (W1C); frm_seen, started, occ_min, occ_max (RO)
   * - 0x008
     - BL_CFG
     - RW
     - 2:0, 7:4, 15:8, 25:16
     - 3, 4, 64, 20
     - bl_shift (k = bl_shift + 1), bl_hold, veto_max, veto_thr
   * - 0x00C
     - PEAK_THR
     - RW
     - 14:0
     - 200
     - peak threshold of both resolver iterations and of the residual check
   * - 0x010
     - EST_CFG
     - RW
     - 7:0, 11:8, 19:16
     - 16, 4, 4
     - gain, gain_shift (s = gain_shift + 8), hist_shift
   * - 0x014
     - TMPL_STATUS
     - RO / W1C
     - 0, 1 / 2
     - 1, 0 / 0
     - tmpl_ready, active bank (RO); commit_refused (W1C)
   * - 0x040 + 4j
     - TMPL_SHADOW_j
     - RW
     - 5:0
     - 0
     - shadow tap j, j = 0 to L-1, signed; a write clears tmpl_ready
   * - 0x080 + 4j
     - TMPL_ACTIVE_j
     - RO
     - 5:0
     - 0
     - active tap j (sign-extended reads are not done: bits 31:6 read 0)
   * - 0x0C0 + 4m
     - RHO_SHADOW_m
     - RO
     - 11:0
     - 0
     - rho[m] of the shadow template, m = 1 to L-1, signed 12-bit (bits 31:12 read 0); valid while
       tmpl_ready is set, intermediate values during a computation
   * - 0x100
     - SNAP_CTRL
     - RW
     - 0, 1
     - 0
     - arm (write 1 starts a capture, reads 0), mode (0 next word, 1 next word over the veto threshold)
   * - 0x104
     - SNAP_STATUS
     - RO / W1C
     - 0, 1 / 2
     - 0
     - busy (from arming until done, also while mode 1 waits for its word), done (RO); collision (W1C)
   * - 0x108
     - SNAP_ADDR
     - RW
     - 7:0
     - 0
     - snapshot word to read
   * - 0x10C
     - SNAP_DATA0
     - RO
     - 31:0
     - not reset
     - bits 31:0 of the snapshot word at SNAP_ADDR
   * - 0x110
     - SNAP_DATA1
     - RO
     - 15:0
     - not reset
     - bits 47:32 of the snapshot word at SNAP_ADDR
   * - 0x200
     - HIST_CTRL
     - RW
     - 0, 1
     - 0
     - enable; clear (write 1 starts a clear of all 256 bins, reads 0)
   * - 0x204
     - HIST_STATUS
     - RO
     - 0
     - 0
     - clear in progress
   * - 0x208
     - HIST_ADDR
     - RW
     - 7:0
     - 0
     - bin for HIST_DATA
   * - 0x20C
     - HIST_DATA
     - RW
     - 31:0
     - not reset
     - read: the count of bin HIST_ADDR; write: sets that count

Where requests meet
===================

Histogram bin. Every peak and every register operation passes the same read-modify-write pipeline in
order, one per cycle, and each sees the result of all that entered before it. A register operation (bin
read, bin write, clear step) takes its cycle's slot and the peak of that cycle is lost (``evt_lost``). A
bin read therefore returns the count including every peak that entered before it, and a clear step sets
its bin to 0 after every earlier peak and before every later one. A clear takes bins 0 to 255 in 256
consecutive cycles. A clear started while one runs restarts it at bin 0. A HIST_DATA access during a clear
waits until the clear has finished.

Snapshot. A SNAP_DATA read while ``busy`` is set is answered with 0 and sets ``collision``; the capture
is not disturbed. Arming during a capture restarts it at address 0.

Delay line. The memory is never read and written at one address in one cycle. A DELAYN write reaches
the correlator port 9 core cycles after its AXI write handshake.

Start strobe. The top issues the start strobe when every lane enabled in LANE_MASK has seen FRM and the
partitions are out of reset, in a cycle that is a whole number of 16 cycles after the last rise of any
lane's frm_seen, enabled or masked. A start that waits for a LANE_MASK write therefore finds the write
pointers where the round trip after an FRM finds them, and the latency is the calibrated one. With
LANE_MASK = 0 the strobe waits for no lane's FRM, and when no lane has seen FRM it goes out as soon as the
partitions are out of reset.

Template. A tap write during an autocorrelation computation restarts it. A commit and a tap write in the
same cycle: the commit sees the shadow template and ``tmpl_ready`` as they were before the write.

Register bus. One transaction at a time, so two requests never meet. A broadcast write is complete when
all four channels have answered.

Sticky flags: a set in the same cycle as a W1C clear leaves the flag set.

Resets
======

Each reset alone, and what the ports do:

.. list-table::
   :header-rows: 1

   * - event
     - effect
   * - ``core_rst_n`` low
     - All core_clk logic of the top and of the partitions, and each lane's write side, is reset. The
       global registers keep their values. AWREADY and WREADY stay low for channel, broadcast and
       COMMIT writes, and ARREADY for channel and broadcast reads, until the partitions are out of
       reset; a channel request or COMMIT outstanding when the core reset takes effect is answered with
       SLVERR (read data 0) and not performed; the other global registers stay accessible, with
       SYNC_STATUS and RATE reading 0.
       ``corrN_est`` is 0. Lane words are discarded.
   * - ``core_rst_n`` released
     - The lanes wait for FRM again; the top issues a new start strobe when every enabled lane has seen
       it (see Start strobe); estimates resume with the same latency (or one cycle more, which ``occ_min`` and ``occ_max``
       show and SYNC_TRIM corrects). The first AXI access after release is served normally.
   * - ``axi_rst_n`` low
     - The AXI slave and the global registers are reset: all AXI VALID and READY outputs are low,
       LANE_MASK, SYNC_TRIM, DELAYN and RATE_WINDOW return to their reset values (so the delays become
       0). The core data path keeps running. A register bus answer that arrives with no request
       outstanding is dropped. axi_clk_out keeps running.
   * - ``axi_rst_n`` released
     - The slave is idle and accepts the first request in the first cycle after release.
   * - both low
     - As both rows above. In addition the axi_clk divider is cleared for one core cycle when the state ends, which fixes
       the phase of axi_clk_out and can only lengthen one of its low phases.

The core side takes a request from the AXI side only when its valid has been set for two core cycles,
and every signal between the two domains comes from a register of a synchronously reset domain, so a
reset of either domain never passes a half-cleared request or answer.
