# Holds a placed partition and its flow settings to the floorplan and scan targets.
# Every miss is printed with CHECK-FAIL, and any miss fails the run.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set die [$block getDieArea]
set misses 0

proc miss {message} {
  global misses
  puts "CHECK-FAIL: $message"
  incr misses
}

proc um {value} {
  global dbu
  return [expr {$value / $dbu}]
}

# UTILIZATION
# Cells and macros over the core. The plan's 52% is the final figure, with the tree
# and hold repair in; at placement they are still missing, so the band is wider below.
set target 52.0
set below 6.0
set above 3.0
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} continue
  set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $area / $core_area}]
puts [format "utilization %.1f%% (target %.0f%%, accepted %.0f to %.0f%%)" \
  $utilization $target [expr {$target - $below}] [expr {$target + $above}]]
if {$utilization < $target - $below || $utilization > $target + $above} {
  miss [format "utilization %.1f%% is outside %.0f to %.0f%%" $utilization \
    [expr {$target - $below}] [expr {$target + $above}]]
}

# MACROS
# The snapshot memory is mirrored and flush with the south edge of the core, the
# histogram upright and flush with the north edge. No other orientation is allowed.
set placement {
  RM_IHPSG13_1P_256x48_c2_bm_bist {MX south}
  RM_IHPSG13_2P_256x32_c2_bm_bist {R0 north}
}
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    miss "[$inst getName] is [$inst getOrient]; macros keep their upright Metal4 supplies (R0 or MX)"
  }
  if {![dict exists $placement $master]} {
    miss "[$inst getName] is an unexpected macro $master"
    continue
  }
  lassign [dict get $placement $master] orientation edge
  if {[$inst getOrient] ne $orientation} {
    miss "[$inst getName] is [$inst getOrient], expected $orientation"
  }
  if {$edge eq "south" && [$box yMin] != [$core yMin]} {
    miss "[$inst getName] is [um [expr {[$box yMin] - [$core yMin]}]] um off the south edge of the core"
  }
  if {$edge eq "north" && [$box yMax] != [$core yMax]} {
    miss "[$inst getName] is [um [expr {[$core yMax] - [$box yMax]}]] um off the north edge of the core"
  }
  puts "[$inst getName] $master [$inst getOrient] at [um [$box xMin]] [um [$box yMin]]"
}
if {[llength $macros] != 2} {
  miss "[llength $macros] macros placed, expected 2"
}

# KEEP-OUTS
# No cell lies within the halo of a macro.
set halo [expr {$::env(MACRO_HALO_UM) * $dbu}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
        && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
puts "cells within $::env(MACRO_HALO_UM) um of a macro: $intruders"
if {$intruders > 0} {
  miss "$intruders cells within the $::env(MACRO_HALO_UM) um keep-out of a macro"
}

# PIN SIDES
# Lane pins on the south edge, west of the snapshot memory (under the lane receiver).
# Every other signal pin on the north edge.
set snapshot_west [$die xMax]
foreach macro $macros {
  if {[[$macro getMaster] getName] eq "RM_IHPSG13_1P_256x48_c2_bm_bist"} {
    set snapshot_west [[$macro getBBox] xMin]
  }
}
set south 0
set north 0
foreach term [$block getBTerms] {
  if {[[$term getNet] getSigType] in {POWER GROUND}} continue
  set name [$term getName]
  set box [$term getBBox]
  if {[regexp {^(lclk|lane_data\[\d+\]|lane_frm)$} $name]} {
    incr south
    if {[$box yMin] != [$die yMin] || [$box xMax] > $snapshot_west} {
      miss "lane pin $name is not on the south edge under the lane receiver"
    }
  } else {
    incr north
    if {[$box yMax] != [$die yMax]} {
      miss "pin $name is not on the north edge"
    }
  }
  foreach pin [$term getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 5} { miss "pin $name lies above Metal5" }
    }
  }
}
puts "signal pins: $south south, $north north"

# ROUTING LAYERS
# The partition routes on Metal1 to Metal5, with its supply pins on TopMetal1.
if {$::env(MAX_ROUTING_LAYER) ne "Metal5"} {
  miss "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), expected Metal5"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 5} {
      miss "net [$net getName] is routed above Metal5"
      break
    }
  }
}
foreach net {VDD VSS} {
  set layers {}
  foreach term [[$block findNet $net] getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] { lappend layers [[$box getTechLayer] getName] }
    }
  }
  if {[lsort -unique $layers] ne {TopMetal1}} {
    miss "$net pins are on [lsort -unique $layers], expected TopMetal1 alone"
  }
}

# SCAN
# Every flop is a scan flop, and each chain runs from its scan_in to its scan_out.
# Spare flops stay off the chains: they count apart, and only a flop named as a spare
# whose clock is held by a tie-low cell counts as one. Any other flop off a chain fails.
set flops 0
set plain 0
set spare_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master] && [string match spare_* [$inst getName]]} {
    set clock [[$inst findITerm CLK] getNet]
    set driver [expr {$clock eq "NULL" ? "NULL" : [$clock getFirstOutput]}]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
      incr spare_flops
      continue
    }
  }
  if {[string match sg13g2_sdf* $master]} { incr flops }
  if {[regexp {^sg13g2_df} $master]} { incr plain }
}
puts "scan flops: $flops, flops without scan: $plain"
puts "spare flops, off the chains by design (clock tied low until an ECO uses one): $spare_flops"
if {$flops == 0} { miss "no scan flops" }
if {$plain > 0} { miss "$plain flops are not scan flops" }

# A chain may pass buffers that repair put on its wires: a cell with one signal
# input and one signal output is followed through.
proc signal_pins {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq $direction} { lappend found $iterm }
  }
  return $found
}

proc next_on_chain {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SCD"} { return [$iterm getInst] }
  }
  if {$depth == 4} { return "" }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set outputs [signal_pins $inst OUTPUT]
    if {[llength [signal_pins $inst INPUT]] != 1 || [llength $outputs] != 1} continue
    set onward [[lindex $outputs 0] getNet]
    if {$onward eq "NULL"} continue
    set found [next_on_chain $onward [expr {$depth + 1}]]
    if {$found ne ""} { return $found }
  }
  return ""
}

# The chain's last flop reaches its scan_out port, perhaps through buffers too.
proc reaches_port {net name {depth 0}} {
  if {$name in [lmap term [$net getBTerms] { $term getName }]} { return 1 }
  if {$depth == 4} { return 0 }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set outputs [signal_pins [$iterm getInst] OUTPUT]
    if {[llength [signal_pins [$iterm getInst] INPUT]] != 1 || [llength $outputs] != 1} continue
    set onward [[lindex $outputs 0] getNet]
    if {$onward ne "NULL" && [reaches_port $onward $name [expr {$depth + 1}]]} { return 1 }
  }
  return 0
}

set chains 0
set stitched 0
foreach port $::env(SCAN_CHAIN_PORTS) {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set length 0
  while {[set flop [next_on_chain $net]] ne "" && $length < 1000000} {
    incr length
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} break
  }
  if {$net eq "NULL" || ![reaches_port $net "scan_out\[$port\]"]} {
    miss "chain $port does not reach scan_out\[$port\]"
  } else {
    incr chains
  }
  incr stitched $length
  puts "chain $port: $length flops"
}
if {$chains != [llength $::env(SCAN_CHAIN_PORTS)]} {
  miss "$chains of [llength $::env(SCAN_CHAIN_PORTS)] chains are whole"
}
if {$stitched != $flops} {
  miss "$stitched of $flops scan flops are on a chain"
}

if {$misses > 0} {
  utl::error FLW 40 "$misses floorplan or scan targets missed"
}
puts "CHECK-PASS: floorplan and scan targets held"
