# Fails the flow on what CI must never pass: a constraint that matches nothing, an
# unconstrained endpoint, an illegal placement or macro, and a supply that does not
# reach the grid.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db [file join $::env(RESULTS_DIR) $::env(FLOW_GATE_DB)]
source $::env(PLATFORM_DIR)/setRC.tcl
set faults 0

# CONSTRAINTS AS SIGN-OFF READS THEM
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)
# Warnings come through the logger, so its output is captured while the SDC is read.
utl::teeStringBegin
set read_fault [catch { read_sdc $::env(GATE_SDC) } message]
set sdc_log [utl::teeStringEnd]
if {$read_fault} {
  puts "GATE: sdc: $message"
  incr faults
}
foreach line [split $sdc_log "\n"] {
  if {[regexp -nocase {warning|error} $line]} {
    puts "GATE: sdc: $line"
    incr faults
  }
}

# A forwarded clock's output port carries a clock, not data: it has no output delay
# and is no endpoint. Every other item that check_setup lists is a fault.
set ports [lmap port [all_outputs] { get_full_name $port }]
set forwarded {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_full_name $source] in $ports} { lappend forwarded [get_full_name $source] }
  }
}
utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set heading ""
foreach line [split [string trim $setup_log] "\n"] {
  if {$line eq ""} continue
  if {![string match " *" $line]} {
    set heading $line
    continue
  }
  if {[string trim $line] in $forwarded} continue
  puts "GATE: check_setup: $heading [string trim $line]"
  incr faults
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
