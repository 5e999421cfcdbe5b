# Runs after the clock tree is built (POST_CTS_TCL), before any timing repair.
#
# 1. The level's own SDC is read again with ::clock_tree_built set, so that clocks are
#    propagated and the port budgets count from the mean clock arrival at the registers
#    (the SDC's at_mean_arrival) as the tree has made it.
# 2. Clock pins named in CLOCK_LEADS (pairs of pin pattern and lead in ns) are moved
#    up their tree to about that lead ahead of the mean arrival at the flops of the
#    same clock, or with follow:CLOCK as far as the generated CLOCK's flops are late. A memory's read path is the binding one (clock to data about 5.6 ns of
#    7.143 with derates), while its address and data inputs have several ns to spare,
#    so memories lead by 0.5 ns. The top's axi_clk divider leads by the depth of the
#    axi_clk tree below it, so that axi_clk reaches its flops at the core_clk mean.
# 3. Setup and hold are repaired with the tree's real latencies, then legalized.
# Hook scripts are sourced inside a procedure: shared names carry '::'.

set ::clock_tree_built 1
read_sdc $::env(LEVEL_SDC)
read_sdc $::env(FLOW_SCAN_EN_SDC)
if {[info exists ::env(FLOW_EXTRA_SDC)] && $::env(FLOW_EXTRA_SDC) ne ""} {
  read_sdc $::env(FLOW_EXTRA_SDC)
}
estimate_parasitics -placement

proc ::cts_post_arrival {pin} {
  set a [get_property $pin arrival_max_rise]
  if {$a eq "" || $a eq "INF" || $a eq "-INF"} { return "" }
  return $a
}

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

set block [ord::get_db_block]

# GENERATED CLOCK TREES
# The tree builder finds no path from a clock generated on a mux output to its flops
# (CTS-0179) and leaves them all on the mux. The net of each pin in CTS_SOURCE_PINS
# gets a buffer tree here instead: its loads in groups of at most CTS_CLUSTER_SIZE by
# position, one buffer at each group's centre, level by level up to the pin.
proc ::cts_post_group_loads {net_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set loads {}
  foreach pin [get_pins -of_objects [get_nets $net_name] -filter "direction == input"] {
    set iterm [sta::sta_to_db_pin $pin]
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list [expr {$y / (40 * $dbu)}] $x $y $pin]
  }
  set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
  set size $::env(CTS_CLUSTER_SIZE)
  set groups {}
  for {set i 0} {$i < [llength $loads]} {incr i $size} {
    lappend groups [lrange $loads $i [expr {$i + $size - 1}]]
  }
  return [list $dbu $groups]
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
    puts "CTS-SOURCE: $source drives [llength [get_pins -of_objects [get_nets $source_net] -filter {direction == input}]] pins through $level levels"
  }
  estimate_parasitics -placement
}

# ROOT STAGE
# ROOT_INSERTION (clock, mean insertion in ns, delay cell) puts the insertion that is
# common to every sink into a chain of delay cells at the clock port, one cell at a
# time while the mean flop arrival stays more than half a cell short of the target.
if {[info exists ::env(ROOT_INSERTION)] && $::env(ROOT_INSERTION) ne ""} {
  lassign $::env(ROOT_INSERTION) root_clock root_target root_cell
  set root_bterm [$block findBTerm [get_full_name [get_property [get_clocks $root_clock] sources]]]
  set root_location [[$root_bterm getBBox] xMin]
  set root_y [[$root_bterm getBBox] yMin]
  set root_step 0.0
  for {set stage 0} {$stage < 16} {incr stage} {
    set mean [::cts_post_mean_register_arrival $root_clock]
    puts [format "ROOT-STAGE: %s stage %d mean flop arrival %.3f ns" $root_clock $stage $mean]
    if {$mean + $root_step / 2 >= $root_target} { break }
    insert_buffer -net [[$root_bterm getNet] getName] -buffer_cell $root_cell \
      -location [list [expr {$root_location / 1000.0 + 10}] [expr {$root_y / 1000.0}]] \
      -buffer_name "clock_root_delay_$stage" -net_name "clock_root_$stage"
    estimate_parasitics -placement
    set root_step [expr {[::cts_post_mean_register_arrival $root_clock] - $mean}]
  }
  puts [format "ROOT-STAGE: %s %d delay cells, mean flop arrival %.3f ns, target %.3f ns" \
    $root_clock $stage [::cts_post_mean_register_arrival $root_clock] $root_target]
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
    if {[string match "follow:*" $lead]} {
      # A divider's clock pin: its generated clock's flops move with it, so the pin
      # leads by as much as they are late of the master's mean.
      set generated [string range $lead 7 end]
      set target [expr {[::cts_post_arrival $sta_pin] - ([::cts_post_mean_register_arrival $generated] - $mean)}]
    } else {
      set target [expr {$mean - $lead}]
    }
    lappend lead_pins [list $iterm $sta_pin $clock $target]
    incr matched
  }
  if {!$matched} { error "cts_post: no clocked pin matches $pattern" }
}
foreach entry $lead_pins {
  lassign $entry iterm sta_pin clock target
  set pin_name [get_full_name $sta_pin]
  set net [$iterm getNet]
  set before [::cts_post_arrival $sta_pin]
  # Climb while the pin is late of the target and a buffer lies above.
  set chosen $net
  set arrival $before
  while {$arrival > $target} {
    set up [::cts_post_parent_net $chosen]
    if {$up eq ""} { break }
    lassign $up parent buffer
    if {[llength [$parent getITerms]] > 8} { break }
    set chosen $parent
    # The parent's arrival is that of the buffer's input pin.
    set arrival [::cts_post_arrival [get_pins "[$buffer getName]/A"]]
    if {$arrival eq ""} { break }
  }
  if {$chosen ne $net} {
    $iterm disconnect
    $iterm connect $chosen
    # A leaf buffer left without loads goes.
    while {[llength [$net getITerms]] == 1} {
      set driver [lindex [$net getITerms] 0]
      set dinst [$driver getInst]
      set dnet ""
      foreach in [$dinst getITerms] { if {[$in isInputSignal]} { set dnet [$in getNet] } }
      odb::dbInst_destroy $dinst
      odb::dbNet_destroy $net
      if {$dnet eq "" || $dnet eq "NULL" || $dnet eq $chosen} { break }
      set net $dnet
    }
    estimate_parasitics -placement
  }
  set after [::cts_post_arrival $sta_pin]
  puts [format "CLOCK-LEAD: %s clock %s target %.3f before %.3f after %.3f net %s" \
    $pin_name $clock $target $before $after [$chosen getName]]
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
