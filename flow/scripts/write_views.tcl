# Views of a placed partition for the top: its Liberty at one corner per session (with
# several loaded, every view gets the slow clock-to-output) and, with the slow one,
# its abstract LEF.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(VIEWS_DB)
# NO DRIVING CELLS
# write_timing_model counts a driving cell on a clock pin into every arc of the model,
# and set_drive 0 below does not replace one. Run r12's views so carried the SDC's
# sg13g2_buf_4 into the 142 fF clock pin net: 0.11 ns at slow in every arc and in the
# insertion below, against the partition's own tree in flat timing (1.774 ns against
# 1.652 ns), which hid a hold miss at the fast corner from the top. set_driving_cell
# is a no-op while the SDC is read, then restored.
rename ::set_driving_cell ::write_views_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(VIEWS_SDC)
rename ::set_driving_cell {}
rename ::write_views_set_driving_cell ::set_driving_cell
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {[info exists ::env(VIEWS_SPEF)]} {
  read_spef $::env(VIEWS_SPEF)
} else {
  estimate_parasitics -placement
}

# The top drives and loads the ports itself. A driving cell left on the clock pins
# would be counted into every arc of the model.
set_drive 0 [all_inputs]
set_load 0 [all_outputs]
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
set corner [lindex $::env(CORNERS) 0]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
}

# INSERTION
# The mean core_clk arrival over the partition's flops, from its clock pin, which the
# top's tree subtracts when it sets the arrival at the partition's pin. Each flop counts
# the middle of its early and late arrival, as sign-off measures insertion.
set sum 0.0
set count 0
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins -edge_triggered] {
  if {![string match "sg13g2_*" [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late in {"" INF -INF} || $early in {"" INF -INF}} { continue }
  set arrival [expr {($late + $early) / 2.0}]
  set sum [expr {$sum + $arrival}]
  incr count
}
if {$count == 0} { error "write_views: no core_clk flop has an arrival" }
set insertion [open $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$corner.insertion w]
puts $insertion [format "core_clk %.4f %d" [expr {$sum / $count}] $count]
close $insertion
puts [format "VIEWS: core_clk mean flop insertion %.4f ns over %d flops" [expr {$sum / $count}] $count]
