# Setup repair on the placed level, before the clock tree: the pool's paths
# at the top are built from wide compares and adders that only sized cells
# and buffering bring near the period, so the placed timing is read after a
# setup repair, as at the lane after the tree. Hold waits for the tree.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

orfs_write_db $::env(RESULTS_DIR)/3_place.odb
