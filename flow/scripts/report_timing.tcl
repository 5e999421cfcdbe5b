# Setup (worst at the slow corner) and hold (worst at the fast corner) timing of a placed or later database, with the level's own SDC.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_DB)
# Figures as sign-off sees the mode: scan_en held by the SDC, not left free.
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

report_tns -max
report_wns -max
report_tns -min
report_wns -min
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts "CLOCK $name"
  report_checks -path_delay max -path_group $name -format end
}
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3
report_checks -path_delay min -group_path_count 1 -digits 3
report_design_area
