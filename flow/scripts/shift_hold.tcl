# Hold repair in shift mode, after the tree and the func repair. Shift and capture
# cycles run at 40 ns, so setup has room and only hold is repaired. The nets from
# the lane pins keep their delay: a hold buffer there would eat the func capture
# setup slack that the window margin needs.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts_shift.sdc
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# The nets from the given ports up to the first flops.
set kept {}
if {[info exists ::env(SHIFT_HOLD_KEEP_PORTS)] && $::env(SHIFT_HOLD_KEEP_PORTS) ne ""} {
  set block [ord::get_db_block]
  set queue {}
  foreach port [get_ports $::env(SHIFT_HOLD_KEEP_PORTS)] {
    lappend queue [[$block findBTerm [get_full_name $port]] getNet]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} { continue }
    dict set seen [$net getName] 1
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} { continue }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match "sg13g2_*df*" $master] || [[$inst getMaster] isBlock]} { continue }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} { lappend queue [$out getNet] }
      }
    }
  }
  set kept [get_nets [dict keys $seen]]
  set_dont_touch $kept
  puts "SHIFT-HOLD: [llength $kept] nets from $::env(SHIFT_HOLD_KEEP_PORTS) kept"
}

report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
if {[llength $kept]} { unset_dont_touch $kept }
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -min
report_worst_slack -max
orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
