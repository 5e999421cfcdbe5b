# ECO on a routed database (RUN_SCRIPT of the ECO flow variant). ECO_EDITS lists the
# edits, each a kind and its words:
#   pin PATTERN CELL        one cell ahead of the one pin that PATTERN matches
#   driver PIN CELL         one cell behind the output PIN, driving all its loads
#   split PIN MAX CELL      the gate loads of the net that output PIN drives cut into
#                           groups of at most MAX along x, each behind a cell of its
#                           own; a diode goes with the group of its nearest gate
#   diode PATTERN           an antenna diode (sg13g2_antennanp) beside the one input pin
#                           that PATTERN matches, on its net; for a gate that the kit's
#                           deck passes and the strict deck does not, as the diode
#                           that repair_antennas would not place
#   size PATTERN CELL       the one instance that PATTERN matches becomes CELL, a cell of
#                           the same function and pins with more drive; it may move in
#                           legalization, and its nets are routed again
# New cells stand beside the pin, the driver or the group's centre. The cells already
# placed are locked while the new ones are legalized; fill cells are taken out first
# and put back after. The nets that the edits cut lose their wires, and only those are
# routed again, by an incremental global route and the detailed router. The result is
# written as 6_1_fill.odb, from which the flow's final report and GDS stages run.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {![info exists ::env(ECO_EDITS)] || ![llength $::env(ECO_EDITS)]} {
  error "eco: ECO_EDITS lists no edit"
}

proc ::eco_one_pin {pattern} {
  set pins [get_pins -hierarchical $pattern]
  if {[llength $pins] != 1} { error "eco: $pattern matches [llength $pins] pins, not one" }
  return [lindex $pins 0]
}
proc ::eco_centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs]) / $dbu}] \
    [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys]) / $dbu}]]
}
proc ::eco_sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

remove_fillers
global_route -start_incremental

set placed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
    lappend placed $inst
  }
}

set touched {}
set count 0
set edits $::env(ECO_EDITS)
while {[llength $edits]} {
  set kind [lindex $edits 0]
  switch -- $kind {
    pin {
      lassign $edits kind pattern cell
      set edits [lrange $edits 3 end]
      set pin [::eco_one_pin $pattern]
      set iterm [sta::sta_to_db_pin $pin]
      set old_net [$iterm getNet]
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin -buffer_cell $cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name "eco_cell_$count" -net_name "eco_net_$count"
      lappend touched $old_net [$iterm getNet]
      puts "ECO: $cell ahead of [get_full_name $pin], net [$old_net getName]"
      incr count
    }
    driver {
      lassign $edits kind pattern cell
      set edits [lrange $edits 3 end]
      set pin [::eco_one_pin $pattern]
      set iterm [sta::sta_to_db_pin $pin]
      set old_net [$iterm getNet]
      set loads [lmap term [$old_net getITerms] { if {$term eq $iterm} continue; ::eco_sta_pin $term }]
      lassign [[$iterm getInst] getLocation] x y
      insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $loads -buffer_cell $cell \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name "eco_cell_$count" -net_name "eco_net_$count"
      lappend touched $old_net [[sta::sta_to_db_pin [lindex $loads 0]] getNet]
      puts "ECO: $cell behind [get_full_name $pin], [llength $loads] loads, net [$old_net getName]"
      incr count
    }
    split {
      lassign $edits kind pattern limit cell
      set edits [lrange $edits 4 end]
      set pin [::eco_one_pin $pattern]
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      set gates {}
      set diodes {}
      foreach term [$net getITerms] {
        if {$term eq $iterm || ![$term isInputSignal]} { continue }
        if {[string match "*antenna*" [[[$term getInst] getMaster] getName]]} {
          lappend diodes $term
        } else {
          lappend gates [list [lindex [[$term getInst] getLocation] 0] $term]
        }
      }
      set gates [lmap g [lsort -integer -index 0 $gates] { lindex $g 1 }]
      set groups {}
      for {set i 0} {$i < [llength $gates]} {incr i $limit} {
        lappend groups [lrange $gates $i [expr {$i + $limit - 1}]]
      }
      # Each diode joins the group of its nearest gate.
      foreach diode $diodes {
        lassign [[$diode getInst] getLocation] dx dy
        set best 0
        set best_distance 1e30
        for {set g 0} {$g < [llength $groups]} {incr g} {
          foreach gate [lindex $groups $g] {
            lassign [[$gate getInst] getLocation] gx gy
            set distance [expr {abs($gx - $dx) + abs($gy - $dy)}]
            if {$distance < $best_distance} { set best_distance $distance; set best $g }
          }
        }
        lset groups $best [concat [lindex $groups $best] [list $diode]]
      }
      lappend touched $net
      foreach group $groups {
        insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins [lmap term $group { ::eco_sta_pin $term }] \
          -buffer_cell $cell -location [::eco_centre $group] -buffer_name "eco_cell_$count" -net_name "eco_net_$count"
        lappend touched [[lindex $group 0] getNet]
        incr count
      }
      puts "ECO: [llength $gates] gates and [llength $diodes] diodes of net [$net getName] behind [llength $groups] cells $cell"
    }
    diode {
      lassign $edits kind pattern
      set edits [lrange $edits 2 end]
      set pin [::eco_one_pin $pattern]
      set iterm [sta::sta_to_db_pin $pin]
      if {![$iterm isInputSignal]} { error "eco: diode at [get_full_name $pin], which is no input" }
      set net [$iterm getNet]
      set master [[ord::get_db] findMaster sg13g2_antennanp]
      set diode [odb::dbInst_create $block $master "eco_diode_$count"]
      # Started one row below the pin's centre (memory pins lie on the macro's lower
      # edge); legalization takes it to the nearest free site.
      set box [$iterm getBBox]
      $diode setLocation [$box xCenter] [expr {[$box yMin] - [$master getHeight]}]
      $diode setPlacementStatus PLACED
      set diode_pin [$diode findITerm A]
      if {$diode_pin eq "NULL"} { error "eco: sg13g2_antennanp has no pin A" }
      $diode_pin connect $net
      lappend touched $net
      puts "ECO: diode beside [get_full_name $pin], net [$net getName]"
      incr count
    }
    size {
      lassign $edits kind pattern cell
      set edits [lrange $edits 3 end]
      set cells [get_cells -hierarchical $pattern]
      if {[llength $cells] != 1} { error "eco: $pattern matches [llength $cells] instances, not one" }
      set inst [sta::sta_to_db_inst [lindex $cells 0]]
      set master [[ord::get_db] findMaster $cell]
      if {$master eq "NULL"} { error "eco: no cell $cell" }
      set old_master [[$inst getMaster] getName]
      if {![$inst swapMaster $master]} { error "eco: $cell cannot replace $old_master at [$inst getName]" }
      $inst setPlacementStatus PLACED
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched $net }
      }
      puts "ECO: [$inst getName] from $old_master to $cell"
    }
    default { error "eco: unknown edit kind '$kind'" }
  }
}

detailed_placement
foreach inst $placed { $inst setPlacementStatus PLACED }
check_placement -verbose
filler_placement $::env(FILL_CELLS)
global_connect

foreach net [lsort -unique $touched] {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
# Rerouted long nets can break the antenna rule again: diodes and another detailed
# route, up to three rounds (the first top ECO of run r13 left two nets at a ratio of
# 370 and 480 on Metal3 without them).
set rounds 0
while {[check_antennas] && $rounds < 3} {
  # The diodes need room: fill cells come out for them and go back after.
  remove_fillers
  repair_antennas
  filler_placement $::env(FILL_CELLS)
  global_connect
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
  incr rounds
}
if {[check_antennas]} { error "eco: antenna violations remain after $rounds rounds of repair" }
set violations [detailed_route_num_drvs]
if {$violations != 0} { error "eco: detailed route left $violations violations" }
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
puts "ECO: $count cells added, [llength [lsort -unique $touched]] nets routed again"
