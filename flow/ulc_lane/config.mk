export DESIGN_NAME = ulc_lane
export DESIGN_NICKNAME = ulc_lane
include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

export SDC_FILE = $(PROJECT_ROOT)/sdc/ulc_lane.func.sdc

# Floorplan
# The core is 1.5 times taller than wide, sized so that the placed cells
# (scan flops, port buffers, scan enable tree and taps included) fill 58%.
export DIE_AREA = 0 0 72.144 108.0
export CORE_AREA = 0.216 0.27 71.928 107.73
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.66

# Shift-mode hold repair also reads the top's pin skew
export SHIFT_SKEW_SDC = $(FLOW_SCRIPTS)/ulc_lane/shift_skew.sdc

# Scan: one chain a clock, clock:bit of scan_in and scan_out
export SCAN_CHAINS = core_clk:0 rx_clk:1 ring_clk:2

# Elastic buffer instance, fenced above the receive rows
export EB_INSTANCE = u_front.u_elastic_buffer

# Reports: the Gray pointer buses, source register and synchronizer
export POINTER_BUSES = $(EB_INSTANCE).write_gray:$(EB_INSTANCE).u_write_pointer_sync \
	$(EB_INSTANCE).read_gray:$(EB_INSTANCE).u_read_pointer_sync
