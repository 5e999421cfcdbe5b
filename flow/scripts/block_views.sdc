# The block's timing views are written in func mode, as sign-off times it. The tree
# is built, and scan_en is held at 0 even where the flow's settings free it.
set ::clock_tree_built 1
unset -nocomplain ::env(FLOW_SCAN_EN_FREE)

# NO DRIVING CELLS
# write_timing_model counts a driving cell on a clock pin into every arc of the
# model, and the integrating level drives the pins itself. set_driving_cell is a
# no-op while the level's SDC is read, then restored.
rename ::set_driving_cell ::block_views_set_driving_cell
proc ::set_driving_cell {args} {}
source [file join [file dirname [file normalize [info script]]] .. achernar_pfe func.sdc]
rename ::set_driving_cell {}
rename ::block_views_set_driving_cell ::set_driving_cell
