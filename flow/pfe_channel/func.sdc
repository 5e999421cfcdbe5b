# CLOCKS
create_clock -name core_clk -period 7.143 [get_ports core_clk]
create_clock -name lclk -period 7.143 [get_ports lclk]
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
# the lane receiver's clock mux to every lclk register. Its core_clk arc is cut, as
# scan_mode = 0 does in the logic.
set lane_clock_mux [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2*" u_lane_rx/*mux*]
if {[llength $lane_clock_mux] != 1} { error "expected one clock mux in u_lane_rx, found [llength $lane_clock_mux]" }
set_disable_timing -from A1 -to X $lane_clock_mux

# ON-CHIP VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# LANE (lclk)
# Data and FRM leave the ADC on the falling edge and are valid 2.3 ns either side of the
# rising edge at the pins. The window less 0.4 ns of capture margin gives 1.9 and 5.243.
set lane_inputs [get_ports {lane_data[*] lane_frm}]
set_input_delay -clock lclk -max 5.243 $lane_inputs
set_input_delay -clock lclk -min 1.9 $lane_inputs

# REGISTER BUS, ESTIMATES, EVENTS AND ALIGNMENT (core_clk)
# Registered on both sides. The top's band register and its wire take the external half.
set core_outside [at_mean_arrival core_clk]
set core_inputs [get_ports {rst_n reg_req reg_we reg_addr[*] reg_wdata[*] sync_start sync_trim[*] sync_commit}]
set core_outputs [get_ports {reg_ack reg_rdata[*] est_data[*] est_valid evt_peaks[*] evt_lost evt_resid sync_frm_seen}]
set_input_delay {*}$core_outside -max 3.5 $core_inputs
set_input_delay {*}$core_outside -min 0.0 $core_inputs
set_output_delay {*}$core_outside -max 3.5 $core_outputs
set_output_delay {*}$core_outside -min 0.0 $core_outputs

# SCAN PORTS (core_clk)
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$core_outside -max 1.0 $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max 1.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[*]}]

# LANE TO CORE CROSSING
# The Gray write pointer and the FIFO words that it qualifies cross into core_clk,
# whose phase to lclk is unknown. Their wire is held to one lclk period whatever the
# two trees do, so a pointer change settles within one write.
set_max_delay 7.143 -ignore_clock_latency -from [get_clocks lclk] -to [get_clocks core_clk]

# The pointer bits into the first synchronizer stage are held to half an lclk period
# less both trees' skew limits (0.5 ns lclk, 0.6 ns core_clk). Two bits then arrive
# less than half a period apart, so no bit is overtaken by the next change.
set gray_pointer [get_cells -hierarchical -filter "ref_name =~ sg13g2_*df*" u_lane_rx/*gray*]
if {![llength $gray_pointer]} { error "no Gray pointer register found in u_lane_rx" }
set gray_capture [get_pins -hierarchical u_lane_rx/u_sync/stage1*/D]
if {[llength $gray_capture] != 5} { error "expected five first-stage pointer flops in u_lane_rx/u_sync, found [llength $gray_capture]" }
set_max_delay 2.4 -ignore_clock_latency -from $gray_pointer -to $gray_capture

# A hold check between clocks of unknown phase means nothing. The pointer bits enter
# the first synchronizer stage, which may take either value, and the FIFO words are
# read only after the synchronized pointer shows them.
set_false_path -hold -from [get_clocks lclk] -to [get_clocks core_clk]

# LANE SCAN CHAIN END
# The lane chain's last flop drives scan_out[3], which carries data only in shift
# mode. In func mode it takes the scan inputs' bound at the top.
set_max_delay 40.0 -ignore_clock_latency -from [get_clocks lclk] -to [get_ports {scan_out[3]}]

# CORE TO LANE RESET
# The write side's reset synchronizer clears asynchronously from the core domain and
# releases on lclk. Recovery is held to one period as for the pointer.
set write_reset [get_pins -hierarchical u_lane_rx/u_write_reset*/RESET_B]
if {![llength $write_reset]} { error "no write side reset synchronizer found in u_lane_rx" }
set_max_delay 7.143 -ignore_clock_latency -from [get_clocks core_clk] -to $write_reset
# Removal between clocks of unknown phase means nothing for an asynchronous clear.
set_false_path -hold -from [get_clocks core_clk] -to $write_reset
