# SPARE CELLS
# Created after global placement, once the chains are stitched, so that no spare flop
# joins a chain: a group of 14 cells at each anchor of the level's SPARE_SPEC, placed
# legally on two adjacent rows as near its anchor as rows, keep-outs and placement
# blockages allow, and set FIRM, so that no later placement moves them. The gates and
# tie cells get dont_touch, so that no repair resizes, buffers or removes them; the
# flop is left free (a dont_touch flop stops the tree builder) and is held by its tie
# nets, which get dont_touch too. Mix, ties and anchors: flow/scripts/spares_lib.tcl.
# Hook scripts are sourced inside a procedure: shared names are global (::).
source [file join [file dirname [info script]] spares_lib.tcl]
set ::spare_block [ord::get_db_block]
source $::env(SPARE_SPEC)

proc spare_create {} {
  set block $::spare_block
  set db [ord::get_db]
  set dbu [$block getDbUnitsPerMicron]

  # Rows by their y, each with its x extent, orientation and site width.
  set rows {}
  set row_height 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
    set row_height [expr {[$box yMax] - [$box yMin]}]
  }

  # What a group may not touch: the level's keep-outs, hard placement blockages and
  # fixed standard cells. Groups keep 2 um from each other.
  set taken [spare_keepout_boxes $block]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set gap [expr {2 * $dbu}]

  # Widths of the two rows of a group.
  set widths {0 0}
  foreach cell $::spare_mix {
    lassign $cell suffix master_name row
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { utl::error FLW 62 "spare cells: no master $master_name" }
    lset widths $row [expr {[lindex $widths $row] + [$master getWidth]}]
  }
  set width [tcl::mathfunc::max {*}$widths]

  set area 0.0
  set count 0
  foreach anchor [spare_anchors $block] {
    lassign $anchor group ax ay
    # Candidates: the group's lower-left corner on a row with a row above it, within
    # 300 um up or down and 300 um across, nearest the anchor first.
    set candidates {}
    dict for {y pieces} $rows {
      set cy [expr {$y + $row_height}]
      if {abs($cy - $ay) > 300 * $dbu || ![dict exists $rows [expr {$y + $row_height}]]} continue
      foreach piece $pieces {
        lassign $piece xlo xhi orient site
        for {set k -62} {$k <= 62} {incr k} {
          set target [expr {$ax - $width / 2.0 + $k * 10 * $site}]
          set x [expr {$xlo + int(ceil(($target - $xlo) / double($site))) * $site}]
          if {$x < $xlo || $x + $width > $xhi} continue
          set distance [expr {hypot($x + $width / 2.0 - $ax, $cy - $ay)}]
          lappend candidates [list $distance $x $y]
        }
      }
    }
    set placed 0
    foreach candidate [lsort -real -index 0 $candidates] {
      lassign $candidate distance x y
      set upper [expr {$y + $row_height}]
      # The upper row must cover the group too, on the same site grid.
      set fits 0
      foreach piece [dict get $rows $upper] {
        lassign $piece xlo xhi orient site
        if {$x >= $xlo && $x + $width <= $xhi && ($x - $xlo) % $site == 0} { set fits 1 }
      }
      if {!$fits} continue
      set x1 [expr {$x + $width}]
      set y1 [expr {$y + 2 * $row_height}]
      set clear 1
      foreach box $taken {
        lassign $box bx0 by0 bx1 by1
        if {$x < $bx1 && $x1 > $bx0 && $y < $by1 && $y1 > $by0} { set clear 0; break }
      }
      if {!$clear} continue
      set placed 1
      break
    }
    if {!$placed} { utl::error FLW 63 "spare group $group: no free place within 300 um of its anchor" }
    lappend taken [list [expr {$x - $gap}] [expr {$y - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]

    # The cells, left to right on each row, in the row's orientation.
    set cursor [list $x $x]
    foreach cell $::spare_mix {
      lassign $cell suffix master_name row
      set master [$db findMaster $master_name]
      set row_y [expr {$y + $row * $row_height}]
      set orient ""
      foreach piece [dict get $rows $row_y] {
        lassign $piece xlo xhi piece_orient
        if {$x >= $xlo && $x1 <= $xhi} { set orient $piece_orient }
      }
      set inst [odb::dbInst_create $block $master [spare_name $group $suffix]]
      $inst setOrient $orient
      $inst setLocation [lindex $cursor $row] $row_y
      $inst setPlacementStatus FIRM
      lset cursor $row [expr {[lindex $cursor $row] + [$master getWidth]}]
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
      incr count
    }

    # Tie nets: each tie cell's output to the inputs it holds.
    dict for {tie pins} $::spare_ties {
      set net [odb::dbNet_create $block [spare_net $group $tie]]
      set tie_inst [$block findInst [spare_name $group $tie]]
      [$tie_inst findITerm [dict get $::spare_tie_pins $tie]] connect $net
      foreach pin $pins {
        lassign [split $pin /] suffix terminal
        [[$block findInst [spare_name $group $suffix]] findITerm $terminal] connect $net
      }
      $net setDoNotTouch 1
    }
    puts [format "SPARES: group %s at (%.2f, %.2f) um, %.1f um from its anchor (%.2f, %.2f) um" \
      $group [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {$distance / $dbu}] \
      [expr {$ax / double($dbu)}] [expr {$ay / double($dbu)}]]
  }
  # dont_touch only once connected, supplies too: a dont_touch instance takes no new
  # connection, and global_connect skips it.
  global_connect
  foreach anchor $::spare_groups {
    set group [lindex $anchor 0]
    foreach cell $::spare_mix {
      lassign $cell suffix master_name
      if {![string match *sdf* $master_name]} {
        [$block findInst [spare_name $group $suffix]] setDoNotTouch 1
      }
    }
  }
  puts [format "SPARES: %d groups, %d cells, %.1f um2" [llength $::spare_groups] $count $area]
}
spare_create
