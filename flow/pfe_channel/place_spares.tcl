# SPARE GROUPS OF THE PARTITION (specification, section Spare cells)
# One group beside each unit, at the centre of its cells after global placement, and
# a regular spread of 6 by 4 over the core, at the centres of its cells of 245.6 x
# 233.4 um, so that every register has a spare flop within ::spare_reach.
set ::spare_groups {
  {lane_rx    unit u_lane_rx}
  {baseline   unit u_baseline}
  {template   unit u_template}
  {filter     unit u_matched_filter}
  {resolver   unit u_pileup}
  {photon     unit u_photon_est}
  {snapshot   unit u_snapshot}
  {histogram  unit u_histogram}
  {regs       unit u_regs}
}
apply {{} {
  set core [$::spare_block getCoreArea]
  set dbu [expr {double([$::spare_block getDbUnitsPerMicron])}]
  set pitch_x [expr {[$core dx] / 6.0 / $dbu}]
  set pitch_y [expr {[$core dy] / 4.0 / $dbu}]
  for {set j 0} {$j < 4} {incr j} {
    for {set i 0} {$i < 6} {incr i} {
      lappend ::spare_groups [list grid_${i}_$j point \
        [expr {[$core xMin] / $dbu + ($i + 0.5) * $pitch_x}] \
        [expr {[$core yMin] / $dbu + ($j + 0.5) * $pitch_y}]]
    }
  }
}}
# The lane pins' fan-out: the lane receiver's capture flops under the pins (x = 200.16
# to 260.64 um on the south edge) keep 40 um round them.
set ::spare_keepouts {
  {160.0 0.0 300.0 80.0}
}
set ::spare_offset 60.0
set ::spare_reach 200.0
