# The partition's own constraints plus one that names no port, which the placement
# gate must refuse.
source [file join [file dirname [info script]] .. pfe_channel func.sdc]
set_input_delay 1.0 -clock core_clk [get_ports lane_data_missing]
