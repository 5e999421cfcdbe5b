# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Metal1 rails in the band and the south strip, TopMetal1 straps over them, and
# TopMetal2 straps over the whole block as its supply pins. TopMetal2 straps stay at
# 4 um, under the 5 um width at which the kit's TM2.bR spacing applies.
define_pdn_grid -name top_grid -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top_grid -layer TopMetal1 -width 2.2 -pitch 37.8 -offset 13.6
add_pdn_stripe -grid top_grid -layer TopMetal2 -width 4.0 -pitch 37.8 -offset 9.45
add_pdn_connect -grid top_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid top_grid -layers {TopMetal1 TopMetal2}

# PARTITION GRID
# Each partition's supply pins are its TopMetal1 straps, joined from TopMetal2 above.
define_pdn_grid -name partition_grid -macro -cells pfe_channel -voltage_domains CORE
add_pdn_connect -grid partition_grid -layers {TopMetal1 TopMetal2}

# DELAY LINE GRID
# Metal5 straps cross each delay line's upright Metal4 supplies and reach TopMetal1.
define_pdn_grid -name delay_line_grid -macro -cells RM_IHPSG13_2P_256x16_c2_bm_bist -halo 1.0 \
  -voltage_domains CORE
add_pdn_stripe -grid delay_line_grid -layer Metal5 -width 2.0 -pitch 10.0 -offset 1.5
add_pdn_connect -grid delay_line_grid -layers {Metal4 Metal5}
add_pdn_connect -grid delay_line_grid -layers {Metal5 TopMetal1}
