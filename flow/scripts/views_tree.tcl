# A quick clock tree on the placed partition, only for its timing views: without one,
# the model takes the unbuffered clock nets as its insertion delay (8 to 10 ns), and
# the top sees every partition input as failing. The tree follows the kit's fanout
# limit of 8.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repaired.odb 3_place.sdc
set_dont_use $::env(DONT_USE_CELLS)

clock_tree_synthesis -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -repair_clock_nets
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement
report_clock_latency -include_internal_latency
orfs_write_db $::env(RESULTS_DIR)/3_7_views_tree.odb
