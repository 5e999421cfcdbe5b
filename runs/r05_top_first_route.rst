=======================================
r05: first routed top, and what it found
=======================================

Date 2026-12-25, RTL of commit 6be8b02. The top was taken through the tree and routing three times
before the run of r06. Each attempt is listed with what stopped it.

Attempt 1, the tree (flow of commit 13245fd)
--------------------------------------------

After the tree, 1,065 hold buffers went in and the fast corner still read -4.87 ns of hold, all on
axi_clk. With slow and fast loaded in one session the divider got the slow corner's latency at the
fast corner too (axi_clk flops at 6.87 ns, against 3.37 ns with the fast corner alone). In one corner
at a time, axi_clk still reached its flops 1.8 ns after the core_clk mean, since the divider was
moved up by a fixed 1.2 ns and the axi_clk tree below it was deeper. Fixes:

- the divider's lead now follows the measured axi_clk depth (``follow:axi_clk``);
- hold repair in the flow leaves the paths to and from axi_clk to a one-corner session
  (flow/achernar_pfe/flow_hold.sdc, read only by the flow);
- scan data into the lane and AXI chains, a crossing only in shift mode, was bounded in func mode.

Attempt 2, global route (flow of commit d9a6cb2)
------------------------------------------------

The first global route had no overflow, but after repair and antenna diodes the incremental route
stopped: ``[ERROR GRT-0232] Routing congestion too high``, one or two Metal3 tracks over beside the
west delay line, where the AXI, register and rate-counter wiring passes under the memory. The top's
Metal3 reserve went from 0.5 to 0.3 (flow/achernar_pfe/grt_layers.tcl), and global route then
passed at 15.5% use.

Attempt 3, routed and signed off in part (flow of commit a71f9d7)
-----------------------------------------------------------------

The scan shift simulation found that the top's own chains had been stitched onto ports 16 to 19,
which the RTL gives to partition 3: that partition's chains were open and ports 3:0 tied low. The
top's chains moved to ports 3:0 and the top was built again. It routed to 0 violations, and its
sign-off run (stopped in DRC, since the next attempt was under way) showed:

::

   fail fanout/func/slow_1p08V_125C: u_clock_reset/u_axi_clock_mux/u_mux/X 111 (at most 8)
   fail slew/func/typ_1p20V_25C: 1712.3 ps (at most 150), u_axi_regs/s_axi_wready$_DFFE_PN0P_/CLK
   fail port_skew/func/slow_1p08V_125C/axi_clk: 0.81098 ns (at most 0.5)
   fail hold/func/slow_1p08V_125C: -0.36763 ns, u_channel3/est_data[12] to g_band[3].est_stage[12]$_DFF_P_/D
   fail crossings/func: core_clk to lclk0: no bound on the paths to u_channel0/scan_in[3]

Diagnosis and fixes for r06:

- The tree builder had left axi_clk without a tree (``CTS-0179 No paths found`` for every axi_clk
  flop): a clock generated on a mux output has no path that it can trace. Our tree step now builds
  one for that net, in groups of eight by position.
- The top had been placed and clocked against views of the placed partition (clock insertion 1.8 to
  2.1 ns), and the routed partition's views give 1.38 to 1.80 ns. The partition's outputs then came
  0.35 ns early at the top. The top now builds against the routed partition's views.
- The scan-to-lane crossing needs a bound, not a false path: a 40 ns maximum delay (the shift
  period) with the hold check cut.
- Two constant AXI response bits and the four unread low address bits are listed with their reason.

.. image:: achernar_pfe_r05.png

The picture is of attempt 3. Not run: its DRC and LVS.
