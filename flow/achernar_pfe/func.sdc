# CLOCKS
create_clock -name core_clk -period 7.143 [get_ports core_clk]
foreach lane {0 1 2 3} {
  create_clock -name lclk$lane -period 7.143 [get_ports lclk$lane]
}

# AXI CLOCK
# core_clk divided by two. The clock is generated on the output of the divider's
# bypass mux, one cell after the divider register and never on the register's own
# output, so the tree builder keeps the register as an ordinary sink.
set axi_mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" u_clock_reset/*axi*]
if {[llength $axi_mux] != 1} { error "expected one axi_clk mux in u_clock_reset, found [llength $axi_mux]" }
set axi_root [get_pins -of_objects $axi_mux -filter "direction == output"]
create_generated_clock -name axi_clk -source [get_ports core_clk] -divide_by 2 $axi_root

# The control processor is clocked from axi_clk_out, so the AXI budgets count from it.
create_generated_clock -name axi_clk_out -source $axi_root -master_clock axi_clk -divide_by 1 \
  [get_ports axi_clk_out]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Functional mode: the test clock muxes select the functional clocks.
set_case_analysis 0 [get_ports scan_mode]
# The flow leaves scan_en free so that repair also sees the shift paths into the
# scan inputs of the flops. Sign-off holds it at 0 in this mode.
if {![info exists ::env(FLOW_SCAN_EN_FREE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

# The timer's clock network ignores case analysis and would carry core_clk through
# the divider's bypass mux to every axi_clk register. Its core_clk arc is cut, as
# scan_mode = 0 does in the logic.
set_disable_timing -from A1 -to X $axi_mux

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# LANES (lclk0 to lclk3)
# Data and FRM leave the ADC on the falling edge and are valid 2.3 ns either side of the
# rising edge at the pins. The window less 0.4 ns of capture margin gives 1.9 and 5.243.
foreach lane {0 1 2 3} {
  set lane_inputs [get_ports "lane${lane}_data[*] lane${lane}_frm"]
  set_input_delay -clock lclk$lane -max 5.243 $lane_inputs
  set_input_delay -clock lclk$lane -min 1.9 $lane_inputs
}

# AXI4-LITE (axi_clk_out)
# The processor sits across the die: 7.8 ns each way from the forwarded clock.
set axi_outside [at_mean_arrival axi_clk_out]
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$axi_outside -max 7.8 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 7.8 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# CORRELATOR PORT (core_clk)
# The correlator's 2.5 ns is widened by the 0.25 ns tolerance on our mean insertion
# delay, on both sides, so its flops at 5.1 ns are covered wherever our mean falls.
set core_outside [at_mean_arrival core_clk]
set correlator [get_ports {corr0_est[*] corr1_est[*] corr2_est[*] corr3_est[*]}]
set_output_delay {*}$core_outside -max 2.75 $correlator
set_output_delay {*}$core_outside -min -0.25 $correlator

# SCAN PORTS (core_clk)
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_outside -max 1.0 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]
# scan_en is held at 0 in this mode, so no flop takes its scan input. The chains of
# the lane and AXI domains start in lclk and axi_clk flops, a crossing that carries
# data only in shift mode, where every chain runs on core_clk at 40 ns. Their wire
# keeps that bound here.
set scan_crossing [list -from [get_ports {scan_in[*]}] -to [get_clocks {lclk0 lclk1 lclk2 lclk3 axi_clk}]]
set_max_delay 40.0 -ignore_clock_latency {*}$scan_crossing
set_false_path -hold {*}$scan_crossing
# The lane chains end in lclk flops inside the partitions, on their scan outputs
# (scan_out[4N+7] for partition N), and take the same bound.
set scan_lane_ends [list -from [get_clocks {lclk0 lclk1 lclk2 lclk3}] -to [get_ports {scan_out[7] scan_out[11] scan_out[15] scan_out[19]}]]
set_max_delay 40.0 -ignore_clock_latency {*}$scan_lane_ends
set_false_path -hold {*}$scan_lane_ends

# RESETS
# Both reset pins are asynchronous and enter through two-stage synchronizers on
# core_clk. Their wire to the first stage is held to one core period; the input
# delay only gives the bound a start.
set resets [get_ports {core_rst_n axi_rst_n}]
set_input_delay 0.0 -clock core_clk $resets
set_max_delay 7.143 -ignore_clock_latency -from $resets
# Hold means nothing for an asynchronous pin ahead of its synchronizer.
set_false_path -hold -from $resets
