# SPARE CELLS: the group's mix, its tie-offs and the groups' anchors, shared by the
# stage that creates the spares (spares.tcl) and the check that holds a layout to them
# (check_spares.tcl). The level's own list of groups and keep-outs is SPARE_SPEC
# (flow/<level>/place_spares.tcl). The mix and its reasons are in the specification,
# section Spare cells.

# One group: name suffix, master, row (0 the lower, 1 the upper), in placement order.
# The flop row holds the flop between its two tie cells; the gate row the rest.
set ::spare_mix {
  {tielo_a sg13g2_tielo     0}
  {flop    sg13g2_sdfrbpq_1 0}
  {tiehi   sg13g2_tiehi     0}
  {nand2_a sg13g2_nand2_1   1}
  {nand2_b sg13g2_nand2_1   1}
  {inv_a   sg13g2_inv_1     1}
  {buf_a   sg13g2_buf_1     1}
  {a21oi   sg13g2_a21oi_1   1}
  {tielo_b sg13g2_tielo     1}
  {xnor2   sg13g2_xnor2_1   1}
  {mux2    sg13g2_mux2_1    1}
  {nor2    sg13g2_nor2_1    1}
  {inv_b   sg13g2_inv_1     1}
  {buf_b   sg13g2_buf_2     1}
}

# Each input and the tie cell that holds it. No tie cell drives more than the kit's
# fanout limit of 8. The flop's data, scan data, scan enable and clock are held low,
# its reset high (inactive).
set ::spare_ties {
  tiehi   {flop/RESET_B nand2_a/A nand2_a/B nand2_b/A nand2_b/B inv_a/A buf_a/A a21oi/B1}
  tielo_a {flop/D flop/SCD flop/SCE flop/CLK nor2/A nor2/B inv_b/A buf_b/A}
  tielo_b {xnor2/A xnor2/B mux2/A0 mux2/A1 mux2/S a21oi/A1 a21oi/A2}
}
set ::spare_tie_pins {tiehi L_HI tielo_a L_LO tielo_b L_LO}
set ::spare_outputs {nand2_a Y nand2_b Y inv_a Y buf_a X a21oi Y xnor2 Y mux2 X nor2 Y inv_b Y buf_b X flop Q}

proc spare_name {group suffix} { return "spare_${group}_$suffix" }
# A tie net is named after its level (hi, lo_a, lo_b): a net may not share its tie
# cell's name, which the netlist would declare twice.
proc spare_net {group tie} { return "spare_${group}_[string map {tiehi hi tielo lo} $tie]" }

# The centre of a unit's cells (their instance names start with its prefix and a
# slash); spares and fill are left out.
proc spare_unit_centre {block prefix} {
  set sx 0.0
  set sy 0.0
  set count 0
  set length [string length "$prefix/"]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string equal -length $length "$prefix/" $name]} continue
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set sx [expr {$sx + ([$box xMin] + [$box xMax]) / 2.0}]
    set sy [expr {$sy + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 60 "spare group anchor: no placed cell under $prefix"
  }
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# Anchors in database units: {group x y}. SPARE_SPEC sets ::spare_groups to entries
# {name unit PREFIX} or {name point X Y} (micrometres), ::spare_keepouts to boxes
# {x0 y0 x1 y1} (micrometres) that no group may touch, ::spare_reach (micrometres) to
# the distance within which every register has a spare flop, and ::spare_offset
# (micrometres) to the distance a group may lie from its anchor.
proc spare_anchors {block} {
  set dbu [$block getDbUnitsPerMicron]
  set anchors {}
  foreach group $::spare_groups {
    lassign $group name kind a b
    switch $kind {
      unit { lassign [spare_unit_centre $block $a] x y }
      point { set x [expr {$a * $dbu}]; set y [expr {$b * $dbu}] }
      default { utl::error FLW 61 "spare group $name: unknown kind $kind" }
    }
    lappend anchors [list $name $x $y]
  }
  return $anchors
}

proc spare_keepout_boxes {block} {
  set dbu [$block getDbUnitsPerMicron]
  return [lmap box $::spare_keepouts {
    lmap value $box { expr {round($value * $dbu)} }
  }]
}
