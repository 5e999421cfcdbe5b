# MACRO KEEP-OUT
# Rows are cut round every macro, so no cell is placed within the halo. The kit needs
# no tap cells.
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM)
