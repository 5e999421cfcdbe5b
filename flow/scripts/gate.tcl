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
# Spare flops have no clock by design and their pins are held by tie cells
# (flow/scripts/spares_lib.tcl): items on them are listed apart. A flop counts as a
# spare only if it is named so and a tie-low cell holds its clock.
proc spare_flop_item {item} {
  set pin [get_pins -quiet $item]
  if {$pin eq ""} { return 0 }
  set cell [$pin instance]
  if {![string match sg13g2_sdf* [get_property $cell ref_name]] || ![string match spare_* [get_full_name $cell]]} {
    return 0
  }
  set clock [get_nets -quiet -of_objects [get_pins -quiet [get_full_name $cell]/CLK]]
  if {$clock eq ""} { return 0 }
  foreach driver [get_pins -quiet -of_objects $clock -filter "direction == output"] {
    if {[get_property [$driver instance] ref_name] eq "sg13g2_tielo"} { return 1 }
  }
  return 0
}
set spare_items 0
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
  if {[spare_flop_item [string trim $line]]} {
    incr spare_items
    continue
  }
  puts "GATE: check_setup: $heading [string trim $line]"
  incr faults
}
puts "GATE: check_setup items on spare flops, apart (no clock by design): $spare_items"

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
