# Edits of the ECO stage on the routed partition of release 1.1 (commit 536870f), kept for
# that layout. The build does not read this file: flow/pfe_channel/eco.mk holds the edits of
# the current layout.
# ECO on the routed partition (flow/scripts/eco.tcl), from run r13's sign-off: in shift
# mode the slip toggle, a lane chain flop that the lane mux's lead clocks ahead of the
# core_clk mean, reaches the first stage of its synchronizer 0.073 to 0.137 ns before
# hold (slow to fast) and scan_out[3] 0.004 ns before output hold at fast, where the
# tree step's estimate had repaired the first to +0.10 ns. Each gets a delay cell ahead
# of its load pin; both are shift-only paths (in func the first is a lclk to core_clk
# crossing, bounded to one period, and the second is bounded to 40 ns).
# Under the strict antenna deck on the release 1.1 top's GDS (run r17), net13166, a
# scan_en fanout net with two buffer inputs as its only gates (fanout13166 and
# fanout13152, 76 um apart), read a cumulative ratio of 200.01 up to Metal4 (93.0 on
# Metal3, 105.5 on Metal4) against 200. The kit's deck passes it, so repair_antennas
# places nothing there. It gets a diode beside one of its two gates.
ECO_EDITS_RELEASE_1_1_pfe_channel = pin u_lane_rx/u_sync_slip/stage1*/D sg13g2_dlygate4sd3_1 \
  pin scan_port_buffer_scan_out_3/A sg13g2_dlygate4sd1_1 \
  diode fanout13166/A
