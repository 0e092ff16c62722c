# Parquetry-ULC

.PHONY: FORCE
FORCE:

# ---------------------------------------------------------------------------
# Physical flow: synthesis, floorplan and placement of both levels
# ---------------------------------------------------------------------------

FLOW_BUILD := build/flow
include tools/tools.mk

design_files = $(if $(wildcard designs/$(1).json),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' designs/$(1).json))
LANE_RTL ?= $(call design_files,ulc_lane)
TOP_RTL ?= $(call design_files,ulc_top)
SRAM_LIB := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
SRAM_LEF := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
LANE_VIEWS := $(FLOW_BUILD)/ulc_lane/abstract
LANE_LIBS := $(foreach corner,slow typ fast,$(LANE_VIEWS)/ulc_lane_$(corner).lib)
results = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base
KIT_LEFS := $(addprefix $(PLATFORM_DIR)/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
	asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef)
lefs_ulc_lane := $(KIT_LEFS)
lefs_ulc_top := $(KIT_LEFS) $(SRAM_LEF) $(CURDIR)/$(LANE_VIEWS)/ulc_lane.lef

# Stages follow content, not dates: a stamp is rewritten only when the names
# or contents of its inputs change.
define stamp
@mkdir -p $(dir $(1))
@{ echo $(2); cat $(2); } | sha256sum > $(1).new
@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv -f $(1).new $(1); fi
endef
flow_files = $(wildcard flow/*.tcl flow/*.mk flow/$(1)/*) tools/tools.mk $(if $(filter ulc_top,$(1)),tools/top_repair.tcl tools/routed_repair.tcl) sdc/$(1).func.sdc sdc/$(1).shift.sdc sdc/ulc_common.sdc

# Synthesis
$(FLOW_BUILD)/ulc_lane/synth.sum: FORCE
	$(call stamp,$@,$(LANE_RTL) sdc/ulc_lane.func.sdc sdc/ulc_common.sdc tools/synth.tcl)

$(FLOW_BUILD)/ulc_top/synth.sum: $(LANE_VIEWS)/ulc_lane_slow.lib FORCE
	$(call stamp,$@,$(TOP_RTL) sdc/ulc_top.func.sdc sdc/ulc_common.sdc tools/synth.tcl $(LANE_VIEWS)/ulc_lane_slow.lib)

$(FLOW_BUILD)/ulc_lane/synth/netlist.v: $(FLOW_BUILD)/ulc_lane/synth.sum
	$(call synth_run,ulc_lane,$(LANE_RTL),,)

$(FLOW_BUILD)/ulc_top/synth/netlist.v: $(FLOW_BUILD)/ulc_top/synth.sum
	$(call synth_run,ulc_top,$(TOP_RTL),ulc_lane,$(SRAM_LIB) $(CURDIR)/$(LANE_VIEWS)/ulc_lane_slow.lib)

# Floorplan: netlist and constraints into the flow, floorplan hooks, scan swap
define floorplan_rule
$(FLOW_BUILD)/$(1)/floorplan.sum: $(FLOW_BUILD)/$(1)/synth/netlist.v $(2) FORCE
	$$(call stamp,$$@,$(FLOW_BUILD)/$(1)/synth/netlist.v $(2) $(call flow_files,$(1)))

$(call results,$(1))/2_floorplan.odb: $(FLOW_BUILD)/$(1)/floorplan.sum
	rm -rf $(addprefix $(FLOW_BUILD)/$(1)/,results logs reports objects)
	mkdir -p $(call results,$(1))
	cp $(FLOW_BUILD)/$(1)/synth/netlist.v $(call results,$(1))/1_2_yosys.v
	echo "source $(CURDIR)/sdc/$(1).func.sdc" > $(call results,$(1))/1_2_yosys.sdc
	$$(call orfs,$(1),do-1_synth do-floorplan)
endef
$(eval $(call floorplan_rule,ulc_lane,))
$(eval $(call floorplan_rule,ulc_top,$(LANE_VIEWS)/ulc_lane.lef $(LANE_LIBS)))

# Placement: global placement, scan stitching, repair and detailed
# placement, at the top a setup repair (second argument); then the DEF, the
# placed timing and a picture
define place_rule
$(call results,$(1))/3_place.odb: $(call results,$(1))/2_floorplan.odb
	$$(call orfs,$(1),do-place)
	$(if $(2),$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/$(1)/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair))
	$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/placed_report.tcl RUN_LOG_NAME_STEM=placed_report)
	PICTURE_LEFS='$(lefs_$(1))' PICTURE_DEF=$(CURDIR)/$(call results,$(1))/3_place.def \
		PICTURE_PNG=$(CURDIR)/$(FLOW_BUILD)/$(1)/$(1).png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(FLOW_BUILD)/$(1)/picture.log 2>&1
endef
$(eval $(call place_rule,ulc_lane))
$(eval $(call place_rule,ulc_top,setup))

# Clock tree, with the port budgets read again against it and the repair
# after it
define cts_rule
$(call results,$(1))/4_cts.odb: $(call results,$(1))/3_place.odb
	$$(call orfs,$(1),do-cts)
endef
$(eval $(call cts_rule,ulc_lane))
$(eval $(call cts_rule,ulc_top))

# Global route with its repair, then detailed route and filler cells, at the
# top a setup ECO on the routed wires (second argument)
define route_rule
$(call results,$(1))/5_1_grt.odb: $(call results,$(1))/4_cts.odb
	$$(call orfs,$(1),do-5_1_grt)

$(call results,$(1))/5_route.odb: $(call results,$(1))/5_1_grt.odb
	$$(call orfs,$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(if $(2),$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/$(1)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco))
endef
$(eval $(call route_rule,ulc_lane))
$(eval $(call route_rule,ulc_top,eco))

# Final database, netlist and DEF, the GDS, the routed timing at each
# corner and a picture
define final_rule
$(call results,$(1))/6_final.gds: $(call results,$(1))/5_route.odb
	$$(call orfs,$(1),do-finish)
	$$(call orfs,$(1),do-gds)
	$$(foreach corner,slow typ fast,$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/routed_report.tcl \
		RUN_LOG_NAME_STEM=routed_report_$$(corner) CORNERS=$$(corner)) &&) true
	PICTURE_LEFS='$(lefs_$(1))' PICTURE_DEF=$(CURDIR)/$(call results,$(1))/6_final.def \
		PICTURE_PNG=$(CURDIR)/$(FLOW_BUILD)/$(1)/$(1)_routed.png QT_QPA_PLATFORM=offscreen \
		openroad -exit flow/picture.tcl > $(FLOW_BUILD)/$(1)/picture_routed.log 2>&1
endef
$(eval $(call final_rule,ulc_lane))
$(eval $(call final_rule,ulc_top))

# Supply points of the top for sign-off's IR drop, from its placed DEF; the
# file is committed, so this runs by hand when the outline changes
.PHONY: sources-ulc_top
sources-ulc_top: $(call results,ulc_top)/3_place.odb
	SOURCES_LEFS='$(lefs_ulc_top)' SOURCES_DEF=$(call results,ulc_top)/3_place.def \
		SOURCES_TOML=signoff/ulc_top.sources.toml openroad -exit flow/ulc_top/power_sources.tcl \
		> $(FLOW_BUILD)/ulc_top/power_sources.log 2>&1

# Abstract of a level: the LEF and one Liberty view a corner, each from a
# session of its own, from the routed level. CI stops at placement, so its
# top reads views of the placed lane (LANE_ABSTRACT_SOURCE=3_place).
stage_file = $(call results,$(1))/$(if $(filter 6_final,$(2)),6_final.gds,$(2).odb)
define abstract_rule
$(FLOW_BUILD)/$(1)/abstract/$(1).lef $(foreach corner,slow typ fast,$(FLOW_BUILD)/$(1)/abstract/$(1)_$(corner).lib) &: \
		$(call stage_file,$(1),$(2))
	$$(foreach corner,slow typ fast,$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/abstract.tcl \
		RUN_LOG_NAME_STEM=abstract_$$(corner) CORNERS=$$(corner) ABSTRACT_SOURCE=$(2) \
		ABSTRACT_DIR=$(CURDIR)/$(FLOW_BUILD)/$(1)/abstract) &&) true
endef
LANE_ABSTRACT_SOURCE ?= 6_final
$(eval $(call abstract_rule,ulc_lane,$(LANE_ABSTRACT_SOURCE)))
$(eval $(call abstract_rule,ulc_top,6_final))

# Hand-off of a routed level: GDS, netlist, SPEF, the SDC of each mode with
# its port budgets resolved against the tree, the pin order and the
# abstract, and at the top each lane's pin order with what every lane pin
# meets there (second argument). ASAP7 has one set of extraction rules, so
# the SPEF of every corner is the same extraction. The top hands off its
# abstract with the M7 obstruction cut clear of the chip's kept tracks
# (third argument), after checking its routed M7 shapes against them. The
# abstract that the flow itself reads stays whole.
define handoff_rule
.PHONY: handoff-$(1)
handoff-$(1): $(call results,$(1))/6_final.gds $(FLOW_BUILD)/$(1)/abstract/$(1).lef $(if $(2),$(LANE_VIEWS)/ulc_lane.lef)
	rm -rf $(FLOW_BUILD)/$(1)/handoff
	$$(foreach mode,func shift,$$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/flow/handoff.tcl \
		RUN_LOG_NAME_STEM=handoff_$$(mode) HANDOFF_MODE=$$(mode) \
		HANDOFF_DIR=$(CURDIR)/$(FLOW_BUILD)/$(1)/handoff) > /dev/null &&) true
	$$(foreach corner,slow typ fast,cp $(FLOW_BUILD)/$(1)/handoff/$(1).spef $(FLOW_BUILD)/$(1)/handoff/$(1)_$$(corner).spef &&) true
	rm $(FLOW_BUILD)/$(1)/handoff/$(1).spef
	cp $(call results,$(1))/6_final.gds $(FLOW_BUILD)/$(1)/handoff/$(1).gds
	cp $(call results,$(1))/6_final.v $(FLOW_BUILD)/$(1)/handoff/$(1).v
	cp $(FLOW_BUILD)/$(1)/abstract/$(1)_*.lib $(FLOW_BUILD)/$(1)/handoff/
	$(if $(3),python3 scripts/keep_m7_tracks.py --tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
		--def $(call results,$(1))/6_final.def --lef $(FLOW_BUILD)/$(1)/abstract/$(1).lef \
		--out $(FLOW_BUILD)/$(1)/handoff/$(1).lef,cp $(FLOW_BUILD)/$(1)/abstract/$(1).lef $(FLOW_BUILD)/$(1)/handoff/)
	$(if $(2),python3 scripts/pin_order.py --lane-lef $(LANE_VIEWS)/ulc_lane.lef --def $(call results,$(1))/6_final.def \
		--out $(FLOW_BUILD)/$(1)/handoff/$(1).lane_pins.csv $(lefs_$(1)))
endef
$(eval $(call handoff_rule,ulc_lane))
$(eval $(call handoff_rule,ulc_top,lane_pins,keep_m7))

# Checks of a placed level: floorplan and scan targets, the CI gate in both
# modes, and equivalence with the RTL
define check_rules
.PHONY: check-floorplan-$(1) flow-check-$(1) equiv-$(1)
check-floorplan-$(1): $(call results,$(1))/3_place.odb
	CHECK_LEVEL=$(1) CHECK_DEF=$(call results,$(1))/3_place.def CHECK_LEFS='$(lefs_$(1))' \
		openroad -exit scripts/check_floorplan.tcl > $(FLOW_BUILD)/$(1)/check_floorplan.log 2>&1; \
		status=$$$$?; grep -E '^(pass|FAIL) |^FLOORPLAN' $(FLOW_BUILD)/$(1)/check_floorplan.log; exit $$$$status

flow-check-$(1): $(call results,$(1))/3_place.odb
	$$(call flow_check,$(1),func,sdc/$(1).func.sdc)
	$$(call flow_check,$(1),shift,sdc/$(1).shift.sdc)

equiv-$(1): $(call results,$(1))/3_place.odb
	$$(call equiv_run,$(1),$(2),$(3),$$(realpath $(FLOW_BUILD))/$(1)/equiv,$(4),$(5))
endef
$(eval $(call check_rules,ulc_lane,$(LANE_RTL),,,core_clk rx_clk ring_clk))
$(eval $(call check_rules,ulc_top,$(TOP_RTL),ulc_lane,$(SRAM_LIB) $(CURDIR)/$(LANE_VIEWS)/ulc_lane_slow.lib,core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk))

.PHONY: synth-ulc_lane synth-ulc_top floorplan-ulc_lane floorplan-ulc_top place-ulc_lane place-ulc_top flow ci-flow
synth-ulc_lane: $(FLOW_BUILD)/ulc_lane/synth/netlist.v
synth-ulc_top: $(FLOW_BUILD)/ulc_top/synth/netlist.v
floorplan-ulc_lane: $(call results,ulc_lane)/2_floorplan.odb
floorplan-ulc_top: $(call results,ulc_top)/2_floorplan.odb
place-ulc_lane: $(call results,ulc_lane)/3_place.odb
place-ulc_top: $(call results,ulc_top)/3_place.odb
define stage_targets
.PHONY: cts-$(1) grt-$(1) route-$(1) final-$(1)
cts-$(1): $(call results,$(1))/4_cts.odb
grt-$(1): $(call results,$(1))/5_1_grt.odb
route-$(1): $(call results,$(1))/5_route.odb
final-$(1): $(call results,$(1))/6_final.gds
endef
$(eval $(call stage_targets,ulc_lane))
$(eval $(call stage_targets,ulc_top))
flow: handoff-ulc_lane place-ulc_top

# Each own check seen to fail once on a bad input: a PCS pin moved to the
# north edge, a lane crowded 2 points over its utilization target, and
# constraints with an unmatched exception and a missing output delay
SELFTEST := $(FLOW_BUILD)/ulc_lane/selftest
.PHONY: check-selftest
check-selftest: $(call results,ulc_lane)/3_place.odb
	mkdir -p $(SELFTEST)
	python3 tests/cases/check_floorplan_moved_pin.py $(call results,ulc_lane)/3_place.def $(SELFTEST)/moved_pin.def
	! CHECK_LEVEL=ulc_lane CHECK_DEF=$(SELFTEST)/moved_pin.def CHECK_LEFS='$(lefs_ulc_lane)' \
		openroad -exit scripts/check_floorplan.tcl > $(SELFTEST)/check_floorplan.log 2>&1
	grep 'FAIL  pin sides: 1 ports off their edge {pcs_data\[0\] (north)}' $(SELFTEST)/check_floorplan.log
	python3 tests/cases/check_floorplan_crowded.py $(call results,ulc_lane)/3_place.def $(SELFTEST)/crowded.def $(lefs_ulc_lane)
	! CHECK_LEVEL=ulc_lane CHECK_DEF=$(SELFTEST)/crowded.def CHECK_LEFS='$(lefs_ulc_lane)' \
		openroad -exit scripts/check_floorplan.tcl > $(SELFTEST)/check_floorplan_crowded.log 2>&1
	grep 'FAIL  utilization: 60.0% placed, target 58% within 1 point' $(SELFTEST)/check_floorplan_crowded.log
	! $(MAKE) --no-print-directory flow-check-selftest > $(SELFTEST)/flow_check.log 2>&1
	grep 'FAIL  endpoints: 1 unconstrained' $(FLOW_BUILD)/ulc_lane/flow_check_selftest.log
	grep 'STA-0366' $(FLOW_BUILD)/ulc_lane/flow_check_selftest.log

.PHONY: flow-check-selftest
flow-check-selftest:
	$(call flow_check,ulc_lane,selftest,tests/cases/flow_check_unmatched.sdc)

# CI: the lane through placement, its gate, its floorplan check, the proof,
# and the own checks on their bad inputs
ci-flow: flow-check-ulc_lane check-floorplan-ulc_lane equiv-ulc_lane check-selftest

# ---------------------------------------------------------------------------
# CI: model tests, sign-off's function checks, the placed lane with its
# gates, and the early constraint checks of both levels
# ---------------------------------------------------------------------------

CI_OUT := build/ci
LANE_PLACED_DEF := $(call results,ulc_lane)/3_place.def

# The function checks and the layout checks share nothing, so they run side
# by side. Mutants are drawn at the top, whose draw spans the lane's modules
# too; the lane's own draw runs in the full sign-off.
.PHONY: ci ci-model ci-function ci-layout ci-early
ci: ci-model
	$(MAKE) --no-print-directory -j2 ci-function ci-layout
	@echo "CI PASS"

ci-model:
	python3 -m pytest -q tests

# Murphi models of the deskew pool's ordering rules, outside CI
.PHONY: model
model:
	sh formal/run.sh

ci-function:
	signoff run signoff/ulc_lane.toml --only lock,design,bench,coverage --out $(CI_OUT)/ulc_lane_function
	signoff run signoff/ulc_top.toml --only lock,design,bench,coverage,mutants --out $(CI_OUT)/ulc_top_function

# The layout checks run serially inside: the flow's stages would otherwise
# take the job slots of the outer make and start out of order.
ci-layout:
	$(MAKE) --no-print-directory -j1 ci-flow
	$(MAKE) --no-print-directory -j1 ci-early

ci-early: place-ulc_lane
	$(MAKE) --no-print-directory synth-ulc_top LANE_ABSTRACT_SOURCE=3_place
	signoff run signoff/ulc_lane.toml --early $(LANE_PLACED_DEF) --out $(CI_OUT)/ulc_lane_early
	signoff run signoff/ulc_top.toml --early $(FLOW_BUILD)/ulc_top/synth/netlist.v --out $(CI_OUT)/ulc_top_early

# Figures that sign-off does not measure
include scripts/figures.mk

# ---------------------------------------------------------------------------
# Sign-off: both levels from a clean checkout to GDS and their views, the
# sign-off command at each level (the lane first, since the top asks for its
# passing run), then the project's own scripts. Every script runs, and the
# target fails if any of them failed.
# ---------------------------------------------------------------------------

OWN_CHECKS := \
	"$(MAKE) --no-print-directory figures FIGURES_STAGE=6_final" \
	"scripts/sim_scan_shift.sh ulc_lane $(call results,ulc_lane)/6_final.v" \
	"scripts/sim_scan_shift.sh ulc_top $(call results,ulc_top)/6_final.v" \
	"scripts/sim_scan_shift.sh --bad ulc_lane $(call results,ulc_lane)/6_final.v" \
	"scripts/sim_scan_shift.sh --bad ulc_top $(call results,ulc_top)/6_final.v" \
	"scripts/sim_scan_shift.sh --bad-reset $(call results,ulc_lane)/6_final.v" \
	"tools/sim_four_state.sh" \
	"scripts/sim_latency.sh" \
	"scripts/sim_tracker_bound.sh" \
	"scripts/sim_high_water.sh" \
	"scripts/sim_claim_pair.sh" \
	"scripts/sim_claim_pair.sh --bad" \
	"scripts/sim_eb_depth.sh" \
	"scripts/sim_no_slip.sh" \
	"scripts/sim_no_slip.sh --bad" \
	"python3 scripts/pin_order.py --bad" \
	"python3 scripts/keep_m7_tracks.py --bad"

.PHONY: signoff own-checks
signoff: handoff-ulc_lane handoff-ulc_top
	signoff run signoff/ulc_lane.toml
	signoff run signoff/ulc_top.toml
	$(MAKE) --no-print-directory own-checks

own-checks:
	@failed=""; for check in $(OWN_CHECKS); do \
		echo "== $$check"; sh -c "$$check" || failed="$$failed\n  $$check"; \
	done; \
	if [ -n "$$failed" ]; then printf "OWN CHECKS FAIL:$$failed\n"; exit 1; fi; echo "OWN CHECKS PASS"
