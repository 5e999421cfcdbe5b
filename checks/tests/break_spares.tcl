# Bad input for the spare cells check: a copy of a level's database with one group's
# multiplexer removed, another group moved 300 um east, and a third group's flop clocked
# by core_clk instead of its tie cell.
read_db $::env(SPARE_SOURCE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
# As an ECO would, clear dont_touch on the groups' cells and tie nets first.
foreach net [$block getNets] {
  if {[regexp {^spare_(regs|template)_} [$net getName]]} { $net setDoNotTouch 0 }
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(regs|template)_} [$inst getName]]} { $inst setDoNotTouch 0 }
}
set removed [$block findInst spare_regs_mux2]
if {$removed eq "NULL"} { error "break_spares: no spare_regs_mux2" }
odb::dbInst_destroy $removed
set moved 0
foreach inst [$block getInsts] {
  if {![string match spare_grid_2_2_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + 300 * $dbu}] $y
  $inst setPlacementStatus FIRM
  incr moved
}
if {$moved == 0} { error "break_spares: no group grid_2_2" }
set flop [$block findInst spare_template_flop]
if {$flop eq "NULL"} { error "break_spares: no spare_template_flop" }
set clock [$block findNet core_clk]
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $clock
write_db $::env(SPARE_BROKEN_DB)
puts "break_spares: removed spare_regs_mux2, moved $moved cells of grid_2_2, clocked spare_template_flop"
