# Settings common to both levels, included by each level's config.mk.

export PLATFORM = asap7
export FLOW_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)

# Libraries
# LVT is the base flavour and gives the flops and clock buffers. Synthesis
# uses the slow corner, the flow repairs at the slow and fast ones, and the
# typical one serves the lane's views.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(FAST_MACRO_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(TYP_MACRO_LIBS)

# Floorplan
export FOOTPRINT_TCL = $(FLOW_SCRIPTS)/$(DESIGN_NAME)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/scan_swap.tcl
export PDN_TCL = $(FLOW_SCRIPTS)/$(DESIGN_NAME)/pdn.tcl
export MIN_ROUTING_LAYER = M2

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1

# Estimates
export LAYER_PARASITICS_FILE = $(FLOW_SCRIPTS)/wire_rc.tcl

# Clock tree
# A balanced tree with no skew on purpose, which also keeps repair off the
# tree. The constraints are read again after it, so the level's own SDC goes
# by a name that the stages keep.
export CTS_ARGS = -repair_clock_nets -max_skew 0 -useful_skew 0
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_SCRIPTS)/post_cts.tcl
export LEVEL_SDC = $(SDC_FILE)
export SHIFT_SDC = $(PROJECT_ROOT)/sdc/$(DESIGN_NAME).shift.sdc

# Repair after the tree and at global route
# Hold keeps 10 ps in hand, because the top's wiring at the pins makes hold
# inside a level a few picoseconds worse in flat timing.
export SETUP_SLACK_MARGIN = 5
export HOLD_SLACK_MARGIN = 10

# Routing and finish
export MIN_CLK_ROUTING_LAYER = M4
