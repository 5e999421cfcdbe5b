# Fails the flow on what CI must never pass: a constraint that matches nothing, an
# unconstrained endpoint, an illegal placement or macro, and a supply that does not
# reach the grid.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(FLOW_GATE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set faults 0

# CONSTRAINTS AS SIGN-OFF READS THEM
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
tee -variable sdc_log [list read_sdc $::env(GATE_SDC)]
foreach line [split $sdc_log "\n"] {
  if {[regexp {(Warning|Error)} $line]} {
    puts "GATE: sdc: $line"
    incr faults
  }
}

tee -variable setup_log { check_setup -verbose }
foreach line [split [string trim $setup_log] "\n"] {
  if {$line ne ""} {
    puts "GATE: check_setup: $line"
    incr faults
  }
}

# PLACEMENT
if {[catch { check_placement -verbose } message]} {
  puts "GATE: check_placement: $message"
  incr faults
}
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "GATE: macro [$inst getName] lies outside the core"
    incr faults
  }
  if {[$inst getOrient] ni {R0 MX}} {
    puts "GATE: macro [$inst getName] is [$inst getOrient], not R0 or MX"
    incr faults
  }
  foreach other [$block getInsts] {
    if {$other eq $inst || ![[$other getMaster] isBlock]} continue
    set near [$other getBBox]
    if {[$near xMin] < [$box xMax] && [$box xMin] < [$near xMax] && [$near yMin] < [$box yMax] && [$box yMin] < [$near yMax]} {
      puts "GATE: macros [$inst getName] and [$other getName] overlap"
      incr faults
    }
  }
}

# SUPPLIES
foreach net {VDD VSS} {
  if {[catch { check_power_grid -net $net } message]} {
    puts "GATE: check_power_grid $net: $message"
    incr faults
  }
}

if {$faults > 0} {
  utl::error FLW 10 "$faults faults in [file tail $::env(GATE_SDC)] on $::env(FLOW_GATE_DB)"
}
puts "GATE: [file tail $::env(GATE_SDC)] on $::env(FLOW_GATE_DB) is clean"
