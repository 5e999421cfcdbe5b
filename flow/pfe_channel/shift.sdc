# CLOCKS
# Every register shifts on the core_clk pin. The lane receiver's clock mux replaces lclk.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Shift mode: the test clock muxes pass core_clk and the resets are held off.
# scan_en stays free with the test input budget, so that shift and capture cycles
# and the enable's own tree are timed together.
set_case_analysis 1 [get_ports scan_mode]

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
# lclk is an ordinary input here: it reaches only the unselected side of the
# lane receiver's clock mux.
set core_outside [at_mean_arrival core_clk]
set inputs [get_ports {rst_n lclk lane_data[*] lane_frm reg_req reg_we reg_addr[*] reg_wdata[*] sync_start sync_trim[*] sync_commit scan_in[*] scan_en}]
set_input_delay {*}$core_outside -max 10.0 $inputs
set_input_delay {*}$core_outside -min 0.0 $inputs
set_output_delay {*}$core_outside -max 10.0 [all_outputs]
set_output_delay {*}$core_outside -min 0.0 [all_outputs]
