# Appended to the partition's func.sdc by check-flat-timing-bad. The register does not
# exist, so the flat session must stop at this line.
set_false_path -hold -from [get_cells -hierarchical u_lane_rx/no_such_register*] -to [get_clocks core_clk]
