# Setup repair on the placed design, so that placement is judged with the sizes and
# buffers that timing asks for. Hold waits for the clock tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_design_area
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repaired.odb
