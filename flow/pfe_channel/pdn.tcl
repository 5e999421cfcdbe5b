# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Metal1 rails joined straight to TopMetal1 straps, which are the partition's supply
# pins. Metal2 to Metal5 stay free for signals outside the memories.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# MEMORY GRID
# Metal5 straps cross each memory's upright Metal4 supplies (VDD!, VDDARRAY!, VSS!)
# and reach the TopMetal1 straps above. The offset keeps every strap clear of the
# ends of those supplies, in both orientations.
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend memories [[$inst getMaster] getName] }
}
define_pdn_grid -name memory_grid -macro -cells [lsort -unique $memories] -halo 1.0 -voltage_domains CORE
add_pdn_stripe -grid memory_grid -layer Metal5 -width 2.0 -pitch 10.0 -offset 1.5
add_pdn_connect -grid memory_grid -layers {Metal4 Metal5}
add_pdn_connect -grid memory_grid -layers {Metal5 TopMetal1}
