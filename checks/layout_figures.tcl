set check_title LAYOUT-FIGURES
source [file dirname [info script]]/common.tcl

proc open_block {path} {
  if {![file isfile $path]} {
    give_up "database $path does not exist"
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    give_up "$path holds no design"
  }
  return [$chip getBlock]
}

# PARTITION UTILIZATION
# Standard cells without fill and tap cells, plus the macros, over the core. Fill
# and decap cells are both CORE SPACER in the kit.
set partition [open_block $::env(LAYOUT_PARTITION_DB)]
set dbu [expr {double([$partition getDbUnitsPerMicron])}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$partition getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isFiller] || $type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} continue
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$partition getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
if {$cell_area == 0.0 || $core_area == 0.0} {
  verdict 0 "[$partition getName] has no standard cells or no core"
  set core_area 1.0
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set cell_utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "partition %s: cells %.0f um2, macros %.0f um2, core %.0f um2" \
  [$partition getName] $cell_area $macro_area $core_area]
puts [format "FIGURE partition_utilization_pct %.1f" $utilization]
puts [format "FIGURE partition_cell_utilization_pct %.1f" $cell_utilization]
verdict [expr {$utilization >= 50.0 && $utilization <= 54.0}] \
  [format "partition utilization %.1f%% (plan 52%%, accepted 50 to 54%%)" $utilization]

# PARTITIONS AT THE TOP
# The partition instances are the top's instances of the partition database's design.
set top [open_block $::env(LAYOUT_TOP_DB)]
set dbu [expr {double([$top getDbUnitsPerMicron])}]
set die [$top getDieArea]
set core [$top getCoreArea]
set found {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] ne [$partition getName]} continue
  if {![$inst isPlaced]} {
    verdict 0 "[$inst getName] is not placed"
    continue
  }
  lappend found [list [[$inst getBBox] xMin] $inst]
}
set partitions [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
verdict [expr {[llength $partitions] == 4}] "[llength $partitions] placed partitions, plan 4"
if {[llength $partitions] == 0} {
  puts "LAYOUT-FIGURES FAIL"
  exit 1
}
puts "partitions west to east: [lmap inst $partitions { $inst getName }]"

set bottoms [lsort -unique [lmap inst $partitions { [$inst getBBox] yMin }]]
verdict [expr {[llength $bottoms] == 1}] "partitions stand in one row"
set partition_bottom [tcl::mathfunc::min {*}[lmap inst $partitions { [$inst getBBox] yMin }]]
set partition_top [tcl::mathfunc::max {*}[lmap inst $partitions { [$inst getBBox] yMax }]]
foreach inst $partitions {
  set box [$inst getBBox]
  verdict [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]
    && [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}] "[$inst getName] lies inside the core"
}

# CHANNELS
# The plan's channels are 20 um and the requirement allows at most 40 um. The space
# left at the west and east die edges carries only wires too, so it is held to the
# same 40 um.
set last [expr {[llength $partitions] - 1}]
for {set index 0} {$index < $last} {incr index} {
  set west [lindex $partitions $index]
  set east [lindex $partitions [expr {$index + 1}]]
  set width [expr {([[$east getBBox] xMin] - [[$west getBBox] xMax]) / $dbu}]
  puts [format "FIGURE channel_%d_%d_um %.2f" $index [expr {$index + 1}] $width]
  verdict [expr {$width >= 20.0 - 0.005 && $width <= 40.0 + 0.005}] \
    [format "channel between %s and %s is %.2f um (plan 20 um, at most 40 um)" \
      [$west getName] [$east getName] $width]
}
set west_edge [expr {([[[lindex $partitions 0] getBBox] xMin] - [$die xMin]) / $dbu}]
set east_edge [expr {([$die xMax] - [[[lindex $partitions $last] getBBox] xMax]) / $dbu}]
puts [format "FIGURE edge_west_um %.2f" $west_edge]
puts [format "FIGURE edge_east_um %.2f" $east_edge]
verdict [expr {$west_edge <= 40.0 + 0.005}] [format "west die edge %.2f um from the first partition (at most 40 um)" $west_edge]
verdict [expr {$east_edge <= 40.0 + 0.005}] [format "east die edge %.2f um from the last partition (at most 40 um)" $east_edge]

# ASPECT RATIO
set aspect [expr {double([$die dx]) / [$die dy]}]
puts [format "die %.2f x %.2f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
puts [format "FIGURE die_aspect_ratio %.3f" $aspect]
verdict [expr {$aspect >= 4.9 && $aspect <= 5.1}] [format "die aspect ratio %.3f (plan 5.0, accepted 4.9 to 5.1)" $aspect]

# SOUTH STRIP AND NORTH BAND
# Both are held to the plan's height within one row. The strip is measured over the
# rows under the partitions, and each of its rows must run the full core width.
set rows [$top getRows]
if {[llength $rows] == 0} {
  verdict 0 "the top has no rows"
  set row_height 0.0
} else {
  set row_height [expr {[[[lindex $rows 0] getSite] getHeight] / $dbu}]
}
set spans {}
foreach row $rows {
  set box [$row getBBox]
  if {[$box yMax] <= $partition_bottom} { dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]] }
}
if {[dict size $spans] == 0} {
  verdict 0 "no rows under the partitions"
} else {
  set strip_bottom [tcl::mathfunc::min {*}[dict keys $spans]]
  set strip_top [expr {[tcl::mathfunc::max {*}[dict keys $spans]] + $row_height * $dbu}]
  set strip [expr {($strip_top - $strip_bottom) / $dbu}]
  puts [format "FIGURE south_strip_um %.2f" $strip]
  puts "south strip rows: [dict size $spans]"
  verdict [expr {abs($strip - 20.0) <= $row_height + 0.005}] \
    [format "south strip %.2f um (plan about 20 um, within one %.2f um row)" $strip $row_height]
  set short 0
  dict for {y segments} $spans {
    set reach [$core xMin]
    foreach segment [lsort -integer -index 0 $segments] {
      lassign $segment x0 x1
      if {$x0 > $reach} break
      set reach [expr {max($reach, $x1)}]
    }
    if {$reach < [$core xMax]} { incr short }
  }
  if {$short == 0} {
    verdict 1 "every south strip row runs the full core width"
  } else {
    verdict 0 "$short south strip rows stop short of the full core width"
  }
}
set band [expr {([$core yMax] - $partition_top) / $dbu}]
puts [format "FIGURE north_band_um %.2f" $band]
verdict [expr {abs($band - 230.0) <= $row_height + 0.005}] \
  [format "north band %.2f um from the partitions to the core top (plan 230 um, within one %.2f um row)" $band $row_height]

if {$misses > 0} {
  puts "LAYOUT-FIGURES FAIL: $misses targets missed"
  exit 1
}
puts "LAYOUT-FIGURES PASS"
