# Repair with one corner loaded, after the tree and the shift hold repair: CORNERS =
# slow repairs setup and hold, CORNERS = fast repairs hold. With both corners in one
# session, the axi clocks, generated behind the divider, mix the corners' latencies:
# the flow read hold misses of up to 3.5 ns and setup misses of 3.2 ns on the AXI
# paths that sign-off, one corner at a time, does not see (runs r08 to r10), so the
# two-corner sessions leave the axi clocks' paths alone and these sessions repair them
# with the latencies that sign-off reads.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts_corner.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

set corner $::env(CORNERS)
if {[llength $corner] != 1} { error "corner_repair: one corner, not '$corner'" }
puts "CORNER-REPAIR: $corner before"
report_worst_slack -max
report_worst_slack -min
if {$corner eq "slow"} {
  repair_timing_helper
} else {
  repair_timing_helper -hold
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "CORNER-REPAIR: $corner after"
report_worst_slack -max
report_worst_slack -min
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
