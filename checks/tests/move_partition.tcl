# The second partition from the west is moved 30 um east, so one channel grows
# past 40 um and the next closes up.
read_db $::env(LAYOUT_SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set found {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pfe_channel"} { lappend found [list [[$inst getBBox] xMin] $inst] }
}
set moved [lindex [lsort -integer -index 0 $found] 1 1]
set location [$moved getLocation]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[lindex $location 0] + 30 * $dbu}] [lindex $location 1]
$moved setPlacementStatus FIRM
puts "moved [$moved getName] 30 um east"
write_db $::env(LAYOUT_MOVED_DB)
