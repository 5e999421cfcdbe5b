# ECO on a routed database (RUN_SCRIPT of the ECO flow variant). Each edit of ECO_EDITS
# (pin pattern, cell) puts one cell of that kind ahead of the one pin that the pattern
# matches, beside the pin's cell. The cells already placed are locked while the new ones
# are legalized; fill cells are taken out first and put back after. The nets that the
# edits cut lose their wires, and only those are routed again, by an incremental global
# route and the detailed router. The result is written as 6_1_fill.odb, from which the
# flow's final report and GDS stages run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {![info exists ::env(ECO_EDITS)] || [llength $::env(ECO_EDITS)] % 2 != 0 || ![llength $::env(ECO_EDITS)]} {
  error "eco: ECO_EDITS must list pin pattern and cell pairs"
}

remove_fillers
global_route -start_incremental

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}

set touched {}
set count 0
foreach {pattern cell} $::env(ECO_EDITS) {
  set pins [get_pins -hierarchical $pattern]
  if {[llength $pins] != 1} { error "eco: $pattern matches [llength $pins] pins, not one" }
  set pin [lindex $pins 0]
  set iterm [sta::sta_to_db_pin $pin]
  set old_net [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin -buffer_cell $cell \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name "eco_cell_$count" -net_name "eco_net_$count"
  lappend touched $old_net [$iterm getNet]
  puts "ECO: $cell ahead of [get_full_name $pin], net [$old_net getName]"
  incr count
}

detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
set violations [detailed_route_num_drvs]
if {$violations != 0} { error "eco: detailed route left $violations violations" }
check_antennas
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO: $count cells added, [llength [lsort -unique $touched]] nets routed again"
