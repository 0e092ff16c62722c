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
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
