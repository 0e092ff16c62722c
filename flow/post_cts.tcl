# After the clock tree: port budgets against the tree, then setup and hold
# repair in both modes
# The level's constraints are read again with the tree marked as built, so
# every port delay counts from the mean clock arrival at its registers.
set ::clock_tree_built 1
set_mode func
source $::env(LEVEL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper

# Shift mode
# scan_clk drives all three trees, so paths that cross between domains in
# functional mode have a hold check here. The raw resets have none, as the
# shift constraints cut it. Hold is repaired with both modes loaded, so that
# no repair breaks the other mode.
set_mode shift
define_scene shift_slow -mode shift -liberty $::env(SLOW_LIB_FILES)
define_scene shift_fast -mode shift -liberty $::env(FAST_LIB_FILES)
estimate_parasitics -placement
read_sdc -mode shift $::env(SHIFT_SDC)
if {[info exists ::env(SHIFT_SKEW_SDC)]} {
  read_sdc -mode shift $::env(SHIFT_SKEW_SDC)
}
set_propagated_clock [all_clocks]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
set_mode func

detailed_placement
check_placement -verbose
