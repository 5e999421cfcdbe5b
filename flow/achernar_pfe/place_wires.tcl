# LONG WIRES
# The band's register bus stages and the test-mode pins reach across partitions, one
# pitch of 1.5 mm and more. Repeaters at most 700 um apart keep their slew and load
# within the kit's limits once the wires are extracted.
# scan_mode is held at 0 by case analysis in the functional SDC, and repair passes
# over a constant net: its 6 mm net reached 6.3 ns of slew at the far partitions
# (run r08). The case is lifted for this repair, so that scan_mode gets its repeaters
# with the rest, and set again after it.
set mode_port [get_ports scan_mode]
unset_case_analysis $mode_port
repair_design -max_wire_length 700 -slew_margin 20 -cap_margin 20 -verbose
set_case_analysis 0 $mode_port
set mode_net [[[ord::get_db_block] findBTerm scan_mode] getNet]
puts "SCAN-MODE: port net [$mode_net getName] drives [llength [$mode_net getITerms]] pins"
