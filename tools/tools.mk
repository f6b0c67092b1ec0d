# Tool commands and libraries

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= /usr/local/bin/laypnr
OPENROAD ?= openroad
EQUIV_TOOL ?= eqcheck
SIGNOFF ?= signoff
PYTHON ?= python3
THREADS ?= 6

export FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Standard cells at SS, one set for each threshold
ss_libs = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(1)_SS_nldm_2*.lib.gz)) \
          $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib
SYNTH_LIBS = $(call ss_libs,RVT) $(call ss_libs,LVT) $(call ss_libs,SLVT)

MACROS = fakeram7_64x256 fakeram7_64x28 fakeram_256x128
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Cells barred in synthesis: the platform's own list, SLVT, every flop but
# DFFHQNx1 in RVT, scan flops and latches
SYNTH_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL \
                 DFFHQNx1_ASAP7_75t_L DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASRHQN* \
                 SDF* DHL* DLL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L

# gatesyn, from the Tcl script
define synth_run
	@DESIGN=$(1) SYNTH_DIR=$(2) THREADS=$(THREADS) SYNTH_FILES="$(3)" SYNTH_SDC=$(4) \
	SYNTH_LIBS="$(SYNTH_LIBS)" MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_TOOL) tools/synth.tcl > $(2)/synth.log 2>&1 || (tail -30 $(2)/synth.log; exit 1)
endef

# OpenROAD-flow-scripts on laypnr, one stage at a time
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(THREADS)

# laypnr reports and checks on a saved database
TIMING_LIBS = $(foreach vt,RVT LVT SLVT,$(call ss_libs,$(vt))) $(MACRO_LIBS)
define layout_report
	@TIMING_LIBS="$(TIMING_LIBS)" LAYOUT=$(1) TIMING_SDC=$(or $(3),constraints/mre_slice_func.sdc) REPORT=$(2) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT_TOOL) -threads $(THREADS) -exit flow/common/timing_report.tcl > $(2).log 2>&1 \
	  || (tail -20 $(2).log; exit 1)
	@grep '^timing_report:' $(2).log
endef

# Standard cells of every threshold and the macros at one corner (SS, TT
# or FF), as the platform lists them
corner_libs = $(foreach vt,RVT LVT SLVT,$(foreach group,AO_$(vt)_$(1)_nldm_211120 INVBUF_$(vt)_$(1)_nldm_220122 \
                OA_$(vt)_$(1)_nldm_211120 SIMPLE_$(vt)_$(1)_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz) \
                $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) $(MACRO_LIBS)

# Timing of a saved stage at one corner: layout, corner, parasitics
# (placement, global_routing, extraction or a SPEF), report, constraints
define layout_timing
	@TIMING_LIBS="$(call corner_libs,$(2))" LAYOUT=$(1) CORNER=$(2) PARASITICS=$(3) REPORT=$(4) \
	TIMING_SDC="$(5)" PLATFORM_DIR=$(PLATFORM_DIR) \
	$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/common/stage_timing.tcl > $(4).log 2>&1 || (tail -20 $(4).log; exit 1)
	@grep '^stage_timing:' $(4).log | tail -2
endef

# Layout checks as one shell command; an STA warning means that the
# constraints name something that does not exist
layout_check = TIMING_LIBS="$(TIMING_LIBS)" LAYOUT=$(1) TIMING_SDC=$(or $(4),constraints/mre_slice_func.sdc) \
	CHECK_DIR=$(2) STAGE=$(3) DESIGN=$(or $(5),mre_slice) \
	$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/common/check_layout.tcl > $(2)/check.log 2>&1; status=$$?; \
	grep '^check_layout:' $(2)/check.log; \
	if grep -E 'STA-[0-9]+' $(2)/check.log; then echo "check_layout: FAIL the constraints name what does not exist"; status=1; fi; \
	test $$status -eq 0

# eqcheck of a synthesized netlist against its RTL. eqcheck refuses paths
# through the build link and inputs in its own folder, so it runs in the
# real folder with the inputs one level below.
define equiv_run
	@rm -rf $(2) && mkdir -p $(2)/in
	@cp $(3) $(2)/in/net.v && cp -r $(4) $(2)/in/stages
	@$(SYNTH_TOOL) ref --top $(1) $(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),--lib $(lib)) --ignore-assertions \
	  -o $(2)/in/ref.v --findings $(2)/findings.txt $(5) > $(2)/ref.log 2>&1 || (tail -20 $(2)/ref.log; exit 1)
	@sed -e 's|@TOP@|$(1)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(SYNTH_LIBS) $(MACRO_LIBS),'$(lib)'))|" tools/eqcheck/synth.yaml > $(2)/job.yaml
	@cd $$(realpath $(2)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  echo "eqcheck: $(1) exit $$status"; exit $$status
endef
comma := ,

# Hooks with the layout tool's own commands and options, which the flow
# scripts source where these variables are set
export LAYOUT_BUS_ROUTING_TCL = $(CURDIR)/tools/layout/bus_routing.tcl
export LAYOUT_CTS_SETTINGS_TCL = $(CURDIR)/tools/layout/cts_settings.tcl
export LAYOUT_HOLD_REPAIR_TCL = $(CURDIR)/tools/layout/hold_repair.tcl
export LAYOUT_ROUTED_REPAIR_TCL = $(CURDIR)/tools/layout/routed_repair.tcl
export LAYOUT_PLACE_ARGS = -random_seed 1
export LAYOUT_CROSSTALK_MODEL_TCL = $(CURDIR)/tools/layout/crosstalk_model.tcl
export LAYOUT_ECO_WIRING_TCL = $(CURDIR)/tools/layout/eco_wiring.tcl

# Global route verdict from the layout tool's overflow messages: no edge
# may be short of tracks, and overflow may only eat into the layers'
# reserve, where free tracks are left
define global_route_check
	grep -E 'GRT-9038|GRT-9010|GRT-9011|GRT-0018|overflow' $(1) | tail -6; \
	if ! grep -q 'GRT-9038' $(1); then echo "global route: FAIL no overflow figure in $(1)"; exit 1; fi; \
	if grep 'GRT-9038' $(1) | tail -1 | grep -qv ' 0 edges short of tracks'; then \
	  echo "global route: FAIL edges short of tracks"; exit 1; fi; \
	if grep 'GRT-9010' $(1) | tail -1 | grep -qv 'all have free tracks'; then \
	  echo "global route: FAIL overflow without free tracks"; exit 1; fi
endef

# Coupled timing: the timer of each session and the model of switching
# neighbours
COUPLED_TIMER = $(LAYOUT_TOOL) -threads 2
COUPLED_MODEL = $(LAYOUT_CROSSTALK_MODEL_TCL)
