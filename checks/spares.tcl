# SPARE CELLS CHECK
# Holds a level's database to its spare groups (flow/scripts/spares_lib.tcl and the
# level's SPARE_SPEC): every group present with its 14 cells and masters, FIRM, its
# gates dont_touch and its flop free, every input on the tie net the mix gives it,
# every output open, the group within ::spare_offset of its anchor and clear of the
# keep-outs, no other cell named as a spare, and every register within ::spare_reach
# of a spare flop. With SPARE_RECORD_OUT it writes each spare's master, place and
# orientation; with SPARE_RECORD_IN it fails on any spare that differs from that record
# (removed, resized, moved or turned since). Each miss prints FAIL, and any miss fails.
# Environment: SPARE_DB, SPARE_SPEC, SPARE_LIB (spares_lib.tcl); SPARE_RECORD_OUT or
# SPARE_RECORD_IN optional.
# With SPARE_LIBERTY (a list of Liberty files, one corner), the spares' leakage is a
# figure too, in the states that their ties hold, against the whole level's.
if {[info exists ::env(SPARE_LIBERTY)]} {
  foreach library $::env(SPARE_LIBERTY) { read_liberty $library }
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set ::spare_block $block
set dbu [expr {double([$block getDbUnitsPerMicron])}]
source $::env(SPARE_LIB)
source [file join [file dirname $::env(SPARE_LIB)] spares_eco.tcl]
source $::env(SPARE_SPEC)
set level [$block getName]
set misses 0
proc miss {message} {
  global misses
  puts "FAIL: $message"
  incr misses
}

# Instances named as spares.
set spares {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} { dict set spares [$inst getName] $inst }
}

set keepouts [spare_keepout_boxes $block]
set anchors [spare_anchors $block]

# With a record, the anchors are those recorded at creation: repair and the tree add
# buffers to a unit later, which moves the centre of its cells but not its spares.
set reference {}
set recorded_anchors {}
if {[info exists ::env(SPARE_RECORD_IN)]} {
  set handle [open $::env(SPARE_RECORD_IN)]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[lindex $line 0] eq "anchor"} {
      dict set recorded_anchors [lindex $line 1] [lrange $line 1 3]
    } else {
      dict set reference [lindex $line 0] $line
    }
  }
  close $handle
  set anchors [lmap anchor $anchors {
    set group [lindex $anchor 0]
    if {![dict exists $recorded_anchors $group]} {
      miss "group $group has no anchor in the record"
      set anchor
    } else {
      dict get $recorded_anchors $group
    }
  }]
}
set expected {}
set area 0.0
set flops {}
set complete 0
foreach anchor $anchors {
  lassign $anchor group ax ay
  set present 0
  set box {}
  foreach cell $::spare_mix {
    lassign $cell suffix master_name
    set name [spare_name $group $suffix]
    dict set expected $name 1
    if {![dict exists $spares $name]} {
      miss "group $group misses $suffix ($master_name)"
      continue
    }
    set inst [dict get $spares $name]
    incr present
    if {[[$inst getMaster] getName] ne $master_name} {
      miss "$name is [[$inst getMaster] getName], expected $master_name"
    }
    if {[$inst getPlacementStatus] ne "FIRM"} {
      miss "$name is [$inst getPlacementStatus], expected FIRM"
    }
    set flop [string match *sdf* $master_name]
    if {!$flop && ![$inst isDoNotTouch]} { miss "$name is not dont_touch" }
    if {$flop && [$inst isDoNotTouch]} { miss "$name (flop) is dont_touch, which stops the tree builder" }
    if {$flop} { lappend flops $inst }
    set b [$inst getBBox]
    set area [expr {$area + [$b getDX] * [$b getDY] / $dbu / $dbu}]
    if {$box eq ""} {
      set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
    } else {
      set box [list [expr {min([lindex $box 0], [$b xMin])}] [expr {min([lindex $box 1], [$b yMin])}] \
        [expr {max([lindex $box 2], [$b xMax])}] [expr {max([lindex $box 3], [$b yMax])}]]
    }
  }
  if {$present == 0} {
    miss "group $group is missing"
    continue
  }
  if {$present == [llength $::spare_mix]} { incr complete }

  # Ties: each tie cell's net holds exactly the inputs that the mix gives it.
  dict for {tie pins} $::spare_ties {
    set tie_inst [$block findInst [spare_name $group $tie]]
    if {$tie_inst eq "NULL"} continue
    set net [[$tie_inst findITerm [dict get $::spare_tie_pins $tie]] getNet]
    if {$net eq "NULL"} {
      miss "[spare_name $group $tie] drives nothing"
      continue
    }
    set want [lsort [concat [list [spare_name $group $tie]/[dict get $::spare_tie_pins $tie]] \
      [lmap pin $pins { lassign [split $pin /] suffix terminal; format %s/%s [spare_name $group $suffix] $terminal }]]]
    set have [lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
    if {$have ne $want || [llength [$net getBTerms]] > 0} {
      miss "[spare_name $group $tie] net [$net getName] holds {$have}, expected {$want}"
    }
  }
  dict for {suffix terminal} $::spare_outputs {
    set inst [$block findInst [spare_name $group $suffix]]
    if {$inst eq "NULL"} continue
    set net [[$inst findITerm $terminal] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
      miss "[spare_name $group $suffix]/$terminal is not open (net [$net getName])"
    }
  }

  # Place: the group's centre near its anchor, and clear of every keep-out.
  lassign $box x0 y0 x1 y1
  set offset [expr {hypot(($x0 + $x1) / 2.0 - $ax, ($y0 + $y1) / 2.0 - $ay) / $dbu}]
  puts [format "group %-10s %2d cells at (%.2f, %.2f) um, %.1f um from its anchor" \
    $group $present [expr {$x0 / $dbu}] [expr {$y0 / $dbu}] $offset]
  if {$offset > $::spare_offset} {
    miss [format "group %s is %.1f um from its anchor, more than %.0f um" $group $offset $::spare_offset]
  }
  foreach keep $keepouts {
    lassign $keep k0 l0 k1 l1
    if {$x0 < $k1 && $x1 > $k0 && $y0 < $l1 && $y1 > $l0} {
      miss "group $group lies in the keep-out {[lmap v $keep { expr {$v / $dbu} }]} um"
    }
  }
}

# The ECO query (spare_find) must give each group's own cell of each kind at the
# group's centre.
set queried 0
foreach anchor $anchors {
  set group [lindex $anchor 0]
  set flop [$block findInst [spare_name $group flop]]
  if {$flop eq "NULL"} continue
  set b [$flop getBBox]
  foreach suffix [dict keys $::spare_outputs] {
    set own [$block findInst [spare_name $group $suffix]]
    if {$own eq "NULL"} continue
    set ob [$own getBBox]
    set found [spare_find $block $suffix [expr {([$ob xMin] + [$ob xMax]) / 2}] [expr {([$ob yMin] + [$ob yMax]) / 2}]]
    if {$found ne $own} {
      miss "the ECO query for a $suffix at [spare_name $group $suffix] gives [expr {$found eq "NULL" ? "none" : [$found getName]}]"
    }
    incr queried
  }
}
puts "ECO query: $queried spares found by kind and place"

# No other cell may carry a spare's name, and no net a spare's (the netlist would
# declare the name twice).
dict for {name inst} $spares {
  if {![dict exists $expected $name]} { miss "$name is named as a spare but is in no group" }
  if {[$block findNet $name] ne "NULL"} { miss "net $name has the name of a spare cell" }
}

# Centre of an instance, and the distance from a point to the nearest of a list of points.
proc centre {inst} {
  set b [$inst getBBox]
  return [list [expr {([$b xMin] + [$b xMax]) / 2.0}] [expr {([$b yMin] + [$b yMax]) / 2.0}]]
}
proc nearest {point points} {
  lassign $point x y
  set best inf
  foreach other $points {
    set best [expr {min($best, hypot($x - [lindex $other 0], $y - [lindex $other 1]))}]
  }
  return $best
}

# Reach: every register's nearest spare flop.
set worst 0.0
set worst_register ""
set registers 0
if {[llength $flops] > 0} {
  set centres [lmap flop $flops { centre $flop }]
  foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || [dict exists $spares [$inst getName]]} continue
    incr registers
    set distance [nearest [centre $inst] $centres]
    if {$distance > $worst} { set worst $distance; set worst_register [$inst getName] }
  }
  set worst [expr {$worst / $dbu}]
  puts [format "reach: %d registers, the farthest from a spare flop %.1f um (%s)" $registers $worst $worst_register]
  if {$worst > $::spare_reach} {
    miss [format "register %s is %.1f um from the nearest spare flop, more than %.0f um" \
      $worst_register $worst $::spare_reach]
  }
}

# Clock: an ECO that uses a spare flop joins its clock pin to the nearest leaf net of
# the tree that still has a load to spare under the fanout limit of 8. Once the tree
# is built, the farthest such leaf driver from a spare flop is a figure.
set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] - 1 >= 8} continue
  lappend leaves [centre [$driver getInst]]
}
set leaf_worst 0.0
if {[llength $leaves] > 0} {
  foreach flop $flops {
    set leaf_worst [expr {max($leaf_worst, [nearest [centre $flop] $leaves] / $dbu)}]
  }
  puts [format "clock: %d tree nets with a free load; the farthest from a spare flop %.1f um" \
    [llength $leaves] $leaf_worst]
} else {
  puts "clock: no tree nets yet (before the tree is built)"
}

# Leakage of the spares and of the level, from the Liberty tables in the tied states.
if {[info exists ::env(SPARE_LIBERTY)] && [dict size $spares] > 0} {
  proc leakage_of {cells} {
    set total 0.0
    # The report goes to a global: with_output_to_variable does not set a procedure's own.
    set ::leakage_cells $cells
    sta::with_output_to_variable ::leakage_text { report_power -instances $::leakage_cells -digits 6 }
    foreach line [split $::leakage_text "\n"] {
      if {[regexp {^\s*[-0-9.e+]+\s+[-0-9.e+]+\s+([-0-9.e+]+)\s+[-0-9.e+]+\s+\S+$} $line -> leak]} {
        set total [expr {$total + $leak}]
      }
    }
    return $total
  }
  set spare_leakage [leakage_of [get_cells spare_*]]
  set level_leakage [leakage_of [get_cells *]]
  if {$spare_leakage <= 0.0 || $level_leakage <= 0.0} { miss "leakage could not be read from report_power" }
  puts [format "leakage: spares %.3f nW of %.3f uW in the level (%.3f%%)" [expr {$spare_leakage * 1e9}] \
    [expr {$level_leakage * 1e6}] [expr {100.0 * $spare_leakage / max($level_leakage, 1e-30)}]]
  puts [format "FIGURE spare_leakage_nw_%s %.3f" $level [expr {$spare_leakage * 1e9}]]
  puts [format "FIGURE level_leakage_uw_%s %.3f" $level [expr {$level_leakage * 1e6}]]
}

# Record: each spare's master, place and orientation, written or compared.
set record [lmap name [lsort [dict keys $spares]] {
  set inst [dict get $spares $name]
  lassign [$inst getLocation] x y
  list $name [[$inst getMaster] getName] $x $y [$inst getOrient]
}]
if {[info exists ::env(SPARE_RECORD_OUT)]} {
  set handle [open $::env(SPARE_RECORD_OUT) w]
  puts $handle "# Spare cells of $level: name, master, x and y (database units), orientation;"
  puts $handle "# and each group's anchor (database units) at creation."
  foreach entry $record { puts $handle $entry }
  foreach anchor $anchors { puts $handle [concat anchor $anchor] }
  close $handle
}
if {[info exists ::env(SPARE_RECORD_IN)]} {
  set now [dict create {*}[concat {*}[lmap entry $record { list [lindex $entry 0] $entry }]]]
  if {[dict size $reference] == 0} { miss "record $::env(SPARE_RECORD_IN) lists no spare" }
  dict for {name entry} $reference {
    if {![dict exists $now $name]} {
      miss "$name was removed since its placement"
    } elseif {[dict get $now $name] ne $entry} {
      miss "$name changed since its placement: {$entry} now {[dict get $now $name]}"
    }
  }
  puts "record: [dict size $reference] spares compared with $::env(SPARE_RECORD_IN)"
}

puts "FIGURE spare_groups_$level [llength $anchors]"
puts "FIGURE spare_groups_complete_$level $complete"
puts "FIGURE spare_cells_$level [dict size $spares]"
puts "FIGURE spare_flops_$level [llength $flops]"
puts [format "FIGURE spare_area_um2_%s %.1f" $level $area]
puts [format "FIGURE spare_reach_um_%s %.1f" $level $worst]
if {[llength $leaves] > 0} { puts [format "FIGURE spare_clock_leaf_um_%s %.1f" $level $leaf_worst] }
if {$misses > 0} {
  puts "SPARES FAIL $level: $misses misses"
  exit 1
}
puts "SPARES PASS $level: [llength $anchors] groups, [dict size $spares] cells"
