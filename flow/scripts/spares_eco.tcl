# SPARE CELLS IN AN ECO
# Query for the ECO scripts; the mix and names are in spares_lib.tcl.

# The nearest unused spare of a kind (a suffix of the mix, such as mux2 or
# flop) to a point in database units. A spare is unused while its output is open. Gives
# the instance, or NULL when none is left.
proc spare_find {block suffix x y} {
  set best NULL
  set best_distance inf
  set terminal [dict get $::spare_outputs $suffix]
  foreach inst [$block getInsts] {
    if {![string match "spare_*_$suffix" [$inst getName]]} continue
    set net [[$inst findITerm $terminal] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 1} continue
    set box [$inst getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $x, ([$box yMin] + [$box yMax]) / 2.0 - $y)}]
    if {$distance < $best_distance} { set best $inst; set best_distance $distance }
  }
  return $best
}
