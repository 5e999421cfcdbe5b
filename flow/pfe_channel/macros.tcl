# MACRO PLACEMENT
# The snapshot memory lies flush with the south edge east of the lane receiver,
# mirrored so that its pins face north into the baseline restorer. The histogram
# lies flush with the north edge above it, upright, pins facing south toward the
# resolver. Both keep their Metal4 supplies upright (R0 or MX only).
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc macro_of_master {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} { lappend found $inst }
  }
  if {[llength $found] != 1} {
    utl::error FLW 1 "expected one instance of $master, found [llength $found]"
  }
  return [lindex $found 0]
}

set snapshot [macro_of_master RM_IHPSG13_1P_256x48_c2_bm_bist]
set snapshot_width [expr {[[$snapshot getMaster] getWidth] / double($dbu)}]
set snapshot_x [expr {floor(($core_right - $snapshot_width) / 0.48) * 0.48}]
place_macro -macro_name [$snapshot getName] -location [list $snapshot_x $core_bottom] -orientation MX -exact

set histogram [macro_of_master RM_IHPSG13_2P_256x32_c2_bm_bist]
set histogram_width [expr {[[$histogram getMaster] getWidth] / double($dbu)}]
set histogram_height [expr {[[$histogram getMaster] getHeight] / double($dbu)}]
set histogram_x [expr {floor(($core_right - $histogram_width) / 0.48) * 0.48}]
set histogram_y [expr {$core_top - $histogram_height}]
place_macro -macro_name [$histogram getName] -location [list $histogram_x $histogram_y] -orientation R0 -exact

foreach inst [list $snapshot $histogram] {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts "[$inst getName] [$inst getOrient] at [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]"
}
