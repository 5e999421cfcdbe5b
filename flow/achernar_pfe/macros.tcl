# MACRO PLACEMENT
# Partition N stands over its lane pins, found by the lclkN port on its lclk pin. The
# four sit in a row on the south strip with 20 um channels. Each channel's delay
# line lies flush with the north edge over the partition's north pins, upright so
# that its pins face south into the band rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
# The partitions stand 2.52 um above the strip and end 2.32 um below the band's first
# row, so that no strip or band rail, and no via that feeds it from TopMetal1, comes
# within TopMetal1 spacing of a partition's obstruction. Rows under the partitions
# fall to the row cut.
set strip_top [expr {[$core yMin] / double($dbu) + 5 * 3.78}]
set partition_y [expr {$strip_top + 2.52}]
set partition_x0 10.08
set partition_master [[ord::get_db] findMaster pfe_channel]
set partition_width [expr {[$partition_master getWidth] / double([$block getDbUnitsPerMicron])}]
# Channels of 20 um at least, so that every partition stays on the 0.48 um grid.
set partition_pitch [expr {ceil(($partition_width + 20.0) / 0.48) * 0.48}]
# The first delay line stands 100.32 um in from its partition's edge, so that the west
# pins fan out into the band beside it; at 40.32 um the AXI read data pins beside the
# memory overflowed global routing.
set delay_line_offset 100.32
set keep_out 10.0

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pfe_channel"} continue
  set lane [[[$inst findITerm lclk] getNet] getBTerms]
  if {[llength $lane] != 1 || ![regexp {^lclk(\d)$} [[lindex $lane 0] getName] -> index]} {
    utl::error FLW 30 "partition [$inst getName] has no lclk port of its own"
  }
  dict set partitions $index $inst
}
if {[lsort [dict keys $partitions]] ne {0 1 2 3}} {
  utl::error FLW 31 "partitions found for lanes [lsort [dict keys $partitions]], expected 0 to 3"
}

# Delay lines go to channels in the order of their instance names.
set delay_lines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_256x16_c2_bm_bist"} { dict set delay_lines [$inst getName] $inst }
}
if {[dict size $delay_lines] != 4} {
  utl::error FLW 32 "found [dict size $delay_lines] delay lines, expected 4"
}
set delay_lines [lmap name [lsort -dictionary [dict keys $delay_lines]] { dict get $delay_lines $name }]

foreach index {0 1 2 3} {
  set partition [dict get $partitions $index]
  set x [expr {$partition_x0 + $index * $partition_pitch}]
  place_macro -macro_name [$partition getName] -location [list $x $partition_y] -orientation R0 -exact
  $partition setPlacementStatus FIRM

  set line [lindex $delay_lines $index]
  set height [expr {[[$line getMaster] getHeight] / double($dbu)}]
  set line_x [expr {$x + $delay_line_offset}]
  set line_y [expr {$core_top - $height}]
  place_macro -macro_name [$line getName] -location [list $line_x $line_y] -orientation R0 -exact
  $line setPlacementStatus FIRM
  puts "lane $index: [$partition getName] at $x $partition_y, [$line getName] at $line_x $line_y"

  # Keep-out round the delay line's three open sides.
  set box [$line getBBox]
  odb::dbBlockage_create $block \
    [expr {[$box xMin] - int($keep_out * $dbu)}] [expr {[$box yMin] - int($keep_out * $dbu)}] \
    [expr {[$box xMax] + int($keep_out * $dbu)}] [$core yMax]
}
