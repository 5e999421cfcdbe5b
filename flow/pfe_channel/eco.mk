# Edits of the ECO stage on the routed partition (make eco-pfe_channel). They sit apart from
# backend.mk, which the earlier stages hash, so that a changed edit redoes the ECO alone.
# ECO on the routed partition (flow/scripts/eco.tcl), from run r13's sign-off: in shift
# mode the slip toggle, a lane chain flop that the lane mux's lead clocks ahead of the
# core_clk mean, reaches the first stage of its synchronizer 0.073 to 0.137 ns before
# hold (slow to fast) and scan_out[3] 0.004 ns before output hold at fast, where the
# tree step's estimate had repaired the first to +0.10 ns. Each gets a delay cell ahead
# of its load pin; both are shift-only paths (in func the first is a lclk to core_clk
# crossing, bounded to one period, and the second is bounded to 40 ns).
# Under the strict antenna deck on the partition's GDS of release 1.2 (run r20), two gates
# read over 200 that the kit's deck passes, so repair_antennas places nothing there. The
# pile-up resolver's buffer place10677 has its net u_pileup/_11555_ reach its driver only
# above Metal3, and read 200.1 up to Metal3 (196.7 on Metal3). The histogram memory's clock
# input A_CLK, on the tree net that also clocks the snapshot memory, reaches its driver only
# on Metal5, and read 213.4 up to Metal4 (189.5 on Metal4). Each gets a diode beside it.
# Sign-off of that layout after those edits (run r20) read two misses. In func at slow, 7
# endpoints of the pile-up resolver's term[0] accumulator missed setup by up to 0.067 ns from
# slot_bank[1]: on their two branches an a21oi_1 (_37564_) and a nand2_1 (_37601_) each drive
# about 69 fF at 0.9 and 0.65 ns of slew. Each gets the cell of twice the drive. In shift at
# fast the lane chain flop write_gray[3] reached the first stage of its synchronizer 0.010 ns
# before hold, as the slip toggle does, and gets a delay cell ahead of its load pin (in func
# a lclk to core_clk crossing, bounded to one period). Sign-off after that round still read
# two setup misses at slow, by 0.009 ns at term[0][44] through a third branch, where the
# buffer place10780 (buf_1) drives 75 fF, and by 0.003 ns in the matched filter, where the
# nand3_1 _08867_ drives 53 fF at 0.74 ns of slew. The buffer becomes a buf_4, and the
# nand3, which has no stronger size, gets a buf_4 behind it.
ECO_EDITS_pfe_channel = pin u_lane_rx/u_sync_slip/stage1*/D sg13g2_dlygate4sd3_1 \
  pin scan_port_buffer_scan_out_3/A sg13g2_dlygate4sd1_1 \
  pin u_lane_rx/u_sync/stage1?3?*/D sg13g2_dlygate4sd1_1 \
  diode u_pileup/place10677/A \
  diode u_histogram/u_memory/u_macro/A_CLK \
  size u_pileup/_37564_ sg13g2_a21oi_2 \
  size u_pileup/_37601_ sg13g2_nand2_2 \
  size u_pileup/place10780 sg13g2_buf_4 \
  driver u_matched_filter/_08867_/Y sg13g2_buf_4
