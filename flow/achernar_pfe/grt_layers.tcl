# Global-route capacity by layer at the top. Its first global route overflowed by one
# or two tracks of Metal3 beside the west delay line, where the AXI, register and rate
# counter traffic passes under the memory, so Metal3 keeps less in reserve than in
# the partition. On the frozen outline the west end, where the AXI, clock and scan
# pins enter beside the first delay line, overflowed by 210 tracks of Metal4, Metal5
# and TopMetal1 at a reserve of 0.15, so those keep 0.05.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.05
set_global_routing_layer_adjustment Metal5 0.05
set_global_routing_layer_adjustment TopMetal1 0.05
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# SCAN MODE REPEATERS
# scan_mode is held constant in both modes, so repair never sees its 6 mm net (6.3 ns
# of slew at the far partitions in the first routed pass on this outline). A repeater
# every 700 um along the band's first row drives the loads of the next 700 um.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set mode_port [$block findBTerm scan_mode]
set mode_net [$mode_port getNet]
set mode_loads {}
foreach term [$mode_net getITerms] {
  lassign [[$term getInst] getLocation] x y
  if {[[[$term getInst] getMaster] isBlock]} { set x [[$term getBBox] xMin] }
  lappend mode_loads [list $x $term]
}
set repeater_master [[ord::get_db] findMaster sg13g2_buf_8]
set row_y 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pfe_channel"} { set row_y [expr {max($row_y, [[$inst getBBox] yMax] + int(5.5 * $dbu))}] }
}
set driving $mode_net
set window_end [expr {[[$mode_port getBBox] xMax] + int(700 * $dbu)}]
set repeaters 0
foreach entry [lsort -integer -index 0 $mode_loads] {
  lassign $entry x term
  while {$x > $window_end} {
    set repeater [odb::dbInst_create $block $repeater_master "scan_mode_repeater_$repeaters"]
    set next [odb::dbNet_create $block "scan_mode_repeater_$repeaters"]
    [$repeater findITerm A] connect $driving
    [$repeater findITerm X] connect $next
    $repeater setLocation [expr {$window_end - int(700 * $dbu)}] $row_y
    $repeater setPlacementStatus PLACED
    set driving $next
    set window_end [expr {$window_end + int(700 * $dbu)}]
    incr repeaters
  }
  if {$driving ne $mode_net} {
    $term disconnect
    $term connect $driving
  }
}
puts "SCAN-MODE: $repeaters repeaters on scan_mode"

# PARTITION EDGE ANTENNAS
# The partitions' abstracts carry no antenna values, so the router cannot see the gate
# area behind a partition input or the diffusion behind its outputs. Every partition
# input and every gate that a partition drives gets a diode beside it. The clock
# pins are left out: they are driven by the tree's buffers close by.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
proc place_diode {block master name net box} {
  set diode [odb::dbInst_create $block $master $name]
  [$diode findITerm A] connect $net
  $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "pfe_channel"} { continue }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[[$iterm getMTerm] getName] in {core_clk lclk}} { continue }
    if {[$iterm isInputSignal]} {
      place_diode $block $diode_master "partition_diode_[incr diodes]" $net [$iterm getBBox]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} { continue }
        if {[[[$load getInst] getMaster] getType] ne "CORE"} { continue }
        place_diode $block $diode_master "partition_diode_[incr diodes]" $net [[$load getInst] getBBox]
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
puts "ANTENNA: $diodes diodes beside the partition pins and the gates they drive"
