# ulc_lane floorplan: pins
# The script runs in the floorplan step, after the rows and tracks exist.
source $::env(FLOW_SCRIPTS)/ulc_lane/pins.tcl
source $::env(FLOW_SCRIPTS)/ulc_lane/fence.tcl
