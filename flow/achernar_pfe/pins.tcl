# PIN PLACEMENT
# Lane N pins lie on the south edge exactly under partition N's lane pins, and the
# correlator pins of channel N on the north edge above partition N, east of its delay
# line. Clock, resets, AXI and scan enter on the west edge beside the band.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
set partition_x0 10.08
set partition_master [[ord::get_db] findMaster pfe_channel]
set partition_width [expr {[$partition_master getWidth] / double([$block getDbUnitsPerMicron])}]
# Channels of 20 um at least, so that every partition stays on the 0.48 um grid.
set partition_pitch [expr {ceil(($partition_width + 20.0) / 0.48) * 0.48}]

proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
  return $bits
}

# Pins on the south and north edges sit on Metal2 tracks, west to east from x.
proc place_pin_row {names y x pitch} {
  foreach name $names {
    place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.2 1.0} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# Pins on the west edge sit on Metal3 tracks, south to north from y.
proc place_pin_column {names y pitch} {
  foreach name $names {
    place_pin -pin_name $name -layer Metal3 -location [list 0.5 $y] -pin_size {1.0 0.2} -force_to_die_boundary
    set y [expr {$y + $pitch}]
  }
}

# SOUTH AND NORTH EDGES
foreach lane {0 1 2 3} {
  set x [expr {$partition_x0 + $lane * $partition_pitch}]
  set lane_pins [concat [bus lane${lane}_data 10] lclk$lane lane${lane}_frm [lrange [bus lane${lane}_data 20] 10 end]]
  place_pin_row $lane_pins 0.5 [expr {$x + 200.16}] 2.88
  place_pin_row [bus corr${lane}_est 16] [expr {$die_top - 0.5}] [expr {$x + 600.00}] 3.84
}

# WEST EDGE
set west [concat \
  scan_mode scan_en [bus scan_in 20] [bus scan_out 20] \
  core_rst_n axi_rst_n core_clk axi_clk_out \
  [bus s_axi_awaddr 16] s_axi_awvalid s_axi_awready \
  [bus s_axi_wdata 32] [bus s_axi_wstrb 4] s_axi_wvalid s_axi_wready \
  [bus s_axi_bresp 2] s_axi_bvalid s_axi_bready \
  [bus s_axi_araddr 16] s_axi_arvalid s_axi_arready \
  [bus s_axi_rdata 32] [bus s_axi_rresp 2] s_axi_rvalid s_axi_rready]
set band_bottom [expr {[[$block getCoreArea] yMin] / double($dbu) + 5 * 3.78 + 2.52 + [$partition_master getHeight] / double($dbu)}]
# Two Metal3 tracks apiece keep the column short. The first delay line stands 100 um
# in from the edge, and the column fans out beside it.
place_pin_column $west [expr {ceil(($band_bottom + 8.0) / 0.42) * 0.42}] 0.84

foreach term [$block getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 2 "pin [$term getName] has no place on the edges"
  }
}
