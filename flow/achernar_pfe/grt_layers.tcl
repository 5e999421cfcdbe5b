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

# PARTITION EDGE ANTENNAS
# The partitions' abstracts carry no antenna values, so the router cannot see the gate
# area behind a partition input or the diffusion behind its outputs. Every partition
# input and every gate that a partition drives gets a diode beside it. The clock
# pins are left out: they are driven by the tree's buffers close by.
set block [ord::get_db_block]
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
