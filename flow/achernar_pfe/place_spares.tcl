# SPARE GROUPS OF THE TOP (specification, section Spare cells)
# One group beside the AXI slave, the rate counters, each register bus stage and each
# delay line's band logic, at the centre of its cells after global placement, and one
# in the band rows east of each channel's correlator pins, midway to the next delay
# line. The south strip (lane input buffers) and each channel's correlator pins with
# the band rows under them are kept out.
set ::spare_groups {
  {axi   unit u_axi_regs}
  {rate  unit u_rate_counters}
  {bus0  unit {g_bus\[0\].u_reg_pipe}}
  {bus1  unit {g_bus\[1\].u_reg_pipe}}
  {bus2  unit {g_bus\[2\].u_reg_pipe}}
  {bus3  unit {g_bus\[3\].u_reg_pipe}}
  {line0 unit {g_band\[0\].u_delay_line}}
  {line1 unit {g_band\[1\].u_delay_line}}
  {line2 unit {g_band\[2\].u_delay_line}}
  {line3 unit {g_band\[3\].u_delay_line}}
}
set ::spare_keepouts {}
apply {{} {
  set block $::spare_block
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "pfe_channel"} { lappend partitions [[$inst getBBox] xMin] }
  }
  if {[llength $partitions] != 4} { utl::error FLW 64 "spare groups: [llength $partitions] partitions, expected 4" }
  set strip_top [expr {[$core yMin] / $dbu + 5 * 3.78}]
  set core_top [expr {[$core yMax] / $dbu}]
  lappend ::spare_keepouts [list 0.0 0.0 [expr {[$core xMax] / $dbu}] $strip_top]
  set channel 0
  foreach west [lsort -integer $partitions] {
    set x [expr {$west / $dbu}]
    # Correlator pins from 600.00 to 661.44 um east of the partition's west edge.
    lappend ::spare_keepouts [list [expr {$x + 580.0}] 960.0 [expr {$x + 680.0}] $core_top]
    # The band rows midway between the correlator pins and the next delay line.
    lappend ::spare_groups [list band$channel point [expr {$x + 1080.0}] 1010.0]
    incr channel
  }
}}
set ::spare_offset 60.0
set ::spare_reach 450.0
