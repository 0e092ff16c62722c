export DESIGN_NAME = ulc_top
export DESIGN_NICKNAME = ulc_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(PROJECT_ROOT)/sdc/ulc_top.func.sdc

# Macros: the lane abstract and the SRAM
LANE_VIEWS ?= $(WORK_HOME)/../ulc_lane/abstract
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(LANE_VIEWS)/ulc_lane.lef
export SLOW_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LANE_VIEWS)/ulc_lane_slow.lib
export FAST_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LANE_VIEWS)/ulc_lane_fast.lib
export TYP_MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib $(LANE_VIEWS)/ulc_lane_typ.lib
# The routed lane's GDS goes into the top's merge
export ADDITIONAL_GDS = $(LANE_VIEWS)/../results/asap7/ulc_lane/base/6_final.gds

# Floorplan
# About twice as wide as tall: a strip of seven rows, the lanes, a band of
# rows for the lane interface and the pool, the SRAMs, and a margin under the
# MAC pins. The band is a whole number of 2.16 um grid steps.
export DIE_AREA = 0 0 434.16 239.22
export CORE_AREA = 0.216 0.27 433.944 238.95
export INTERFACE_BAND = 41.04
export MAX_ROUTING_LAYER = M7
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export POST_FLOORPLAN_TCL = $(FLOW_SCRIPTS)/ulc_top/post_floorplan.tcl

# Placement
# The pool's cells are spread over the band and the SRAM channels at a low
# density, because packed at 0.62 they crowded the die's centre and global
# route overflowed there. At 0.42 the pool lanes' header lookahead spread the
# header claim loop (lane, claim arbiter, head and insert registers) across
# the die, and the two trials routed to the end missed core_clk by 28.8 and
# 40.8 ps on it; at 0.46 the same netlist met it (run record pool-4).
export PLACE_DENSITY = 0.46

# Setup repair keeps 20 ps in hand at the top, against 5 in the lane: the
# pool's lane offers that cross between lane front ends ended between
# +5.5 and -7.7 ps routed with 5 (top-7j, top-7k), so the routed ECO had too
# little left to close them.
export SETUP_SLACK_MARGIN = 20
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/ulc_top/post_global_place.tcl

# Clock tree
# core_clk may spread 100 ps over both levels, lane flops included. The
# pool's lane-to-lane paths span the tree's far branches, and in runs top-8a
# and top-8b their launch came 70 to 86 ps after their capture at SS, so the
# top's own tree is held to 30 ps.
export CTS_ARGS = -repair_clock_nets -max_skew 30 -useful_skew 0
export PRE_CTS_TCL = $(FLOW_SCRIPTS)/ulc_top/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_SCRIPTS)/ulc_top/post_cts.tcl

# Setup ECO after detailed route: failing paths are sized against the
# extracted wires with this much in hand
export ECO_SETUP_MARGIN = 25

# Threshold recovery at the end of the ECO: SLVT cells with 50 ps of setup
# in hand go back to LVT until they are 30% of the top's cells, two points
# under the limit, so that a rebuild that adds a few hundred cells still
# passes. Sign-off read the long pool paths 8 to 10 ps worse than the flow
# (top-10c, top-10f, top-10g), so a path slowed here stays about as far
# from failing as the layout's worst end.
export VT_RECOVERY_SHARE = 30
export VT_RECOVERY_SETUP_MARGIN = 50

# Final report
export PRE_FINAL_REPORT_TCL = $(FLOW_SCRIPTS)/ulc_top/pre_final_report.tcl

# Scan: the top's own chains; the lane chains pass through to the lanes
export SCAN_CHAINS = core_clk:12 ring_clk:13

# SRAM instances: each tracker's two estimate banks (lane, bank) and the
# pool's pipes (pipe, bank), where the two banks of pipe k form deskew pair k
export ESTIMATE_SRAM_PATTERN = u_tracker([0-3])\.u_bank([01])\.u_ram$$
export DESKEW_SRAM_PATTERN = u_pool\.g_pipe\[([0-3])\]\.g_bank\[([01])\]\.u_sram\.u_ram$$
