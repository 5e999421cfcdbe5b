source [file join [file dirname [file normalize [info script]]] block_views_merge.tcl]

# LIBERTY READ BACK
set lib_file $::env(VIEWS_LIB)
read_liberty $lib_file
set lines [liberty_lines $lib_file]

# TEST LEVEL
# The block alone, with every AXI4-Lite port, core_clk and axi_clk_out on ports of
# the same names, as the integrating level would see it.
set widths {}
foreach line $lines {
  if {[regexp {^\s*type \("(\w+)"\) \{} $line -> type]} continue
  if {[info exists type] && [regexp {bit_width : (\d+);} $line -> width]} {
    dict set widths $type $width
    unset type
  }
}
set ports {}
set connections {}
foreach line $lines {
  if {[regexp {^    (?:bus|pin)\("((?:s_axi_|core_clk|axi_clk_out)[^"\[]*)"\) \{$} $line -> name]} continue
  if {![info exists name] || ![regexp {^\s*direction : (\w+);} $line -> direction]} continue
  set range [expr {[dict exists $widths $name] ? "\[[expr {[dict get $widths $name] - 1}]:0\] " : ""}]
  lappend ports "  $direction $range$name;"
  lappend connections "    .$name\($name\)"
  unset name
}
set netlist $::env(VIEWS_CHECK_DIR)/views_check.v
set out [open $netlist w]
puts $out "module views_check ([join [lmap port $ports {string trimright [lindex $port end] {;}}] {, }]);"
puts $out [join $ports "\n"]
puts $out "  achernar_pfe u_block (\n[join $connections ",\n"]\n  );"
puts $out "endmodule"
close $out
read_verilog $netlist
link_design views_check

# CLOCKS
set in [open $::env(VIEWS_REFERENCE)]
set reference [split [string trim [read $in]] "\n"]
close $in
set core_period [lindex [lsearch -inline $reference "period core_clk *"] 2]
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_generated_clock -name axi_clk_out -source [get_ports core_clk] -divide_by 2 [get_pins u_block/axi_clk_out]
set_propagated_clock [all_clocks]

# AXI4-LITE PORTS
# Zero budgets, as the reference figures were taken.
set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_input_delay 0 -clock axi_clk_out $axi_inputs
set_output_delay 0 -clock axi_clk_out $axi_outputs

# COMPARISON
# The standalone timer can fail on a property read before its first timing update.
find_timing_paths -unconstrained -to [get_ports axi_clk_out]
# Every figure of the full design must come back from the views within 5 ps. The
# inputs' setup reference figures are taken without the clock reconvergence credit
# that the full design gives between axi_clk_out and the AXI4-Lite registers, since a
# view cannot carry it on a setup check (flow/scripts/block_views.tcl prints it:
# 4.1 ps at slow on release 1.0's layout, which this check then read as its largest
# difference, and 5.3 ps on 1.1's). The 5 ps are left for the tables' interpolation.
set tolerance 0.005
set failed 0
set worst 0.0
set compared 0
foreach line $reference {
  switch [lindex $line 0] {
    period continue
    latency {
      lassign $line kind name expected
      set measured [get_property [get_pins u_block/$name] arrival_max_rise]
    }
    default {
      lassign $line kind edge name expected
      set port [get_ports $name]
      set end [expr {[get_property $port direction] eq "input" ? "from" : "to"}]
      set path [find_timing_paths -${edge}_$end $port -path_delay $kind]
      if {![llength $path]} {
        puts "views check: no $kind path at $name ($edge) in the views"
        incr failed
        continue
      }
      set measured [get_property $path slack]
    }
  }
  set difference [expr {$measured - $expected}]
  if {abs($difference) > abs($worst)} { set worst $difference }
  if {abs($difference) > $tolerance} {
    puts "views check: $line, but [format %.4f $measured] ns in the views"
    incr failed
  }
  incr compared
}
puts "views check: $compared figures compared, largest difference [format %.4f $worst] ns, $failed failed"
if {$failed || $compared < 2} { exit 1 }
