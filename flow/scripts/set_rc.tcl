# WIRE PARASITICS
# The platform's layer values, with clock wires estimated as Metal4. The platform's
# generic clock wire (2.5 ohm/um) read the first routed top's mean core_clk arrival
# at 5.22 ns after placement, where sign-off's extraction of the routed tree read
# 4.65 ns and a Metal4 estimate 4.76 ns.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer Metal4
