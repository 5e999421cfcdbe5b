# MACRO KEEP-OUT
# Rows are cut round every macro, so no cell is placed within the halo, and row
# pieces too short for a supply strap are dropped. The kit needs no tap cells.
cut_rows -halo_width_x $::env(MACRO_HALO_UM) -halo_width_y $::env(MACRO_HALO_UM) \
  -row_min_width $::env(ROW_MIN_WIDTH_UM)
