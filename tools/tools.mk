# Tools of the flow, included by the Makefile.
# gatesyn synthesizes, laypnr runs the OpenROAD flow scripts, eqcheck proves
# the placed netlist against the RTL.

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
THREADS ?= 8
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# One stage of the OpenROAD flow scripts for one level, run in laypnr.
# DONT_USE_CELLS goes on the command line because the platform sets it after
# the design's config.mk: DFFHQx4 has no scan twin.
orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	WORK_HOME=$(CURDIR)/$(FLOW_BUILD)/$(1) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(THREADS) \
	DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*' \
	$(2)

# Synthesis of one level: level, RTL files, black boxes, macro libraries
synth_run = PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_TOP=$(1) SYNTH_FILES='$(2)' \
	SYNTH_SDC=$(CURDIR)/sdc/$(1).func.sdc SYNTH_OUT=$(FLOW_BUILD)/$(1)/synth \
	SYNTH_BLACKBOXES='$(3)' SYNTH_MACRO_LIBS='$(4)' SYNTH_THREADS=$(THREADS) \
	$(GATESYN) tools/synth.tcl > $(FLOW_BUILD)/$(1)/synth.log 2>&1

# CI gate on the placed level with one SDC: unconstrained endpoints, illegal
# macros and open supplies from the script, constraints that match nothing
# from laypnr's warnings while it reads the SDC. Arguments: level, name of
# the run, SDC.
define flow_check
$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/tools/flow_check.tcl RUN_LOG_NAME_STEM=flow_check_$(2) \
	CHECK_STAGE=3_place CHECK_SDC=$(CURDIR)/$(3)) > $(FLOW_BUILD)/$(1)/flow_check_$(2).log 2>&1
@grep -E '^(pass|FAIL) ' $(FLOW_BUILD)/$(1)/flow_check_$(2).log
@if grep -E 'STA-0(351|363|366|471|473)' $(FLOW_BUILD)/$(1)/flow_check_$(2).log; then \
	echo "FAIL  $(2): constraints that match nothing"; exit 1; fi
@grep -q 'FLOW CHECK PASS' $(FLOW_BUILD)/$(1)/flow_check_$(2).log
endef

# Equivalence of the placed netlist with the RTL. eqcheck refuses a path
# through a symbolic link and inputs in its working folder, so it runs in the
# real folder with its inputs one folder below. The scan outputs are taken
# off both sides and scan_en is held low, because the RTL ties the outputs.
# Arguments: level, RTL files, black boxes, folder, macro libraries, clocks
EQCHECK_LIBS = $(filter-out %FAKE.lib,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_*))
define equiv_run
rm -rf $(4) && mkdir -p $(4)/in
$(call orfs,$(1),run RUN_SCRIPT=$(CURDIR)/tools/eqcheck_netlist.tcl RUN_LOG_NAME_STEM=eqcheck_netlist \
	EQ_STAGE=3_place EQ_NETLIST=$(4)/in/netlist.v) > $(4)/netlist.log 2>&1
$(GATESYN) ref --top $(1) --remove-port scan_out $(foreach box,$(3),--blackbox $(box)) \
	$(foreach lib,$(EQCHECK_LIBS) $(5),--lib $(lib)) \
	-o $(4)/in/reference.v $(2) > $(4)/reference.log 2>&1
cp -r $(FLOW_BUILD)/$(1)/synth/stages $(4)/in/stages
@printf '%s\n' \
	"input_paths:" \
	"  - ['in/reference.v', 'in/reference.v.boxes']" \
	"  - ['in/netlist.v', 'in/reference.v.boxes']" \
	"verilog_design1_top: '$(1)'" \
	"verilog_design2_top: '$(1)'" \
	"liberty_files: [$(call quoted_list,$(EQCHECK_LIBS) $(5))]" \
	"mode: replace" \
	"golden_x: free" \
	"coarse_cells: true" \
	"clock: [$(call quoted_list,$(6))]" \
	"control_rule: off" \
	"constants: {scan_en: 0}" \
	"hints: ['in/stages']" \
	"threads: $(THREADS)" \
	"budget_wall_s: 300" > $(4)/job.yaml
cd $(4) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -1 eqcheck.log; exit $$status
endef
comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = $(subst $(space),$(comma)$(space),$(strip $(foreach item,$(1),'$(item)')))
