# CLOCKS
# Every register shifts on the core_clk pin. The divider's bypass mux passes core_clk
# as axi_clk, and each partition's lane receiver replaces its lclk by core_clk.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_generated_clock -name axi_clk_out -source [get_ports core_clk] -divide_by 1 [get_ports axi_clk_out]

# The partitions' timing views hang their lane registers on the lclk pins, though in
# this mode those registers shift on core_clk through the partition's own clock mux.
# Clocks of the shift period on the lane clock pins keep the views' lane arcs timed;
# each partition's own shift run times the real path.
foreach lane {0 1 2 3} {
  create_clock -name lclk$lane -period 40.0 [get_ports lclk$lane]
}
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: the test clock muxes pass core_clk and the resets are held off.
set_case_analysis 1 [get_ports scan_mode]
# scan_en stays free with the test input budget, so that shift and capture cycles
# and the enable's own tree are timed together. The partitions' views are func-only:
# the shift paths into their lane chains are judged by flat timing in this mode.

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# PORTS (core_clk)
set core_outside [at_mean_arrival core_clk]
set inputs [get_ports {core_rst_n axi_rst_n s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready lane*_data[*] lane*_frm scan_in[*] scan_en}]
set_input_delay {*}$core_outside -max 10.0 $inputs
set_input_delay {*}$core_outside -min 0.0 $inputs
set outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid corr*_est[*] scan_out[*]}]
set_output_delay {*}$core_outside -max 10.0 $outputs
set_output_delay {*}$core_outside -min 0.0 $outputs
