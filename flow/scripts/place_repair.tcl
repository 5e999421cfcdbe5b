# Setup repair on the placed design, so that placement is judged with the sizes and
# buffers that timing asks for. Hold waits for the clock tree. Repair stops at the
# worst fifth of the failing endpoints and 1,000 iterations: past that a path that needs
# a new pipeline stage only burns hours.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 20 -max_iterations 1000 -verbose
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_design_area
orfs_write_db $::env(RESULTS_DIR)/3_6_place_repaired.odb
