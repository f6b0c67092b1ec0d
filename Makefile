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
SLICE_PLACE_SCRIPTS = flow/mre_slice/config.mk flow/mre_slice/stitch.tcl flow/mre_slice/place_post.tcl flow/common/scan_stitch.tcl tools/tools.mk \
                      flow/common/spares.tcl flow/common/spare_clock_root.tcl scripts/spare_plan.py \
                      flow/common/timing_report.tcl flow/common/check_layout.tcl scripts/check_floorplan.py
SLICE_CTS_SCRIPTS = flow/common/spare_clock_root.tcl $(addprefix flow/mre_slice/,cts.mk cts_pre.tcl cts_post.tcl ram_drivers.tcl) constraints/mre_slice_flow.sdc flow/common/scan_restitch.tcl \
                    flow/common/spare_clocks.tcl \
                    flow/common/coupled_repair.tcl $(LAYOUT_CROSSTALK_MODEL_TCL) \
                    $(addprefix flow/common/,macro_clock_detach.tcl macro_clock_attach.tcl macro_clock_report.tcl)
SLICE_ROUTE_SCRIPTS = flow/mre_slice/route.mk flow/mre_slice/grt_pre.tcl flow/mre_slice/ram_drivers.tcl flow/mre_slice/spacing.tcl flow/common/spacing.tcl flow/common/coupled_repair.tcl $(LAYOUT_CROSSTALK_MODEL_TCL)
SLICE_STAGE_SCRIPTS = flow/common/stage_timing.tcl flow/common/check_layout.tcl flow/common/count_cells.py

# Flow cells barred from repair: the platform's list, scan flops, flops
# other than DFFHQNx1 in RVT, latches and clock gates
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL \
                DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

.PHONY: all signoff results synth-slice floorplan-slice place-slice timing-slice equiv-slice early-slice \
        check-floorplan-slice test-check-floorplan test-check-layout clean-slice \
        cts-slice grt-slice route-slice final-slice views-slice picture-slice power-sources-slice signoff-slice drc-review

all: place-slice views-slice $(if $(wildcard flow/mre_top/rules.mk),place-top)

# Every result from the committed files: both layouts to GDS with the top's
# hold ECO, the slice's whole sign-off beside the top's layout, the top's
# whole sign-off, which reads the slice's verdict, and the own checks. It
# ends with one verdict line for each level and the own checks.
# SIGNOFF_ARGS goes to both whole runs, for example --release.
SIGNOFF_ARGS ?=
signoff:
	@echo "== signoff: both levels from the committed files, then the own checks"
	$(MAKE) --no-print-directory final-slice views-slice picture-slice
	@echo "signoff: the slice's whole run beside the top's layout, its output in build/mre_slice/signoff.log"
	@$(MAKE) --no-print-directory signoff-slice > /dev/null 2>&1 & slice=$$!; \
	  $(MAKE) --no-print-directory layout-top; layout=$$?; \
	  wait $$slice; tail -1 build/mre_slice/signoff.log; exit $$layout
	-$(MAKE) --no-print-directory signoff-top
	-@mkdir -p build/checks && $(MAKE) --no-print-directory checks 2>&1 | tee build/checks/checks.log
	@status=0; \
	for log in mre_slice/signoff.log mre_top/signoff.log; do \
	  verdict=$$(tail -1 build/$$log 2>/dev/null | grep '^SIGNOFF ' || echo "no verdict, the run did not finish"); \
	  echo "signoff: $$(dirname $$log) $$verdict"; \
	  echo "$$verdict" | grep -q '^SIGNOFF PASS' || status=1; \
	done; \
	checks=$$(grep -x 'checks: \(PASS\|FAIL\)' build/checks/checks.log 2>/dev/null | tail -1 | sed 's/^checks: //'); \
	echo "signoff: own checks $${checks:-no verdict}"; \
	test "$$checks" = PASS || status=1; \
	exit $$status

# The former name of the target above
results: signoff

# Figures of a new layout into runs/signoff.csv, from the checks that make
# them. A release run (SIGNOFF_ARGS=--release) compares its figures with
# the record and refuses to write it, so a new layout is recorded first and
# the file committed. The top's power check reads the slice's whole run,
# so that run goes first.
RECORD_CHECKS = bench,size,placement,routing,power,slack,constrained,exceptions
.PHONY: record-slice record-top
record-slice: $(SLICE)/final/mre_slice.def
	$(SIGNOFF) run signoff/mre_slice.toml --record --only $(RECORD_CHECKS) -j $(THREADS) --out $(SLICE)/signoff_record

# Top layout and picture, for the step beside the slice's sign-off
.PHONY: layout-top
layout-top: final-top picture-top

# Synthesis
synth-slice: $(SLICE)/synth/mre_slice.v

$(SLICE)/synth/mre_slice.v: $(SLICE_RTL) constraints/mre_slice_func.sdc tools/synth.tcl tools/tools.mk
	@echo "== synth mre_slice"
	@mkdir -p $(@D)
	$(call synth_run,mre_slice,$(@D),$(SLICE_RTL),constraints/mre_slice_func.sdc)
	@$(PYTHON) flow/common/count_cells.py $@ | tee $(@D)/counts.txt

# Floorplan: outline, pins, scan swap, macros, taps, power grid
floorplan-slice: $(SLICE)/floorplan/mre_slice.def

$(SLICE)/floorplan/mre_slice.def: $(SLICE)/synth/mre_slice.v $(SLICE_FLOORPLAN_SCRIPTS) constraints/mre_slice_func.sdc
	@echo "== floorplan mre_slice"
	@mkdir -p $(SLICE_RESULTS) $(@D)
	@cp $(SLICE)/synth/mre_slice.v $(SLICE_RESULTS)/1_2_yosys.v
	@cp constraints/mre_slice_func.sdc $(SLICE_RESULTS)/1_2_yosys.sdc
	@$(SLICE_ORFS) do-1_synth do-floorplan > $(@D)/orfs.log 2>&1 || (tail -30 $(@D)/orfs.log; exit 1)
	@$(call layout_check,$(SLICE_RESULTS)/2_floorplan.odb,$(@D),floorplan)

# Placement: first global placement, scan stitch, timing-driven global
# placement, repair of slews and loads, detailed placement
place-slice: $(SLICE)/place/mre_slice.def

$(SLICE)/place/mre_slice.def: $(SLICE)/floorplan/mre_slice.def $(SLICE_PLACE_SCRIPTS)
	@echo "== place mre_slice"
	@mkdir -p $(@D)
	@$(SLICE_ORFS) do-place > $(@D)/orfs.log 2>&1 || (tail -30 $(@D)/orfs.log; exit 1)
	$(call layout_report,$(SLICE_RESULTS)/3_3_place_gp.odb,$(@D)/timing_gp.rpt)
	$(call layout_report,$(SLICE_RESULTS)/3_place.odb,$(@D)/timing.rpt)
	@$(call layout_check,$(SLICE_RESULTS)/3_place.odb,$(@D),place)
	@$(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(SLICE_LOGS) > $(@D)/elapsed.txt
	@$(PYTHON) flow/common/count_cells.py $@ --slvt-limit 25 | tee $(@D)/counts.txt
	$(PYTHON) scripts/check_floorplan.py --def $@ --config flow/mre_slice/config.mk
	@$(call spare_census,$@,$(SLICE)/spares/plan.tsv,mre_slice place,--max-distance $(SLICE_SPARE_DISTANCE))

# Census of the spare cells in a stage's DEF: every one kept, unresized,
# inputs tied and outputs open, and near every control register
SLICE_SPARE_DISTANCE = 20
define spare_census
	$(PYTHON) scripts/spare_count.py --def $(1) --plan $(2) --stage "$(3)" $(4) > $(dir $(1))spares.txt; \
	  status=$$?; cat $(dir $(1))spares.txt; exit $$status
endef

timing-slice:
	$(call layout_report,$(SLICE_RESULTS)/3_place.odb,$(SLICE)/place/timing.rpt)

clean-slice:
	rm -rf $(SLICE)/synth $(SLICE)/floorplan $(SLICE)/place $(SLICE)/orfs $(SLICE)/equivalence $(SLICE)/signoff_early $(SLICE)/cases \
	  $(SLICE)/cts $(SLICE)/grt $(SLICE)/route $(SLICE)/final $(SLICE)/views $(SLICE)/pictures $(SLICE)/signoff

# Save a stage: its database, timing of both modes at SS and FF, the layout
# checks (which write the DEF), run times and cell counts
define slice_stage
	@cp $(SLICE_RESULTS)/$(1).odb $(2)/mre_slice.odb
	$(call layout_timing,$(2)/mre_slice.odb,SS,$(3),$(2)/timing_func_ss.rpt,$(SLICE_SDC_func))
	$(call layout_timing,$(2)/mre_slice.odb,FF,$(3),$(2)/timing_func_ff.rpt,$(SLICE_SDC_func))
	$(call layout_timing,$(2)/mre_slice.odb,SS,$(3),$(2)/timing_shift_ss.rpt,$(SLICE_SDC_shift))
	$(call layout_timing,$(2)/mre_slice.odb,FF,$(3),$(2)/timing_shift_ff.rpt,$(SLICE_SDC_shift))
	@$(call layout_check,$(2)/mre_slice.odb,$(2),$(4))
	@$(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(SLICE_LOGS) > $(2)/elapsed.txt
	@$(PYTHON) flow/common/count_cells.py $(2)/mre_slice.def --slvt-limit 25 | tee $(2)/counts.txt
	@$(call spare_census,$(2)/mre_slice.def,$(SLICE)/spares/plan.tsv,mre_slice $(4),--max-distance $(SLICE_SPARE_DISTANCE))
endef
SLICE_SDC_func = constraints/mre_slice_func.sdc
SLICE_SDC_shift = constraints/mre_slice_shift.sdc

# Clock tree: SRAM clock pins off, tree, SRAM clocks back on the register
# tree, constraints read again, repair of setup and hold at SS and FF
cts-slice: $(SLICE)/cts/mre_slice.def

$(SLICE)/cts/mre_slice.def: $(SLICE)/place/mre_slice.def $(SLICE_CTS_SCRIPTS) $(SLICE_STAGE_SCRIPTS)
	@echo "== cts mre_slice"
	@mkdir -p $(@D)
	@$(SLICE_ORFS) do-cts > $(@D)/orfs.log 2>&1 || (tail -30 $(@D)/orfs.log; exit 1)
	@grep '^macro_clock:' $(@D)/orfs.log | grep -v 'taken off'
	$(call slice_stage,4_cts,$(@D),placement,cts)

# Global route with repair at SS and FF. It stops where an edge is short
# of tracks, so that detailed routing starts only from a routable global
# route. Edges that only eat into the 25% reserve of a layer are reported.
grt-slice: $(SLICE)/grt/mre_slice.def

$(SLICE)/grt/mre_slice.def: $(SLICE)/cts/mre_slice.def $(SLICE_ROUTE_SCRIPTS) $(SLICE_STAGE_SCRIPTS)
	@echo "== global route mre_slice"
	@mkdir -p $(@D)
	@$(SLICE_ORFS) do-5_1_grt > $(@D)/orfs.log 2>&1 || (tail -30 $(@D)/orfs.log; exit 1)
	@$(call global_route_check,$(@D)/orfs.log)
	$(call slice_stage,5_1_grt,$(@D),global_routing,grt)

# Detailed route up to M5, antenna check, filler cells
route-slice: $(SLICE)/route/mre_slice.def

$(SLICE)/route/mre_slice.def: $(SLICE)/grt/mre_slice.def
	@echo "== detailed route mre_slice"
	@mkdir -p $(@D)
	@$(SLICE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(@D)/orfs.log 2>&1 || (tail -30 $(@D)/orfs.log; exit 1)
	@grep -E 'DRT-0199|ANT-0002|Number of violations' $(@D)/orfs.log | tail -3
	$(call slice_stage,5_route,$(@D),extraction,route)

# Final database, extraction, GDS; sign-off reads the DEF and GDS from here
final-slice: $(SLICE)/final/mre_slice.def

$(SLICE)/final/mre_slice.def: $(SLICE)/route/mre_slice.def
	@echo "== final mre_slice"
	@mkdir -p $(@D)/check
	@$(SLICE_ORFS) do-finish do-gds > $(@D)/orfs.log 2>&1 || (tail -30 $(@D)/orfs.log; exit 1)
	@cp $(SLICE_RESULTS)/6_final.odb $(@D)/mre_slice.odb
	@cp $(SLICE_RESULTS)/6_final.gds $(@D)/mre_slice.gds
	@cp $(SLICE_RESULTS)/6_final.spef $(@D)/mre_slice.spef
	@cp $(SLICE_RESULTS)/6_final.v $(@D)/mre_slice.v
	$(call layout_timing,$(@D)/mre_slice.odb,SS,$(@D)/mre_slice.spef,$(@D)/timing_func_ss.rpt,$(SLICE_SDC_func))
	$(call layout_timing,$(@D)/mre_slice.odb,FF,$(@D)/mre_slice.spef,$(@D)/timing_func_ff.rpt,$(SLICE_SDC_func))
	$(call layout_timing,$(@D)/mre_slice.odb,SS,$(@D)/mre_slice.spef,$(@D)/timing_shift_ss.rpt,$(SLICE_SDC_shift))
	$(call layout_timing,$(@D)/mre_slice.odb,FF,$(@D)/mre_slice.spef,$(@D)/timing_shift_ff.rpt,$(SLICE_SDC_shift))
	@$(call layout_check,$(@D)/mre_slice.odb,$(@D)/check,final)
	@$(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(SLICE_LOGS) > $(@D)/elapsed.txt
	@cp $(SLICE_RESULTS)/6_final.def $@
	@$(PYTHON) flow/common/count_cells.py $@ --slvt-limit 25 | tee $(@D)/counts.txt
	@$(call spare_census,$@,$(SLICE)/spares/plan.tsv,mre_slice final,--max-distance $(SLICE_SPARE_DISTANCE) --map $(@D)/spare_map.csv)

# Abstract and one timing view per corner, each written in a session with
# that corner alone, from the functional constraints without the driving
# cells: write_timing_model would count the clock port's driver into every
# arc. The false path to the SI pins is left out too, so that the views keep
# the scan_in check, which the top's shift mode needs.
SLICE_VIEWS = $(SLICE)/views
views-slice: $(SLICE_VIEWS)/mre_slice.lef

$(SLICE_VIEWS)/mre_slice.lef: $(SLICE)/final/mre_slice.def flow/common/write_views.tcl $(SLICE_SDC_func)
	@echo "== views mre_slice"
	@mkdir -p $(@D)
	@grep -v -e '^set_driving_cell' -e 'set_false_path -to $$scan_data' $(SLICE_SDC_func) > $(@D)/mre_slice_views.sdc
	$(call layout_view,SS,$(@D)/mre_slice.lef)
	$(call layout_view,TT)
	$(call layout_view,FF)

define layout_view
	@TIMING_LIBS="$(call corner_libs,$(1))" LAYOUT=$(SLICE)/final/mre_slice.odb SPEF=$(SLICE)/final/mre_slice.spef \
	VIEW_SDC=$(SLICE_VIEWS)/mre_slice_views.sdc CORNER=$(1) VIEW_LIB=$(SLICE_VIEWS)/mre_slice_$(1).lib VIEW_LEF=$(2) \
	$(LAYOUT_TOOL) -threads $(THREADS) -exit flow/common/write_views.tcl > $(SLICE_VIEWS)/mre_slice_$(1).log 2>&1 \
	  || (tail -20 $(SLICE_VIEWS)/mre_slice_$(1).log; exit 1)
	@grep '^write_views:' $(SLICE_VIEWS)/mre_slice_$(1).log
endef

# Picture of the routed slice
picture-slice: $(SLICE)/pictures/mre_slice.png

$(SLICE)/pictures/mre_slice.png: $(SLICE)/final/mre_slice.def flow/common/layout_picture.tcl
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=0.1 \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS)" \
	$(OPENROAD) -no_init -exit flow/common/layout_picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)
	@grep '^layout_picture:' $(@D)/picture.log

# Feed points of the IR check: where the top's M8 straps land on the
# routed slice's M5 straps, written into the sign-off configuration
power-sources-slice: $(SLICE)/final/mre_slice.def flow/mre_slice/power_sources.py
	$(PYTHON) flow/mre_slice/power_sources.py --def $< --toml signoff/mre_slice.toml

# The slice's whole run, which the top's power and level checks read. The
# top's record and whole run wait for it, and start it where it is missing
# or older than the layout.
SLICE_RUN = $(SLICE)/signoff/report.json
$(SLICE_RUN): $(SLICE)/final/mre_slice.def
	@if pgrep -af 'signoff run signoff/mre_slice.toml' | grep -v -e '--only' -e '--early' | grep -q .; then \
	  echo "slice run: the slice's whole run is going on; wait for it"; exit 1; fi
	-@$(MAKE) --no-print-directory signoff-slice
	@test -s $@ || (echo "slice run: FAIL the slice's whole run left no report"; exit 1)

# Whole sign-off of the slice; it takes 20 minutes or more
signoff-slice: $(SLICE)/final/mre_slice.def
	@echo "== signoff mre_slice"
	@{ $(SIGNOFF) run signoff/mre_slice.toml -j $(THREADS) --out $(SLICE)/signoff $(SIGNOFF_ARGS); \
	  echo $$? > $(SLICE)/signoff.status; } 2>&1 | tee $(SLICE)/signoff.log
	@exit $$(cat $(SLICE)/signoff.status)

# Review of the deck DRC on more windows than a sign-off run samples: one
# drc run per seed, then the windows counted over the runs (the whole run
# draws seed 1). Not a sign-off: each run is --only drc.
DRC_SEEDS ?= 2 3 4
DRC_LEVEL ?= mre_slice
DRC_JOBS ?= 2
DRC_REVIEW = build/$(DRC_LEVEL)/drc_review
drc-review: $(foreach seed,$(DRC_SEEDS),$(DRC_REVIEW)/seed$(seed)/report.json)
	@$(PYTHON) scripts/drc_windows.py $(wildcard build/$(DRC_LEVEL)/signoff/drc) $(foreach seed,$(DRC_SEEDS),$(DRC_REVIEW)/seed$(seed)/drc)

$(DRC_REVIEW)/seed%/report.json: build/$(DRC_LEVEL)/final/$(DRC_LEVEL).def
	@mkdir -p $(DRC_REVIEW)
	@$(SIGNOFF) run signoff/$(DRC_LEVEL).toml --only drc --seed $* -j $(DRC_JOBS) --out $(@D) > $(DRC_REVIEW)/seed$*.log 2>&1; \
	  grep -E '^(PASS|FAIL) +drc|^SIGNOFF' $(DRC_REVIEW)/seed$*.log | sed 's/^/seed $*: /'; test -s $@

# Equivalence of the synthesized netlist with the RTL
equiv-slice: $(SLICE)/synth/mre_slice.v
	@echo "== equivalence mre_slice"
	$(call equiv_run,mre_slice,$(SLICE)/equivalence,$(SLICE)/synth/mre_slice.v,$(SLICE)/synth/stages,$(SLICE_RTL))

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
	@$(call expect_failure,$(CASES)/column_abutting.def,flow/mre_slice/config.mk,FAIL payload column)
	@$(call expect_failure,$(CASES)/column_abutting.def,flow/mre_slice/config.mk,FAIL column foot)
	@$(call expect_failure,$(CASES)/column_two_tracks.def,flow/mre_slice/config.mk,FAIL payload column)
	@echo "test-check-floorplan: 5 passed, 0 failed"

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
	  $(LAYOUT_TOOL) -exit $(LAYOUT_CASES)/$(1).tcl > $(SLICE)/cases/$(1).log 2>&1 || (tail $(SLICE)/cases/$(1).log; exit 1)
endef

define expect_check_failure
	if ($(call layout_check,$(1),$(SLICE)/cases,place,$(2))) > $(SLICE)/cases/case.log 2>&1; then \
	  echo "test-check-layout: $(1) $(2) passed, but must fail"; exit 1; fi; \
	if ! grep -q '$(3)' $(SLICE)/cases/case.log; then \
	  cat $(SLICE)/cases/case.log; echo "test-check-layout: no '$(3)'"; exit 1; fi; \
	echo "test-check-layout: $(notdir $(1)) $(notdir $(2)) fails as it must: $(3)"
endef

# Top level, from its own rules
-include flow/mre_top/rules.mk

# Sign-off of the top's constraints on its synthesized netlist, with the
# slice's views (CI gives SLICE_VIEW_SOURCE=placed, since it places the
# slice only)
.PHONY: early-top ci
early-top: $(TOP)/synth/mre_top.v
	@echo "== signoff --early mre_top"
	$(SIGNOFF) run signoff/mre_top.toml -j $(THREADS) --early $< --out $(TOP)/signoff_early \
	  -D slice_lef=$(TOP_SLICE)/mre_slice.lef -D slice_lib_slow=$(TOP_SLICE)/mre_slice_ss.lib \
	  -D slice_lib_typical=$(TOP_SLICE)/mre_slice_tt.lib -D slice_lib_fast=$(TOP_SLICE)/mre_slice_ff.lib

# The tests that CI runs
ci:
	tests/run_ci.sh

# The project's own checks of the layout and netlists
-include scripts/checks.mk
-include scripts/handoff.mk
-include tools/mutant_equiv.mk
-include tools/scan_si_proof.mk
