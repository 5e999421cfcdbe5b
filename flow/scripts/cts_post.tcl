# Clock tree finishing and repair, after the tree builder (POST_CTS_TCL). The SDC is
# read again with ::clock_tree_built set, so that clocks are propagated and the port
# budgets count from the tree's own mean arrival. A memory's read path binds (clock
# to data about 5.6 ns of 7.143), while its inputs have ns to spare, so memories lead
# the flop mean by 0.5 ns. Hook scripts are sourced inside a procedure: shared names
# carry '::'.

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
read_sdc $::env(FLOW_SCAN_EN_SDC)
if {[info exists ::env(FLOW_EXTRA_SDC)] && $::env(FLOW_EXTRA_SDC) ne ""} {
  read_sdc $::env(FLOW_EXTRA_SDC)
}
estimate_parasitics -placement

# A pin's clock arrival as sign-off measures insertion: the middle of its early and
# late arrival. With both corners loaded the early arrival is the fast corner's, so
# that middle mixes the corners and reads a deep tree about 30% short at the slow
# corner (runs r08 to r10). CLOCK_MEASURE = slow takes the slow corner alone: its late
# arrival, with the early one scaled from it by the derates' ratio (0.95 / 1.05).
# Every target and every arrival of a run is taken in the same measure.
set ::cts_post_measure [expr {[info exists ::env(CLOCK_MEASURE)] ? $::env(CLOCK_MEASURE) : "mixed"}]
if {$::cts_post_measure ni {mixed slow}} { error "cts_post: CLOCK_MEASURE is mixed or slow, not $::cts_post_measure" }
proc ::cts_post_arrival {pin} {
  set late [get_property $pin arrival_max_rise]
  if {$::cts_post_measure eq "slow"} {
    if {$late eq "" || $late eq "INF" || $late eq "-INF"} { return "" }
    return [expr {$late * (1.0 + 0.95 / 1.05) / 2.0}]
  }
  set early [get_property $pin arrival_min_rise]
  foreach a [list $late $early] {
    if {$a eq "" || $a eq "INF" || $a eq "-INF"} { return "" }
  }
  return [expr {($late + $early) / 2.0}]
}
puts "CLOCK-MEASURE: $::cts_post_measure"

# Mean arrival over the flops of a clock (memories left out).
proc ::cts_post_mean_register_arrival {clock} {
  set sum 0.0
  set n 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {![string match "sg13g2_*" [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    set a [::cts_post_arrival $pin]
    if {$a eq ""} { continue }
    set sum [expr {$sum + $a}]
    incr n
  }
  if {$n == 0} { error "cts_post: no register of clock $clock has an arrival" }
  return [expr {$sum / $n}]
}

# The net one buffer up the tree. Inverters and clock gates end the climb.
proc ::cts_post_parent_net {net} {
  set block [ord::get_db_block]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      foreach in [$inst getITerms] {
        if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
          set m [[$inst getMaster] getName]
          if {[string match "sg13g2_buf*" $m]} {
            return [list [$in getNet] $inst]
          }
        }
      }
    }
  }
  return ""
}

# A leaf buffer left without loads goes, and so on up the tree.
proc ::cts_post_drop_unloaded {net keep} {
  while {[llength [$net getITerms]] == 1} {
    set driver [lindex [$net getITerms] 0]
    set dinst [$driver getInst]
    set dnet ""
    foreach in [$dinst getITerms] { if {[$in isInputSignal]} { set dnet [$in getNet] } }
    odb::dbInst_destroy $dinst
    odb::dbNet_destroy $net
    if {$dnet eq "" || $dnet eq "NULL" || $dnet eq $keep} { break }
    set net $dnet
  }
}

# Buffers and nets that these steps add take names of different stems: the tool
# appends one counter to both, and a repeated stem gave a net the name of a buffer
# (run r13's first top), which sign-off's extraction left without parasitics.

# Takes out the buffer that drives a pin and nothing else, the pin going back to the
# buffer's input net.
proc ::cts_post_unbuffer {iterm} {
  set out_net [$iterm getNet]
  set cell [[$out_net getFirstOutput] getInst]
  if {[llength [$out_net getITerms]] != 2} { error "cts_post: [$cell getName] drives more than one pin" }
  set in_net [[$cell findITerm A] getNet]
  $iterm disconnect
  $iterm connect $in_net
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $out_net
  estimate_parasitics -placement
}

set block [ord::get_db_block]

# GENERATED CLOCK TREES
# The tree builder finds no path from a clock generated on a mux output to its flops
# (CTS-0179) and leaves them all on the mux. The net of each pin in CTS_SOURCE_PINS
# gets a buffer tree here instead: its loads cut into groups of at most
# CTS_CLUSTER_SIZE by halving the set across its longer side, again and again, one
# buffer at each group's centre, level by level up to the pin. Groups so cut stay
# compact: groups taken in row order (runs r08, r10) spanned up to 1.9 mm and gave
# 0.58 ns of port skew and 301 ps of clock slew.
proc ::cts_post_bisect {loads size} {
  if {[llength $loads] <= $size} { return [list $loads] }
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -integer -index $axis $loads]
  # Split on a whole number of groups, so that no group is left short.
  set groups [expr {([llength $loads] + $size - 1) / $size}]
  set cut [expr {min([llength $loads], (($groups + 1) / 2) * $size)}]
  return [concat [::cts_post_bisect [lrange $loads 0 [expr {$cut - 1}]] $size] \
    [::cts_post_bisect [lrange $loads $cut end] $size]]
}
proc ::cts_post_group_loads {net_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list [get_full_name $pin] $x $y $pin]
  }
  return [list $dbu [::cts_post_bisect [lsort -index 0 $loads] $::env(CTS_CLUSTER_SIZE)]]
}
if {[info exists ::env(CTS_SOURCE_PINS)] && $::env(CTS_SOURCE_PINS) ne ""} {
  foreach source $::env(CTS_SOURCE_PINS) {
    set source_net [get_full_name [get_nets -of_objects [get_pins $source]]]
    set level 0
    while {[llength [get_pins -of_objects [get_nets $source_net] -filter "direction == input"]] > $::env(CTS_CLUSTER_SIZE)} {
      lassign [::cts_post_group_loads $source_net] dbu groups
      set index 0
      foreach group $groups {
        set xs [lmap load $group { lindex $load 1 }]
        set ys [lmap load $group { lindex $load 2 }]
        set x [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / double($dbu)}]
        set y [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($dbu)}]
        insert_buffer -net $source_net -load_pins [lmap load $group { lindex $load 3 }] \
          -buffer_cell sg13g2_buf_8 -location [list $x $y] \
          -buffer_name "clock_tree_${level}_$index" -net_name "clock_tree_${level}_$index"
        incr index
      }
      incr level
    }
    # The source pin, a mux's output, drives one strong buffer beside it, which drives
    # the tree's top level (in run r11's trial the mux drove 140 fF at 0.47 ns of slew).
    if {[info exists ::env(CTS_SOURCE_DRIVER)] && $::env(CTS_SOURCE_DRIVER) ne ""} {
      lassign [[[sta::sta_to_db_pin [get_pins $source]] getInst] getLocation] sx sy
      set dbu [[ord::get_db_block] getDbUnitsPerMicron]
      insert_buffer -net $source_net -buffer_cell $::env(CTS_SOURCE_DRIVER) \
        -location [list [expr {$sx / double($dbu)}] [expr {$sy / double($dbu)}]] \
        -buffer_name "clock_tree_root" -net_name "clock_tree_root"
      set source_net [get_full_name [get_nets -of_objects [get_pins $source]]]
    }
    puts "CTS-SOURCE: $source drives [llength [get_pins -of_objects [get_nets $source_net] -filter {direction == input}]] pins through $level levels"
  }
  estimate_parasitics -placement
}

# ROOT STAGE
# ROOT_INSERTION (clock, mean insertion in ns, delay cell, and optionally a driver
# cell) puts the insertion that is common to every sink into a chain of delay cells at
# the clock port, one cell at a time while the mean flop arrival stays more than half a
# cell short of the target. The driver, the first cell in, drives the tree, so that no
# delay cell drives the trunk (run r08). The tree builder roots its tree near the
# middle of the band, 1.2 mm and more from the port: the driver reaches each of its
# loads through a repeater every CLOCK_FEED_STEP_UM, as the fed pins do. In run r11's
# trial the driver drove that wire alone, and global routing's repair put a buffer
# 1.25 mm out, which moved the flops' arrival by 0.4 ns at the fast corner between the
# tree step's estimate and global routing.
proc ::cts_post_repeat {net_name cell step prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [$block findNet $net_name]
  lassign [[[$net getFirstOutput] getInst] getLocation] dx dy
  set count 0
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] lx ly
    set distance [expr {(abs($lx - $dx) + abs($ly - $dy)) / double($dbu)}]
    set repeaters [expr {int(ceil($distance / $step)) - 1}]
    # From the load back to the driver, each repeater driving the one after it.
    set load $pin
    for {set k $repeaters} {$k >= 1} {incr k -1} {
      set x [expr {($dx + ($lx - $dx) * $k / double($repeaters + 1)) / $dbu}]
      set y [expr {($dy + ($ly - $dy) * $k / double($repeaters + 1)) / $dbu}]
      insert_buffer -net [get_full_name [get_nets -of_objects $load]] -load_pins $load -buffer_cell $cell \
        -location [list $x $y] -buffer_name "${prefix}_$count" -net_name "${prefix}_$count"
      set buffer [[[[sta::sta_to_db_pin $load] getNet] getFirstOutput] getInst]
      set load [get_pins "[$buffer getName]/A"]
      incr count
    }
  }
  estimate_parasitics -placement
  return $count
}
if {[info exists ::env(ROOT_INSERTION)] && $::env(ROOT_INSERTION) ne ""} {
  lassign $::env(ROOT_INSERTION) root_clock root_target root_cell root_driver
  set root_bterm [$block findBTerm [get_full_name [get_property [get_clocks $root_clock] sources]]]
  set root_location [[$root_bterm getBBox] xMin]
  set root_y [[$root_bterm getBBox] yMin]
  set root_step 0.0
  for {set stage 0} {$stage < 40} {incr stage} {
    set mean [::cts_post_mean_register_arrival $root_clock]
    puts [format "ROOT-STAGE: %s stage %d mean flop arrival %.3f ns" $root_clock $stage $mean]
    if {$mean + $root_step / 2 >= $root_target} { break }
    set cell [expr {$stage == 0 && $root_driver ne "" ? $root_driver : $root_cell}]
    insert_buffer -net [[$root_bterm getNet] getName] -buffer_cell $cell \
      -location [list [expr {$root_location / 1000.0 + 10}] [expr {$root_y / 1000.0}]] \
      -buffer_name "clock_root_delay_$stage" -net_name "clock_root_$stage"
    estimate_parasitics -placement
    if {$stage == 0 && $root_driver ne ""} {
      # The tool appends a number to the names given: the driver is the port's load.
      set driver_inst [[lindex [[$root_bterm getNet] getITerms] 0] getInst]
      set trunk_net [[[$driver_inst findITerm X] getNet] getName]
      set trunk [::cts_post_repeat $trunk_net $root_driver $::env(CLOCK_FEED_STEP_UM) clock_root_trunk]
      puts [format "ROOT-STAGE: %s driver %s with %d trunk repeaters" $root_clock $root_driver $trunk]
      # The driver and its trunk are not a step of the delay chain.
      set mean [::cts_post_mean_register_arrival $root_clock]
    }
    set root_step [expr {[::cts_post_mean_register_arrival $root_clock] - $mean}]
  }
  puts [format "ROOT-STAGE: %s %d delay cells, mean flop arrival %.3f ns, target %.3f ns" \
    $root_clock $stage [::cts_post_mean_register_arrival $root_clock] $root_target]
}

# FED PINS
# CLOCK_FEEDS (pin pattern, insertion behind the pin in ns, or follow:CLOCK for a
# divider) takes a partition's or a divider's clock pin off the tree and feeds it from
# the clock port by a chain of its own: a repeater every CLOCK_FEED_STEP_UM along the
# band, then delay cells at the pin until the pin arrives the insertion behind it
# ahead of the flop mean, so that the flops behind it land on that mean. A divider's
# lead may be capped, follow:CLOCK:MAX, where the pin is itself a register that its
# master's skew limit holds (in shift, the divider is a core_clk scan flop).
proc ::cts_post_feed {sta_pin source_net target} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $sta_pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $source_net
  ::cts_post_drop_unloaded $old_net $source_net
  estimate_parasitics -placement
  set pin_box [$iterm getBBox]
  set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set py [expr {[$pin_box yMax] / double($dbu) + $::env(CLOCK_FEED_OFFSET_UM)}]
  set root [lindex [$source_net getBTerms] 0]
  set rx [expr {[[$root getBBox] xMax] / double($dbu) + 10.0}]
  set name [string map {/ _} [get_full_name $sta_pin]]

  # Repeaters from the pin back to the port, each driving the one after it.
  set load $sta_pin
  set x $px
  set stage 0
  while {1} {
    insert_buffer -net [$source_net getName] -load_pins $load -buffer_cell $::env(CLOCK_FEED_CELL) \
      -location [list $x $py] -buffer_name "clock_feed_${name}_$stage" -net_name "clock_feed_${name}_$stage"
    estimate_parasitics -placement
    # The new buffer drives the load; its name carries a number that the tool appends.
    set buffer [[[[sta::sta_to_db_pin $load] getNet] getFirstOutput] getInst]
    set load [get_pins "[$buffer getName]/A"]
    incr stage
    if {$x <= $rx} { break }
    set x [expr {max($rx, $x - $::env(CLOCK_FEED_STEP_UM))}]
  }
  estimate_parasitics -placement

  # Delay cells at the pin while it is early of the target by more than half a cell.
  set step 0.0
  for {set pad 0} {$pad < 40} {incr pad} {
    set arrival [::cts_post_arrival $sta_pin]
    if {$arrival + $step / 2 >= $target} { break }
    set net [get_full_name [get_nets -of_objects $sta_pin]]
    insert_buffer -net $net -load_pins $sta_pin -buffer_cell $::env(CLOCK_FEED_DELAY_CELL) \
      -location [list $px $py] -buffer_name "clock_feed_${name}_delay_$pad" -net_name "clock_feed_${name}_delay_$pad"
    estimate_parasitics -placement
    set step [expr {[::cts_post_arrival $sta_pin] - $arrival}]
  }
  puts [format "CLOCK-FEED: %s %d repeaters %d delay cells target %.3f arrival %.3f" \
    [get_full_name $sta_pin] $stage $pad $target [::cts_post_arrival $sta_pin]]
}
if {[info exists ::env(CLOCK_FEEDS)] && $::env(CLOCK_FEEDS) ne ""} {
  set feeds {}
  foreach {pattern insertion} $::env(CLOCK_FEEDS) {
    set pins [get_pins -hierarchical $pattern]
    if {![llength $pins]} { error "cts_post: no pin matches $pattern" }
    foreach sta_pin $pins {
      set clocks [get_property $sta_pin clocks]
      if {[llength $clocks] != 1} { error "cts_post: [get_full_name $sta_pin] has [llength $clocks] clocks" }
      set clock [get_property $clocks full_name]
      if {[string match "follow:*" $insertion]} {
        # A divider's clock pin: its generated clock's flops lie behind it by the depth
        # of their own tree.
        lassign [split [string range $insertion 7 end] :] generated cap
        set insertion [expr {[::cts_post_mean_register_arrival $generated] - [::cts_post_arrival $sta_pin]}]
        puts [format "CLOCK-FEED: %s tree depth behind it %.3f ns" [get_full_name $sta_pin] $insertion]
        if {$cap ne ""} { set insertion [expr {min($insertion, $cap)}] }
      }
      set target [expr {[::cts_post_mean_register_arrival $clock] - $insertion}]
      lappend feeds [list $sta_pin $clock $target $insertion]
    }
  }
  foreach feed $feeds {
    lassign $feed sta_pin clock target
    set port [get_full_name [get_property [get_clocks $clock] sources]]
    ::cts_post_feed $sta_pin [[$block findBTerm $port] getNet] $target
  }
}

# A leaf behind a clock gate would gate the moved pin's clock too.
proc ::cts_post_gated {net} {
  while {[set up [::cts_post_parent_net $net]] ne ""} {
    set net [lindex $up 0]
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [string match "*lgcp*" [[[$driver getInst] getMaster] getName]]}]
}

# Mean flop arrival of a clock behind its clock gates and on its free branches.
proc ::cts_post_gated_means {clock} {
  set sums {0.0 0.0}
  set counts {0 0}
  set verdicts [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {![string match "sg13g2_*" [get_property [get_cells -of_objects $pin] ref_name]]} { continue }
    set a [::cts_post_arrival $pin]
    if {$a eq ""} { continue }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {![dict exists $verdicts [$net getName]]} { dict set verdicts [$net getName] [::cts_post_gated $net] }
    set kind [dict get $verdicts [$net getName]]
    lset sums $kind [expr {[lindex $sums $kind] + $a}]
    lset counts $kind [expr {[lindex $counts $kind] + 1}]
  }
  if {[lindex $counts 0] == 0 || [lindex $counts 1] == 0} { error "cts_post: $clock has no flops on free or gated branches" }
  return [list [expr {[lindex $sums 1] / [lindex $counts 1]}] [expr {[lindex $sums 0] / [lindex $counts 0]}]]
}

# LEADING PINS
# Each pin with its clock and target, taken before any pin moves.
set lead_pins {}
foreach {pattern lead} $::env(CLOCK_LEADS) {
  set matched 0
  foreach sta_pin [get_pins -hierarchical $pattern] {
    set pin_name [get_full_name $sta_pin]
    set clocks [get_property $sta_pin clocks]
    # The memories' BIST clocks are tied off.
    if {[llength $clocks] == 0} { continue }
    if {[llength $clocks] != 1} { error "cts_post: $pin_name has [llength $clocks] clocks" }
    set clock [get_property $clocks full_name]
    set iterm [sta::sta_to_db_pin $sta_pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "cts_post: $pin_name is not connected" }
    set mean [::cts_post_mean_register_arrival $clock]
    if {[string match "through:*" $lead]} {
      # A test clock mux's input: in test mode the other clock's tree behind the mux
      # carries this clock, so the pin leads by that tree's depth from the mux output,
      # and by a further lead in ns if one follows the clock (through:CLOCK:LEAD).
      lassign [split [string range $lead 8 end] :] other extra
      if {$extra eq ""} { set extra 0.0 }
      set output [get_pins -of_objects [get_cells -of_objects $sta_pin] -filter "direction == output"]
      set depth [expr {[::cts_post_mean_register_arrival $other] - [::cts_post_arrival $output]}]
      set target [expr {$mean - $depth - $extra}]
    } elseif {$lead eq "ungated"} {
      # A clock gate's pin: its flops are late of the free ones by the gate's delay, so
      # the pin leads by that difference.
      if {![info exists gated_means($clock)]} { set gated_means($clock) [::cts_post_gated_means $clock] }
      lassign $gated_means($clock) gated free
      puts [format "CLOCK-GATES: %s gated flops %.3f free flops %.3f" $clock $gated $free]
      set target [expr {[::cts_post_arrival $sta_pin] - ($gated - $free)}]
    } else {
      set target [expr {$mean - $lead}]
    }
    lappend lead_pins [list $iterm $sta_pin $clock $target]
    incr matched
  }
  if {!$matched} { error "cts_post: no clocked pin matches $pattern" }
}
# The clock's tree nets below the port, each with its driver's output arrival, place,
# load count, and whether a clock gate lies above it.
proc ::cts_post_tree_nets {clock} {
  set nets [dict create]
  set queue {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} { lappend queue [$iterm getNet] }
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} { continue }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "sg13g2_buf*" [[[$driver getInst] getMaster] getName]]} { continue }
    set arrival [::cts_post_arrival [get_pins "[[$driver getInst] getName]/X"]]
    if {$arrival eq ""} { continue }
    lassign [[$driver getInst] getLocation] x y
    set loads [expr {[llength [$net getITerms]] - 1}]
    dict set nets [$net getName] [list $arrival $x $y $loads [::cts_post_gated $net]]
    set up [::cts_post_parent_net $net]
    if {$up ne ""} { lappend queue [lindex $up 0] }
  }
  return $nets
}

# Each pin moves to a net of its own clock's tree. By default it climbs: while the pin
# is late of the target and a buffer lies above, it takes the net one buffer up, until
# a net has no room under the fanout limit. With CLOCK_LEAD_SEARCH_UM it takes,
# among the free nets of its clock with room whose driver lies within that distance,
# the one whose arrival lies nearest the target, 0.05 ns of arrival weighing as much
# as 100 um of wire. At the top the tree builder clocks the memories from delay chains
# along the band, and the axi_clk tree's upper buffers stand at the middle of their
# flops: in run r11's trials the climb took a memory and the axi_clk mux onto chains
# 1.3 mm away, whose wire the placement estimate hid and global routing showed
# (2.6 ns late), or, held within 400 um, left them where they were.
set lead_search [expr {[info exists ::env(CLOCK_LEAD_SEARCH_UM)] && $::env(CLOCK_LEAD_SEARCH_UM) ne ""}]
set dbu [$block getDbUnitsPerMicron]
foreach entry $lead_pins {
  lassign $entry iterm sta_pin clock target
  set pin_name [get_full_name $sta_pin]
  set net [$iterm getNet]
  set before [::cts_post_arrival $sta_pin]
  set chosen $net
  if {$lead_search} {
    if {![info exists tree_nets($clock)]} { set tree_nets($clock) [::cts_post_tree_nets $clock] }
    # A memory's pins lie along its edge: the pin's own place counts.
    set pin_box [$iterm getBBox]
    set px [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set py [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best_cost 1e30
    dict for {name info} $tree_nets($clock) {
      lassign $info arrival x y loads gated
      if {$gated} { continue }
      # A net that an earlier move left without loads is gone.
      set candidate [$block findNet $name]
      if {$candidate eq "NULL"} { continue }
      set distance [expr {(abs($x - $px) + abs($y - $py)) / double($dbu)}]
      if {$distance > $::env(CLOCK_LEAD_SEARCH_UM)} { continue }
      if {$name ne [$net getName] && $loads >= 8} { continue }
      set cost [expr {abs($arrival - $target) / 0.05 + $distance / 100.0}]
      if {$cost < $best_cost} { set best_cost $cost; set chosen $candidate }
    }
    if {$chosen ne $net} {
      set info [dict get $tree_nets($clock) [$chosen getName]]
      dict set tree_nets($clock) [$chosen getName] [lreplace $info 3 3 [expr {[lindex $info 3] + 1}]]
    }
  } else {
    set arrival $before
    while {$arrival > $target} {
      set up [::cts_post_parent_net $chosen]
      if {$up eq ""} { break }
      lassign $up parent buffer
      if {[llength [$parent getITerms]] > 8} { break }
      # The climb ends below a port's net, which carries the pin's whole load at the
      # slew that the level above gives it: in run r13's first pass the lane mux took
      # the partition's clock pin net, where sign-off read its delay 0.28 ns off the
      # tree step's estimate and the shift hold of a slip synchronizer at -0.18 ns.
      if {[llength [$parent getBTerms]]} { break }
      set chosen $parent
      # The parent's arrival is that of the buffer's input pin.
      set arrival [::cts_post_arrival [get_pins "[$buffer getName]/A"]]
      if {$arrival eq ""} { break }
    }
  }
  if {$chosen ne $net} {
    $iterm disconnect
    $iterm connect $chosen
    ::cts_post_drop_unloaded $net $chosen
    estimate_parasitics -placement
  }
  set after [::cts_post_arrival $sta_pin]
  # With CLOCK_LEAD_PAD_CELL, a pin that no tree net brings to its target, early, gets
  # cells of that kind ahead of it, one at a time, while each brings it nearer. In run
  # r12 the clock gate of a register bus stage had no later net within reach and
  # stayed 0.21 ns early; its 54 flops were the top's earliest by 0.17 ns.
  set pads 0
  if {[info exists ::env(CLOCK_LEAD_PAD_CELL)] && $::env(CLOCK_LEAD_PAD_CELL) ne ""} {
    while {$pads < 8 && $after < $target} {
      lassign [[$iterm getInst] getLocation] lx ly
      insert_buffer -net [get_full_name [get_nets -of_objects $sta_pin]] -load_pins $sta_pin \
        -buffer_cell $::env(CLOCK_LEAD_PAD_CELL) -location [list [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]] \
        -buffer_name "clock_lead_pad" -net_name "clock_lead_pad_net"
      estimate_parasitics -placement
      set padded [::cts_post_arrival $sta_pin]
      if {abs($padded - $target) >= abs($after - $target)} {
        ::cts_post_unbuffer $iterm
        break
      }
      set after $padded
      incr pads
    }
  }
  puts [format "CLOCK-LEAD: %s clock %s target %.3f before %.3f after %.3f net %s pads %d" \
    $pin_name $clock $target $before $after [$chosen getName] $pads]
}

# BALANCED PINS
# Clock pins named in CLOCK_BALANCE that the tree left early or late move to the leaf
# net of their clock whose arrival lies nearest the clock's mean flop arrival, among
# leaves with room under the fanout limit, the nearest such leaf first.
proc ::cts_post_leaf_nets {clock} {
  set leaves [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { continue }
    set a [::cts_post_arrival $pin]
    if {$a eq ""} { continue }
    dict set leaves [[$iterm getNet] getName] $a
  }
  return $leaves
}
if {[info exists ::env(CLOCK_BALANCE)] && $::env(CLOCK_BALANCE) ne ""} {
  foreach pattern $::env(CLOCK_BALANCE) {
    set pins [get_pins -hierarchical $pattern]
    if {![llength $pins]} { error "cts_post: no clock pin matches $pattern" }
    foreach sta_pin $pins {
      set clocks [get_property $sta_pin clocks]
      if {[llength $clocks] != 1} { error "cts_post: [get_full_name $sta_pin] has [llength $clocks] clocks" }
      set clock [get_property $clocks full_name]
      set mean [::cts_post_mean_register_arrival $clock]
      set iterm [sta::sta_to_db_pin $sta_pin]
      lassign [[$iterm getInst] getLocation] px py
      set before [::cts_post_arrival $sta_pin]
      set best ""
      set best_cost 1e30
      dict for {name arrival} [::cts_post_leaf_nets $clock] {
        set net [$block findNet $name]
        if {$net eq [$iterm getNet] || [llength [$net getITerms]] > 7 || [::cts_post_gated $net]} { continue }
        set driver ""
        foreach term [$net getITerms] { if {[$term isOutputSignal]} { set driver $term } }
        if {$driver eq ""} { continue }
        lassign [[$driver getInst] getLocation] dx dy
        # 0.05 ns of arrival weighs as much as 100 um of wire.
        set cost [expr {abs($arrival - $mean) / 0.05 + (abs($dx - $px) + abs($dy - $py)) / 100000.0}]
        if {$cost < $best_cost} { set best_cost $cost; set best $net }
      }
      if {$best eq ""} { error "cts_post: no leaf of $clock can take [get_full_name $sta_pin]" }
      set old_net [$iterm getNet]
      $iterm disconnect
      $iterm connect $best
      ::cts_post_drop_unloaded $old_net $best
      estimate_parasitics -placement
      puts [format "CLOCK-BALANCE: %s clock %s mean %.3f before %.3f after %.3f net %s" \
        [get_full_name $sta_pin] $clock $mean $before [::cts_post_arrival $sta_pin] [$best getName]]
    }
  }
}

# FAR SINKS
# With CLOCK_LEAF_MAX_UM, the sinks of a tree net that lie farther than that from its
# driver get a buffer of their own at their centre, one on each side of the driver, so
# that the net's wire stays short enough for the clock slew limit. In run r11 the tree
# builder left a leaf of a register bus stage's gated clock with one flop 1.06 mm from
# its driver, 193 ps of clock slew at the typical corner against 150.
if {[info exists ::env(CLOCK_LEAF_MAX_UM)] && $::env(CLOCK_LEAF_MAX_UM) ne ""} {
  set dbu [$block getDbUnitsPerMicron]
  set limit [expr {$::env(CLOCK_LEAF_MAX_UM) * $dbu}]
  set split 0
  foreach clock [get_clocks *] {
    dict for {name info} [::cts_post_tree_nets [get_property $clock full_name]] {
      lassign $info arrival dx dy
      set net [$block findNet $name]
      if {$net eq "NULL"} { continue }
      # Leaves only: a trunk's branches are balanced by the tree builder.
      set leaf 1
      foreach term [$net getITerms] {
        if {[$term isInputSignal] && [string match "sg13g2_buf*" [[[$term getInst] getMaster] getName]]} { set leaf 0 }
      }
      if {!$leaf} { continue }
      set sides [dict create]
      foreach term [$net getITerms] {
        if {![$term isInputSignal]} { continue }
        set box [$term getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        if {abs($x - $dx) + abs($y - $dy) <= $limit} { continue }
        dict lappend sides [expr {$x < $dx ? "west" : "east"}] [list $x $y [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]]
      }
      dict for {side far} $sides {
        set xs [lmap f $far { lindex $f 0 }]
        set ys [lmap f $far { lindex $f 1 }]
        set cx [expr {([tcl::mathop::+ {*}$xs] / [llength $xs]) / double($dbu)}]
        set cy [expr {([tcl::mathop::+ {*}$ys] / [llength $ys]) / double($dbu)}]
        insert_buffer -net [get_full_name [get_nets -of_objects [lindex $far 0 2]]] \
          -load_pins [lmap f $far { lindex $f 2 }] -buffer_cell $::env(CLOCK_FEED_CELL) -location [list $cx $cy] \
          -buffer_name "clock_far_$split" -net_name "clock_far_net_$split"
        # The new buffer takes its input from the net ahead of the leaf's driver where
        # that net has room, so that the far sinks keep the leaf's depth: behind the
        # leaf's driver, run r12's far sinks came 0.17 to 0.31 ns after the top's mean,
        # the latest of its flops.
        set far_pin [sta::sta_to_db_pin [lindex $far 0 2]]
        set far_buffer [[[$far_pin getNet] getFirstOutput] getInst]
        set leaf_driver [[$net getFirstOutput] getInst]
        set leaf_input [$leaf_driver findITerm A]
        # Where that net is full, a free tree net of the same arrival takes it, the
        # nearest to the sinks, 0.05 ns of arrival weighing as much as the leaf limit
        # of wire (at 100 um, the buffer of a far sink nearby, one stage late, won).
        set sibling ""
        if {$leaf_input ne "NULL" && [string match "sg13g2_buf*" [[$leaf_driver getMaster] getName]]} {
          set parent [$leaf_input getNet]
          if {$parent ne "NULL" && [llength [$parent getITerms]] >= 8} {
            set wanted [::cts_post_arrival [get_pins "[$leaf_driver getName]/A"]]
            set best_cost 1e30
            set best ""
            if {$wanted ne "" && ![::cts_post_gated $net]} {
              dict for {other other_info} [::cts_post_tree_nets [get_property $clock full_name]] {
                lassign $other_info other_arrival ox oy other_loads other_gated
                set candidate [$block findNet $other]
                if {$other_gated || $candidate eq "NULL" || [llength [$candidate getITerms]] >= 8} { continue }
                set cost [expr {abs($other_arrival - $wanted) / 0.05 + \
                  (abs($ox - $cx * $dbu) + abs($oy - $cy * $dbu)) / double($limit)}]
                if {$cost < $best_cost} { set best_cost $cost; set best $candidate }
              }
            }
            set parent $best
          }
          if {$parent ne "" && $parent ne "NULL"} {
            set far_input [$far_buffer findITerm A]
            $far_input disconnect
            $far_input connect $parent
            estimate_parasitics -placement
            set sibling " from [$parent getName]"
          }
        }
        puts [format "CLOCK-FAR: %s %d sinks %s of the driver, buffered at (%.0f, %.0f)%s" $name [llength $far] $side $cx $cy $sibling]
        incr split
      }
    }
  }
  estimate_parasitics -placement
}

# FEED TRIM
# The fed chains' delay cells are placed on one spot and legalization spreads them:
# in run r12 each came out about 8.5 ps slower than the estimate it was counted
# with, and the leads, balanced pins and far-sink buffers moved the flop mean after
# the chains were built, so that the partitions' pins landed from 0.05 to 0.34 ns
# ahead of the top's flop mean. Once everything is placed and legalized, each fed pin
# is measured again against the flop mean of that moment, and loses the delay cell
# ahead of it while late, or gains one while early, as long as each step brings it
# nearer. The flop mean is taken with the level's clock wire estimate, which read run
# r12's mean within 0.011 ns of extraction. The pins are taken with CLOCK_FEED_RC
# (ohm and farad per um, in the units of set_wire_rc): the chains' long wires run on
# Metal3 under the tree's non-default rule, whose doubled spacing gave them about
# 0.73 ohm and 0.12 fF per um in run r12's extraction, against the Metal4 estimate's
# 0.63 ohm and 0.166 fF; with the estimate, the pins behind more repeaters read up to
# 0.17 ns late of extraction, with CLOCK_FEED_RC within 0.03 to 0.08 ns early of it.
if {[info exists feeds] && [llength $feeds]} {
  detailed_placement
  estimate_parasitics -placement
  set trims {}
  foreach feed $feeds {
    lassign $feed sta_pin clock old_target insertion
    lappend trims [list $sta_pin [expr {[::cts_post_mean_register_arrival $clock] - $insertion}]]
  }
  if {[info exists ::env(CLOCK_FEED_RC)] && $::env(CLOCK_FEED_RC) ne ""} {
    lassign $::env(CLOCK_FEED_RC) feed_r feed_c
    set_wire_rc -clock -resistance $feed_r -capacitance $feed_c
    estimate_parasitics -placement
  }
  foreach trim $trims {
    lassign $trim sta_pin target
    set iterm [sta::sta_to_db_pin $sta_pin]
    set name [string map {/ _} [get_full_name $sta_pin]]
    set start [::cts_post_arrival $sta_pin]
    set removed 0
    set added 0
    # One delay cell at a time, kept only if it brings the pin nearer its target.
    for {set round 0} {$round < 40} {incr round} {
      set arrival [::cts_post_arrival $sta_pin]
      set out_net [$iterm getNet]
      set cell [[$out_net getFirstOutput] getInst]
      set own [string match "clock_feed_${name}_delay_*" [$cell getName]]
      if {$arrival > $target && $own && [llength [$out_net getITerms]] == 2 && $added == 0} {
        set in_net [[$cell findITerm A] getNet]
        set kept [list [$cell getMaster] [$cell getLocation]]
        ::cts_post_unbuffer $iterm
        set trimmed [::cts_post_arrival $sta_pin]
        if {abs($trimmed - $target) >= abs($arrival - $target)} {
          lassign $kept master location
          insert_buffer -net [get_full_name [get_nets -of_objects $sta_pin]] -load_pins $sta_pin \
            -buffer_cell [$master getName] -location [lmap v $location { expr {$v / double($dbu)} }] \
            -buffer_name "clock_feed_${name}_delay_trim" -net_name "clock_feed_${name}_trim_net"
          estimate_parasitics -placement
          break
        }
        incr removed
      } elseif {$arrival < $target && $removed == 0} {
        lassign [$cell getLocation] cx cy
        insert_buffer -net [get_full_name [get_nets -of_objects $sta_pin]] -load_pins $sta_pin \
          -buffer_cell $::env(CLOCK_FEED_DELAY_CELL) -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
          -buffer_name "clock_feed_${name}_delay_trim" -net_name "clock_feed_${name}_trim_net"
        estimate_parasitics -placement
        if {abs([::cts_post_arrival $sta_pin] - $target) >= abs($arrival - $target)} {
          ::cts_post_unbuffer $iterm
          break
        }
        incr added
      } else {
        break
      }
    }
    puts [format "CLOCK-FEED-TRIM: %s target %.3f arrival %.3f, %d delay cells removed, %d added, arrival %.3f" \
      [get_full_name $sta_pin] $target $start $removed $added [::cts_post_arrival $sta_pin]]
  }
  source $::env(LAYER_PARASITICS_FILE)
  detailed_placement
  estimate_parasitics -placement
  foreach trim $trims {
    lassign $trim sta_pin target
    puts [format "CLOCK-FEED-TRIM: %s after legalization %.3f (level's estimate)" [get_full_name $sta_pin] [::cts_post_arrival $sta_pin]]
  }
}

estimate_parasitics -placement
report_clock_latency -include_internal_latency
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
