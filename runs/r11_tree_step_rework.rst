=====================================================================
r11: partition with a load margin, top tree step reworked (partial)
=====================================================================

Date 2026-12-25. RTL of commit 6be8b02, 8 routing threads.

Partition (flow of commit cadccb5)
----------------------------------

The r07 placement with a 20% load margin in the clock tree, global route and routing stages
(``CAP_MARGIN=20``), to buffer the snapshot memory's output pin ``A_DOUT[38]``, which r07 read at
72.1 fF against 64 fF. ``make final-pfe_channel views-final-pfe_channel`` from the tree to GDS, then
``signoff run signoff/pfe_channel.toml`` in full.

::

   SIGNOFF OPEN pfe_channel (not signed off): 30 passed; open: electrical
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_snapshot/u_memory/u_macro/A_DOUT[38] 72.07 fF (at most 64)
   setup_slack_ns=0.083742 hold_slack_ns=0.03825 power_mw=38.966

The margin did not reach the pin: with global route's parasitics the pin drives about 47 fF
(``report_check_types -max_capacitance`` on ``5_1_grt.odb``: 0.05 pF against 0.064), inside a 20%
margin (51 fF); the routed net extracts at 72 fF. A trial ``repair_design -cap_margin 35`` on the
same database found 6 nets over and inserted 5 buffers, ``A_DOUT[38]`` among them. The partition
flow now repairs load with a 35% margin (run r12).

Top: the tree step
------------------

The diagnosis of r08 to r10 (``runs/r10_top_root_stage_attempt.rst``) was that the tree step read
every arrival as the middle of the slow corner's late and the fast corner's early arrival. This
run takes every arrival at the slow corner alone (``CLOCK_MEASURE=slow``), and was judged at global
route with sessions of one corner each (``estimate_parasitics -global_routing``, func and shift
SDCs), then routed and read by ``signoff run --only slack,clocks,electrical,parasitics``. Four
trials on the same placement, each reading the one before:

1. Root stage of seven delay cells behind a ``sg13g2_buf_16``, divider lead capped at 1.0 ns, the
   axi_clk tree cut into compact groups (recursive halving) where r08 took groups in row order
   (one leaf spanned 25 to 1,923 um). Global route: hold -0.33 ns at fast from the AXI delay
   registers into a delay line stage. The axi_clk flops stood 1.1 ns after the core_clk flops at
   slow and 0.5 ns before them at fast: the delay cells of the root stage shrink at fast far more
   than the buffers of the divider's feed. The root driver also drove the tree builder's root,
   1.25 mm away, alone, and global route's repair put a buffer 1.25 mm out on that wire.
2. Root stage of ``sg13g2_buf_4`` steps (the feeds' cells) behind the driver, three trunk
   repeaters to the tree's root, the climb allowed past full leaves. A delay line memory and the
   axi_clk mux then climbed onto the tree builder's delay chains 1.3 mm away: global route read
   the memory's address hold at -2.77 ns (fast) and its read data setup at -0.80 ns (slow), and
   the AXI flops 2.8 ns late in shift. The placement estimate hides such a wire.
3. The climb held within 400 um: the memories then stayed where the tree builder put them, 0.5 ns
   short of their lead. Stopped.
4. The leads pick, among the nets of their clock's tree with room and a driver within 400 um, the
   one whose arrival lies nearest the target (``CLOCK_LEAD_SEARCH_UM=400``). The divider keeps
   its whole lead (1.75 ns at slow): with the cap, trial 1 put the AXI flops 0.76 ns late and
   the reset's removal check from core_clk failed by 0.41 ns. The divider is listed under
   ``[[timing.offset]]`` with its reason. AXI paths leave the two-corner sessions
   (``flow/achernar_pfe/flow_axi.sdc``) and are repaired in sessions of one corner, slow then
   fast (``flow/scripts/corner_repair.tcl``). scan_mode gets its repeaters at placement, with
   its case lifted for that repair.

Tool lines of trial 4::

   ROOT-STAGE: core_clk driver sg13g2_buf_16 with 3 trunk repeaters
   ROOT-STAGE: core_clk 9 delay cells, mean flop arrival 4.960 ns, target 5.000 ns
   CLOCK-FEED: u_clock_reset/divider_q$_SDFF_PP0_/CLK tree depth behind it 1.749 ns
   CLOCK-FEED: u_channel0/core_clk 2 repeaters 23 delay cells target 3.183 arrival 3.235
   CLOCK-LEAD: g_band[2].u_delay_line/u_memory/u_macro/A_CLK clock core_clk target 4.559 before 5.123 after 4.551
   CLOCK-LEAD: u_clock_reset/u_axi_clock_mux/u_mux/A1 clock core_clk target 4.240 before 7.126 after 4.195
   CORNER-REPAIR: slow before: worst slack min -0.09; after 0.11
   CORNER-REPAIR: fast before: worst slack min -0.12; after 0.10
   Total  1226965  184340  15.02%  0 / 0 / 0      (global route)

Signoff's reading of the routed trial 4 (``--only slack,clocks,electrical,parasitics``, partition
views of the r11 partition)::

   setup/func/slow_1p08V_125C   0.92275 ns, u_axi_regs/core_answer to u_axi_regs/s_axi_rresp[1]
   hold/func/fast_1p32V_m40C    0.001042 ns, u_axi_regs/delay[24] to g_band[3].delay_stage[0]
   output_hold/func/fast        0.005828 ns, g_band[3].u_delay_line/out_data[14] to corr3_est[14]
   hold/shift/fast_1p32V_m40C   0.032109 ns
   port_skew/func/slow/core_clk 0.194 ns, mean 5.158 ns; axi_clk 0.443 ns, mean 5.102 ns
   port_skew/shift/slow/core_clk 0.587 ns (the divider listed as an offset)
   fail slew/func/typ_1p20V_25C: 193.23 ps (at most 150), g_bus[3].u_reg_pipe/down_select[3]$_DFF_P_/CLK; 2 pins
   fail fanout/func/slow_1p08V_125C: g_bus[1].u_reg_pipe/hold6300/X 12 (at most 8)
   fail slew/func/slow_1p08V_125C: g_band[1].u_delay_line/u_memory/u_macro/A_ADDR[1] 0.6763 ns (at most 0.5952)

Every slack item and every port skew passed; the mean over the top's port registers is 5.158 ns
at slow, within 5.1 +/- 0.25 ns (r08: 7.138 ns). The three misses left, and their causes:

- Clock slew: a leaf of the g_bus[3] payload gate's tree, built by the tree builder, had one flop
  1.06 mm from its driver. The tree step now buffers a leaf's sinks beyond 400 um
  (``CLOCK_LEAF_MAX_UM``).
- Fanout and the memory pin's slew: hold buffers, put in after global route's load repair. A delay
  cell drove the address pin; global route's estimate read 0.365 ns there. After global route a
  buffer now stands at each memory input that a delay cell drives, and the load repair runs again
  (``flow/achernar_pfe/grt_post.tcl``), with an incremental route of what changed.
- The two thinnest holds (+0.001 and +0.006 ns at fast) came from a 0.1 ns aim; the top now aims
  at 0.15 ns.

Global route's estimate read the core_clk mean at 5.52 ns (the tree step's placement estimate
4.96 ns, sign-off 5.158 ns): the platform's layer values read clock wires slower than the kit's
extraction, as r08 saw.

No picture was kept of the routed trial: run r12 rebuilt the top in the same folder, and its
picture (``runs/achernar_pfe_final.png``) shows the same floorplan and placement scheme.
