# PIN PLACEMENT
# Lane pins lie on the south edge under the lane receiver, west of the snapshot
# memory. Every other pin lies on the north edge west of the histogram, with the
# clock and reset in the middle of the register bus.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_top [expr {[$die yMax] / double($dbu)}]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Pins sit on Metal2 tracks (0.48 um) at the given pitch, west to east from x.
proc place_pin_row {names y x pitch} {
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# SOUTH EDGE
set lane [concat [bus lane_data 10] lclk lane_frm [lrange [bus lane_data 20] 10 end]]
place_pin_row $lane 0.5 200.16 2.88

# NORTH EDGE
set north [concat \
  scan_mode scan_en [bus scan_in 4] [bus scan_out 4] \
  sync_frm_seen sync_start [bus sync_trim 2] sync_commit \
  reg_req reg_we [bus reg_addr 10] [bus reg_wdata 32] \
  core_clk rst_n \
  reg_ack [bus reg_rdata 32] \
  est_valid [bus est_data 16] [bus evt_peaks 2] evt_lost evt_resid]
place_pin_row $north [expr {$die_top - 0.5}] 40.32 3.84

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 2 "pin [$term getName] has no place on the edges"
  }
}
