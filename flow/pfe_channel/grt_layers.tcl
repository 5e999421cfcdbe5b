# Global-route capacity by layer, as every level sets it, then diodes at the memories.
source [file join [file dirname [file normalize [info script]]] .. scripts grt_layers.tcl]

# MEMORY INPUT ANTENNAS
# A memory input's gate is small (0.20 um2 on an address pin of the snapshot memory)
# and its own LEF metal is already 11 um2 of Metal2, so a long net into it builds a
# high ratio that only the driver's diffusion keeps under the kit's limit. The strict
# antenna deck, which counts diodes and not drivers, read 254.6 in run r12 on a gate
# inside the snapshot memory under its address pins (A_ADDR[6], 2 um away, is on a net
# that spans 761 um; the deck names no net). Every memory
# input whose net's pins span more than the distance below gets a diode beside the
# pin before global routing (100 um here).
set memory_diode_span 100.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
if {$diode_master eq "NULL"} { error "grt_layers: sg13g2_antennanp not found" }
set diodes 0
set memories 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
  incr memories
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$iterm isInputSignal]} { continue }
    set box [$net getTermBBox]
    set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($dbu)}]
    if {$span <= $memory_diode_span} { continue }
    set pin_box [$iterm getBBox]
    set diode [odb::dbInst_create $block $diode_master "memory_diode_[incr diodes]"]
    [$diode findITerm A] connect $net
    $diode setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    $diode setPlacementStatus PLACED
  }
}
if {$memories == 0} { error "grt_layers: no memory found" }
global_connect
detailed_placement
check_placement -verbose
puts "ANTENNA: $diodes diodes beside memory inputs on nets over $memory_diode_span um, $memories memories"
