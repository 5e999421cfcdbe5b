# SCAN REPLACEMENT
# Every flop becomes its scan twin before the grid is built, since scan_replace
# fails once the grid exists on this kit.
scan_replace

set plain 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_dfrbpq?_\d$} $master]} { incr plain }
}
if {$plain > 0} {
  utl::error FLW 3 "$plain flops were left without a scan twin"
}
