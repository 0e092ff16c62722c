# The project's own figures after layout, for the targets that sign-off does
# not measure. Included by the Makefile after the flow's rules.

# Stage of both levels: 3_place while the layouts are only placed, 6_final
# once they are routed
FIGURES_STAGE ?= 3_place
FIGURES_OUT ?= $(FLOW_BUILD)/figures
FIGURES_THREADS ?= 4

FIGURES_TOP_DEF ?= $(call results,ulc_top)/$(FIGURES_STAGE).def
FIGURES_LANE_DEF ?= $(call results,ulc_lane)/$(FIGURES_STAGE).def

# A placed level gets its netlist and a wire estimate from its DEF, and its
# clocks are ideal. Set a SPEF variable empty to time without wires.
ifeq ($(FIGURES_STAGE),3_place)
FIGURES_TOP_NETLIST ?= $(FIGURES_OUT)/views/ulc_top.v
FIGURES_LANE_NETLIST ?= $(FIGURES_OUT)/views/ulc_lane.v
FIGURES_TOP_SPEF ?= $(FIGURES_OUT)/views/ulc_top.spef
FIGURES_LANE_SPEF ?= $(FIGURES_OUT)/views/ulc_lane.spef
FIGURES_CLOCKS ?= ideal
else
FIGURES_TOP_NETLIST ?= $(call results,ulc_top)/$(FIGURES_STAGE).v
FIGURES_LANE_NETLIST ?= $(call results,ulc_lane)/$(FIGURES_STAGE).v
FIGURES_TOP_SPEF ?= $(call results,ulc_top)/$(FIGURES_STAGE).spef
FIGURES_LANE_SPEF ?= $(call results,ulc_lane)/$(FIGURES_STAGE).spef
FIGURES_CLOCKS ?= propagated
endif

define figures_views
$(FIGURES_OUT)/views/$(1).v $(FIGURES_OUT)/views/$(1).spef &: $(call results,$(1))/3_place.def
	mkdir -p $(FIGURES_OUT)/views
	PLATFORM_DIR=$(PLATFORM_DIR) FIGURE_LEFS='$(lefs_$(1))' FIGURE_DEF=$$< FIGURE_MACRO_LIBS='$(2)' \
		FIGURE_NETLIST=$(FIGURES_OUT)/views/$(1).v FIGURE_SPEF=$(FIGURES_OUT)/views/$(1).spef \
		openroad -no_init -threads $(FIGURES_THREADS) -exit scripts/figures/placed_views.tcl > $(FIGURES_OUT)/views/$(1).log 2>&1
endef
$(eval $(call figures_views,ulc_lane,))
$(eval $(call figures_views,ulc_top,$(SRAM_LIB) $(LANE_VIEWS)/ulc_lane_slow.lib))

# Timing figures on the flat view of both levels: mode, script, clocks, and
# for a self test an added SDC and one corner
FIGURES_INPUTS = $(FIGURES_TOP_NETLIST) $(FIGURES_LANE_NETLIST) $(FIGURES_TOP_SPEF) $(FIGURES_LANE_SPEF)
figures_timing = PLATFORM_DIR=$(PLATFORM_DIR) FIGURE_TOP_NETLIST=$(FIGURES_TOP_NETLIST) \
	FIGURE_LANE_NETLIST=$(FIGURES_LANE_NETLIST) FIGURE_TOP_SPEF=$(FIGURES_TOP_SPEF) \
	FIGURE_LANE_SPEF=$(FIGURES_LANE_SPEF) FIGURE_CLOCKS=$(3) FIGURE_MODE=$(1) \
	FIGURE_SDC='sdc/ulc_top.$(1).sdc scripts/figures/flat_crossings.sdc $(4)' FIGURE_CORNERS='$(or $(5),$(FIGURES_CORNERS))' \
	sta -no_init -threads $(FIGURES_THREADS) -exit scripts/figures/$(2).tcl
FIGURES_CORNERS ?= slow typ fast

# Each figure keeps its log and prints its verdicts; a miss fails its target
figures_show = grep -E '^(FIGURE|pass|FAIL|note|input)' $(1); grep -q '^FIGURES PASS' $(1)

FIGURES = flat-func flat-shift clock-trees pointer-buses slvt utilization
.PHONY: figures $(addprefix figures-,$(FIGURES))
figures:
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -k $(addprefix figures-,$(FIGURES))

figures-flat-func figures-flat-shift: figures-flat-%: $(FIGURES_INPUTS)
	mkdir -p $(FIGURES_OUT)
	-$(call figures_timing,$*,flat_timing,$(FIGURES_CLOCKS)) > $(FIGURES_OUT)/flat_timing_$*.log 2>&1
	@$(call figures_show,$(FIGURES_OUT)/flat_timing_$*.log)

figures-clock-trees: $(FIGURES_INPUTS)
	mkdir -p $(FIGURES_OUT)
	-$(call figures_timing,func,clock_trees,propagated) > $(FIGURES_OUT)/clock_trees.log 2>&1
	@$(call figures_show,$(FIGURES_OUT)/clock_trees.log)

figures-pointer-buses: $(FIGURES_INPUTS)
	mkdir -p $(FIGURES_OUT)
	-$(call figures_timing,func,pointer_buses,$(FIGURES_CLOCKS)) > $(FIGURES_OUT)/pointer_buses.log 2>&1
	@$(call figures_show,$(FIGURES_OUT)/pointer_buses.log)

figures-slvt: $(FIGURES_TOP_NETLIST) $(FIGURES_LANE_NETLIST)
	mkdir -p $(FIGURES_OUT)
	-python3 scripts/figures/slvt_share.py $^ > $(FIGURES_OUT)/slvt_share.log 2>&1
	@$(call figures_show,$(FIGURES_OUT)/slvt_share.log)

# Utilization sizes the floorplan, so it is read on the placed levels at
# every stage: clock trees, hold buffers and fill come after it
figures-utilization: $(call results,ulc_top)/3_place.def $(call results,ulc_lane)/3_place.def
	mkdir -p $(FIGURES_OUT)
	-python3 scripts/figures/utilization.py $^ $(lefs_ulc_top) > $(FIGURES_OUT)/utilization.log 2>&1
	@$(call figures_show,$(FIGURES_OUT)/utilization.log)

# Each figure seen to fail once on a bad input, at the slow corner
FIGURES_SELFTEST = $(FIGURES_OUT)/selftest

.PHONY: figures-selftest
figures-selftest: $(FIGURES_INPUTS) $(FIGURES_TOP_DEF) $(FIGURES_LANE_DEF)
	mkdir -p $(FIGURES_SELFTEST)
	! $(call figures_timing,func,flat_timing,$(FIGURES_CLOCKS),tests/cases/figures_ring_uncertainty.sdc,slow) \
		> $(FIGURES_SELFTEST)/flat_timing.log 2>&1
	grep '^FAIL setup/func/slow/ring_clk ' $(FIGURES_SELFTEST)/flat_timing.log
	python3 tests/cases/figures_drop_spef_net.py $(FIGURES_TOP_SPEF) $(FIGURES_SELFTEST)/dropped_net.spef
	! $(subst FIGURE_TOP_SPEF=$(FIGURES_TOP_SPEF),FIGURE_TOP_SPEF=$(FIGURES_SELFTEST)/dropped_net.spef,$(call figures_timing,func,flat_timing,$(FIGURES_CLOCKS),,slow)) \
		> $(FIGURES_SELFTEST)/dropped_net.log 2>&1
	grep '^FAIL flat_timing .* drivers have no parasitics' $(FIGURES_SELFTEST)/dropped_net.log
	! $(call figures_timing,func,clock_trees,propagated,tests/cases/figures_late_sram_clock.sdc,slow) \
		> $(FIGURES_SELFTEST)/clock_trees.log 2>&1
	grep '^FAIL insertion/slow/core_clk .* at u_pool.g_pipe\[0\].g_bank\[0\].u_sram.u_ram/clk ' $(FIGURES_SELFTEST)/clock_trees.log
	! $(call figures_timing,func,pointer_buses,$(FIGURES_CLOCKS),tests/cases/figures_slow_pointer_bit.sdc,slow) \
		> $(FIGURES_SELFTEST)/pointer_buses.log 2>&1
	grep '^FAIL pointer_delay/slow/u_lane2/write .* on bit 1 ' $(FIGURES_SELFTEST)/pointer_buses.log
	grep '^FAIL pointer_spread/slow/u_lane2/write ' $(FIGURES_SELFTEST)/pointer_buses.log
	! grep '^FAIL pointer_.*/u_lane[013]/' $(FIGURES_SELFTEST)/pointer_buses.log
	! python3 scripts/figures/slvt_share.py tests/cases/figures_slvt_top.v $(FIGURES_LANE_NETLIST) \
		> $(FIGURES_SELFTEST)/slvt_share.log 2>&1
	grep '^FAIL slvt/ulc_top 75.0% of 4 cells' $(FIGURES_SELFTEST)/slvt_share.log
	python3 tests/cases/figures_wide_channel.py $(FIGURES_TOP_DEF) $(FIGURES_SELFTEST)/wide_channel.def
	! python3 scripts/figures/utilization.py $(FIGURES_SELFTEST)/wide_channel.def $(FIGURES_LANE_DEF) $(lefs_ulc_top) \
		> $(FIGURES_SELFTEST)/utilization.log 2>&1
	grep '^FAIL channel/u_lane2/u_lane3 ' $(FIGURES_SELFTEST)/utilization.log
