# Memory clock pins lead the mean flop arrival by 0.5 ns, in favour of the read path.
# The lane clock mux's core_clk input leads by the depth of the lclk tree behind the
# mux and 0.6 ns more, so that in shift mode the lane capture flops clock ahead of the
# core_clk mean. The top's shift budget on the lane pins counts from its own mean
# arrival, about 5.1 ns deep, where the derates (0.95 early, 1.05 late) open 0.5 ns
# between launch and capture; flat timing of run r12, with the lane flops at the mean,
# read -0.276 ns of hold there at slow and -0.111 ns at fast, and the lane pins take no
# hold buffers (each would eat the func capture margin). In func the mux passes lclk,
# so the lead changes nothing there. Clock gates lead by their own delay, so that
# gated flops land with the free ones. The write side's reset synchronizer sits on a
# leaf at the lclk mean, with the capture flops.
CLOCK_LEADS_pfe_channel = */u_macro/A_CLK 0.5 */u_macro/B_CLK 0.5 u_lane_rx/*mux*/A1 through:lclk:0.6 \
  *_gate/u_gate/CLK ungated
BACKEND_VARS_pfe_channel = CLOCK_BALANCE="u_lane_rx/u_write_reset/stage*/CLK"
# Repair keeps a 35% margin on load. Runs r07 and r11 read the snapshot memory's output
# pin A_DOUT[38] at 72.1 fF after extraction against its 64 fF limit, where global
# route's estimate read about 47 fF, inside a 20% margin (51 fF); at 35% (41.6 fF) the
# global route repair buffers that pin and five other nets.
BACKEND_VARS_pfe_channel += CAP_MARGIN=35
# Shift hold repair leaves the lane pins' nets alone.
BACKEND_VARS_pfe_channel += SHIFT_HOLD_KEEP_PORTS="lane_data[*] lane_frm"
# Memory inputs on long nets get a diode beside the pin (flow/pfe_channel/grt_layers.tcl).
BACKEND_VARS_pfe_channel += PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/flow/pfe_channel/grt_layers.tcl
