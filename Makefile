# Ashford-MRE implementation flow

include tools/tools.mk

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

json_files = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Port slice
SLICE = build/mre_slice
SLICE_RTL ?= $(call json_files,designs/mre_slice.json)
SLICE_FLOW = $(CURDIR)/flow/mre_slice
SLICE_RESULTS = $(SLICE)/orfs/results/asap7/mre_slice/base
SLICE_LOGS = $(SLICE)/orfs/logs/asap7/mre_slice/base
SLICE_ORFS = $(ORFS) DESIGN_CONFIG=$(SLICE_FLOW)/config.mk WORK_HOME=$(CURDIR)/$(SLICE)/orfs \
             DONT_USE_CELLS="$(FLOW_DONT_USE)"
SLICE_FLOORPLAN_SCRIPTS = $(addprefix flow/mre_slice/,config.mk floorplan.tcl pins.tcl macros.tcl pdn.tcl) \
                          flow/common/scan_swap.tcl flow/common/check_layout.tcl
SLICE_PLACE_SCRIPTS = flow/mre_slice/config.mk flow/mre_slice/stitch.tcl flow/common/scan_stitch.tcl \
                      flow/common/timing_report.tcl flow/common/check_layout.tcl scripts/check_floorplan.py

# Flow cells barred from repair: the platform's list, scan flops, flops
# other than DFFHQNx1 in RVT, latches and clock gates
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL \
                DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

.PHONY: all synth-slice floorplan-slice place-slice timing-slice eqcheck-slice early-slice \
        check-floorplan-slice test-check-floorplan test-check-layout clean-slice

all: place-slice $(if $(wildcard flow/mre_top/rules.mk),place-top)

# Synthesis
synth-slice: $(SLICE)/synth/mre_slice.v

$(SLICE)/synth/mre_slice.v: $(SLICE_RTL) constraints/mre_slice_func.sdc tools/synth.tcl tools/tools.mk
	@echo "== synth mre_slice"
	@mkdir -p $(@D)
	$(call gatesyn_run,mre_slice,$(@D),$(SLICE_RTL),constraints/mre_slice_func.sdc)
	@$(PYTHON) flow/common/count_cells.py $@ | tee $(@D)/counts.txt

# Floorplan: outline, pins, scan swap, macros, taps, power grid
floorplan-slice: $(SLICE)/floorplan/mre_slice.def

$(SLICE)/floorplan/mre_slice.def: $(SLICE)/synth/mre_slice.v $(SLICE_FLOORPLAN_SCRIPTS) constraints/mre_slice_func.sdc
	@echo "== floorplan mre_slice"
	@mkdir -p $(SLICE_RESULTS) $(@D)
	@cp $(SLICE)/synth/mre_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	@cp constraints/mre_slice_func.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	@$(SLICE_ORFS) do-1_synth do-floorplan > $(@D)/orfs.log 2>&1 || (tail -30 $(@D)/orfs.log; exit 1)
	@$(call laypnr_check,$(SLICE_RESULTS)/2_floorplan.odb,$(@D),floorplan)

# Placement: first global placement, scan stitch, timing-driven global
# placement, repair of slews and loads, detailed placement
place-slice: $(SLICE)/place/mre_slice.def

$(SLICE)/place/mre_slice.def: $(SLICE)/floorplan/mre_slice.def $(SLICE_PLACE_SCRIPTS)
	@echo "== place mre_slice"
	@mkdir -p $(@D)
	@$(SLICE_ORFS) do-place > $(@D)/orfs.log 2>&1 || (tail -30 $(@D)/orfs.log; exit 1)
	$(call laypnr_report,$(SLICE_RESULTS)/3_3_place_gp.odb,$(@D)/timing_gp.rpt)
	$(call laypnr_report,$(SLICE_RESULTS)/3_place.odb,$(@D)/timing.rpt)
	@$(call laypnr_check,$(SLICE_RESULTS)/3_place.odb,$(@D),place)
	@$(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(SLICE_LOGS) > $(@D)/elapsed.txt
	@$(PYTHON) flow/common/count_cells.py $@ --slvt-limit 25 | tee $(@D)/counts.txt
	$(PYTHON) scripts/check_floorplan.py --def $@ --config flow/mre_slice/config.mk

timing-slice:
	$(call laypnr_report,$(SLICE_RESULTS)/3_place.odb,$(SLICE)/place/timing.rpt)

clean-slice:
	rm -rf $(SLICE)/synth $(SLICE)/floorplan $(SLICE)/place $(SLICE)/orfs $(SLICE)/eqcheck $(SLICE)/signoff_early $(SLICE)/cases

# Equivalence of the synthesized netlist with the RTL
eqcheck-slice: $(SLICE)/synth/mre_slice.v
	@echo "== eqcheck mre_slice"
	$(call eqcheck_run,mre_slice,$(SLICE)/eqcheck,$(SLICE)/synth/mre_slice.v,$(SLICE)/synth/stages,$(SLICE_RTL))

# Sign-off of constraints and taps on the placed slice
early-slice: $(SLICE)/place/mre_slice.def
	@echo "== signoff --early mre_slice"
	$(SIGNOFF) run signoff/mre_slice.toml -j $(THREADS) --early $< --out $(SLICE)/signoff_early

# Floorplan check on the placed slice, and its fault cases
check-floorplan-slice: $(SLICE)/place/mre_slice.def
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/mre_slice/config.mk

CASES = tests/cases/check_floorplan
test-check-floorplan:
	@echo "== check_floorplan fault cases"
	@mkdir -p $(SLICE)
	@$(call expect_failure,$(CASES)/macro_flipped.def,flow/mre_slice/config.mk,FAIL macro u_group_table.u_table.u_ram)
	@$(call expect_failure,$(CASES)/macro_flipped.def,$(CASES)/layer_m7.mk,FAIL routing layers)
	@echo "test-check-floorplan: 2 passed, 0 failed"

# Run the floorplan check on a bad input: it must fail with the given line
define expect_failure
	if $(PYTHON) scripts/check_floorplan.py --def $(1) --config $(2) > $(SLICE)/case.log 2>&1; then \
	  echo "test-check-floorplan: $(1) with $(2) passed, but must fail"; exit 1; fi; \
	if ! grep -q '$(3)' $(SLICE)/case.log; then \
	  cat $(SLICE)/case.log; echo "test-check-floorplan: no '$(3)'"; exit 1; fi; \
	echo "test-check-floorplan: $(1) with $(2) fails as it must: $(3)"
endef


# Layout check fault cases on the placed slice
LAYOUT_CASES = tests/cases/check_layout
test-check-layout: $(SLICE)/place/mre_slice.def
	@echo "== check_layout fault cases"
	@mkdir -p $(SLICE)/cases
	@$(call expect_check_failure,$(SLICE_RESULTS)/3_place.odb,$(LAYOUT_CASES)/unconstrained.sdc,FAIL check_setup)
	@$(call expect_check_failure,$(SLICE_RESULTS)/3_place.odb,$(LAYOUT_CASES)/unmatched.sdc,name what does not exist)
	@$(call broken_layout,macro_overlap)
	@$(call expect_check_failure,$(SLICE)/cases/macro_overlap.odb,,overlaps)
	@$(call broken_layout,supply_open)
	@$(call expect_check_failure,$(SLICE)/cases/supply_open.odb,,is unconnected)
	@echo "test-check-layout: 4 passed, 0 failed"

define broken_layout
	LAYOUT=$(SLICE_RESULTS)/3_place.odb FAULTY=$(SLICE)/cases/$(1).odb \
	  $(LAYPNR) -exit $(LAYOUT_CASES)/$(1).tcl > $(SLICE)/cases/$(1).log 2>&1 || (tail $(SLICE)/cases/$(1).log; exit 1)
endef

define expect_check_failure
	if ($(call laypnr_check,$(1),$(SLICE)/cases,place,$(2))) > $(SLICE)/cases/case.log 2>&1; then \
	  echo "test-check-layout: $(1) $(2) passed, but must fail"; exit 1; fi; \
	if ! grep -q '$(3)' $(SLICE)/cases/case.log; then \
	  cat $(SLICE)/cases/case.log; echo "test-check-layout: no '$(3)'"; exit 1; fi; \
	echo "test-check-layout: $(notdir $(1)) $(notdir $(2)) fails as it must: $(3)"
endef

# Top level, from its own rules
-include flow/mre_top/rules.mk
