# LONG WIRES
# The band's register bus stages and the test-mode pins reach across partitions, one
# pitch of 1.5 mm and more. Repeaters at most 700 um apart keep their slew and load
# within the kit's limits once the wires are extracted.
repair_design -max_wire_length 700 -slew_margin 20 -cap_margin 20 -verbose
