# mre_top flow targets, included by the Makefile

TOP = build/mre_top
TOP_FLOW = $(CURDIR)/flow/mre_top
TOP_RESULTS = $(TOP)/orfs/results/asap7/mre_top/base
TOP_LOGS = $(TOP)/orfs/logs/asap7/mre_top/base
TOP_SCRIPTS = $(addprefix flow/mre_top/,config.mk floorplan.tcl pins.tcl tapcell.tcl pdn.tcl stitch.tcl resize.tcl repair.tcl) \
              flow/common/scan_swap.tcl tools/tools.mk $(LAYOUT_BUS_ROUTING_TCL)
TOP_CTS_SCRIPTS = $(addprefix flow/mre_top/,cts.mk cts_pre.tcl cts_post.tcl clock_report.tcl) constraints/mre_top_flow.sdc flow/common/scan_restitch.tcl \
                  flow/common/spare_clocks.tcl \
                  $(LAYOUT_CTS_SETTINGS_TCL) $(LAYOUT_HOLD_REPAIR_TCL) flow/common/coupled_repair.tcl \
                  $(LAYOUT_CROSSTALK_MODEL_TCL)
TOP_ROUTE_SCRIPTS = flow/mre_top/route.mk flow/mre_top/final_pre.tcl flow/mre_top/grt_pre.tcl flow/common/coupled_repair.tcl \
                    flow/mre_top/spacing.tcl flow/common/spacing.tcl \
                    $(LAYOUT_CROSSTALK_MODEL_TCL)
TOP_STAGE_SCRIPTS = flow/mre_top/stage_report.tcl flow/mre_top/clock_report.tcl flow/common/stage_timing.tcl \
                    flow/common/check_layout.tcl
TOP_SDC = constraints/mre_top_func.sdc constraints/mre_top_shift.sdc

# Four threads on four fixed cores
TOP_CPUS ?= 1-4
TOP_THREADS = 4
TOP_PIN = taskset -c $(TOP_CPUS)

# Cells barred from repair: the platform's list, scan flops, clock gates,
# latches and every flop but DFFHQNx1 in RVT. SLVT is barred as well until
# the clock tree is built.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL \
               DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*
TOP_DONT_USE_PLACED = $(TOP_DONT_USE) *_ASAP7_75t_SL

top_orfs = $(TOP_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(TOP_THREADS) \
           DESIGN_CONFIG=$(TOP_FLOW)/config.mk TOP_BUILD=$(CURDIR)/$(TOP) \
           DONT_USE_CELLS="$(1)"
TOP_ORFS = $(call top_orfs,$(TOP_DONT_USE_PLACED))
TOP_ORFS_ROUTED = $(call top_orfs,$(TOP_DONT_USE))

# The top's own RTL: everything but the slice and the units inside it
TOP_SHARED_RTL = rtl/mre_pkg.sv rtl/mre_ecc_pkg.sv rtl/mre_sync.sv rtl/mre_clock_gate.sv
TOP_SLICE_RTL = $(filter-out $(TOP_SHARED_RTL),$(call json_files,designs/mre_slice.json))
TOP_RTL = $(filter-out $(TOP_SLICE_RTL),$(call json_files,designs/mre_top.json))

# Slice views: the routed slice's views and GDS (routed), views written
# from its placed database (placed), or a stand-in of the outline in
# build/mre_slice/outline.txt, else of the planned one (provisional)
SLICE_VIEW_SOURCE ?= routed
SLICE_ROUTED_VIEWS ?= build/mre_slice/views
SLICE_ROUTED_GDS ?= build/mre_slice/final/mre_slice.gds
SLICE_PLACED_DB ?= build/mre_slice/orfs/results/asap7/mre_slice/base/3_place.odb
SLICE_PLACED_DEF ?= build/mre_slice/place/mre_slice.def
SLICE_VIEW_SDC ?= constraints/mre_slice_func.sdc
SLICE_OUTLINE ?= $(or $(shell cat build/mre_slice/outline.txt 2>/dev/null),116 132)
TOP_SLICE = $(TOP)/slice
TOP_STUB = $(TOP)/slice_stub
ifeq ($(SLICE_VIEW_SOURCE),routed)
SLICE_VIEW_DB = $(SLICE_ROUTED_VIEWS)
else ifeq ($(SLICE_VIEW_SOURCE),provisional)
SLICE_VIEW_DB = $(TOP_STUB)/mre_slice_stub.odb
SLICE_VIEW_CONSTRAINTS = $(TOP_STUB)/mre_slice_stub.sdc
else ifeq ($(SLICE_VIEW_SOURCE),placed)
SLICE_VIEW_DB = $(SLICE_PLACED_DB)
SLICE_VIEW_CONSTRAINTS = $(SLICE_VIEW_SDC)

# The slice flow's placement writes the database with its DEF
$(SLICE_PLACED_DB): $(SLICE_PLACED_DEF) ;
else
$(error SLICE_VIEW_SOURCE is routed, placed or provisional, not $(SLICE_VIEW_SOURCE))
endif

.PHONY: slice-views-top synth-top floorplan-top place-top timing-top clean-top \
        cts-top grt-top route-top eco-top final-top picture-top bumps-top signoff-top hold-report-top clock-reference

# Slice abstract, timing views and GDS for the top
slice-views-top: $(TOP_SLICE)/mre_slice.lef

ifeq ($(SLICE_VIEW_SOURCE),routed)

# Take the routed slice's views and GDS as they are. They are the slice
# flow's targets, so the copy follows a note of their times, and a new set
# makes every later stage again without running the slice's rules.
TOP_SLICE_INPUTS = $(SLICE_ROUTED_VIEWS)/mre_slice.lef $(foreach corner,SS TT FF,$(SLICE_ROUTED_VIEWS)/mre_slice_$(corner).lib) \
                   $(SLICE_ROUTED_GDS)
$(TOP_SLICE)/mre_slice.lef: $(TOP_SLICE)/views.txt $(TOP_SLICE)/source.txt
	@echo "== slice views for mre_top (routed)"
	cp $(SLICE_ROUTED_VIEWS)/mre_slice_SS.lib $(@D)/mre_slice_ss.lib
	cp $(SLICE_ROUTED_VIEWS)/mre_slice_TT.lib $(@D)/mre_slice_tt.lib
	cp $(SLICE_ROUTED_VIEWS)/mre_slice_FF.lib $(@D)/mre_slice_ff.lib
	cp $(SLICE_ROUTED_GDS) $(@D)/mre_slice.gds
	cp $(SLICE_ROUTED_VIEWS)/mre_slice.lef $@
	@cat $(@D)/views.txt
	@awk '$$1 == "SIZE" { print "slice views: outline", $$2, "x", $$4; exit }' $@

$(TOP_SLICE)/views.txt: FORCE
	@mkdir -p $(@D)
	@for file in $(TOP_SLICE_INPUTS); do test -f $$file || { echo "slice views: $$file is missing"; exit 1; }; done
	@ls -l --time-style=+%F.%T $(TOP_SLICE_INPUTS) | awk '{ print $$6, $$7 }' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "slice views: new views from the slice flow"; fi

else

$(TOP_SLICE)/mre_slice.lef: $(SLICE_VIEW_DB) $(SLICE_VIEW_CONSTRAINTS) $(TOP_SLICE)/source.txt flow/mre_top/slice_views.tcl
	@echo "== slice views for mre_top ($(SLICE_VIEW_SOURCE))"
	grep -v '^ *set_driving_cell' $(SLICE_VIEW_CONSTRAINTS) > $(@D)/mre_slice_views.sdc
	$(call top_slice_view,FF)
	$(call top_slice_view,TT)
	$(call top_slice_view,SS)

endif

# One corner's view, in a session of its own
define top_slice_view
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_DIR=$(TOP_SLICE) SLICE_DB=$(SLICE_VIEW_DB) VIEW_SDC=$(TOP_SLICE)/mre_slice_views.sdc \
	VIEW_CORNER=$(1) VIEW_LEFS="$(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	           $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS)" \
	VIEW_LIBS="$(call corner_libs,$(1))" \
	$(TOP_PIN) $(LAYOUT_TOOL) -exit flow/mre_top/slice_views.tcl > $(TOP_SLICE)/views_$(1).log 2>&1 \
	  || (tail -30 $(TOP_SLICE)/views_$(1).log; exit 1)
endef

# Note the views' source, so that a change of source makes them again
$(TOP_SLICE)/source.txt: FORCE
	@mkdir -p $(@D)
	@echo "$(SLICE_VIEW_SOURCE) $(SLICE_VIEW_DB)" | cmp -s - $@ || echo "$(SLICE_VIEW_SOURCE) $(SLICE_VIEW_DB)" > $@

FORCE:

$(TOP_STUB)/mre_slice_stub.odb $(TOP_STUB)/mre_slice_stub.sdc &: flow/mre_top/slice_stub.tcl
	@echo "== provisional slice of $(SLICE_OUTLINE) um"
	@mkdir -p $(TOP_STUB)
	PLATFORM_DIR=$(PLATFORM_DIR) STUB_DIR=$(TOP_STUB) SLICE_WIDTH=$(word 1,$(SLICE_OUTLINE)) SLICE_HEIGHT=$(word 2,$(SLICE_OUTLINE)) \
	$(TOP_PIN) $(LAYOUT_TOOL) -exit flow/mre_top/slice_stub.tcl > $(TOP_STUB)/stub.log 2>&1 || (tail -30 $(TOP_STUB)/stub.log; exit 1)

# Synthesis, each slice a black box of its timing view
synth-top: $(TOP)/synth/mre_top.v

$(TOP)/synth/mre_top.v: $(TOP_RTL) $(TOP_SLICE)/mre_slice.lef constraints/mre_top_func.sdc tools/synth.tcl
	@echo "== synth mre_top"
	@mkdir -p $(@D)
	DESIGN=mre_top SYNTH_DIR=$(@D) THREADS=$(TOP_THREADS) SYNTH_FILES="$(TOP_RTL)" \
	SYNTH_SDC=constraints/mre_top_func.sdc SYNTH_LIBS="$(SYNTH_LIBS)" \
	MACRO_LIBS="$(TOP_SLICE)/mre_slice_ss.lib" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(TOP_PIN) $(SYNTH_TOOL) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	grep -E 'cells|area' $(@D)/results.rpt | head -8

# Floorplan: die from the slice's outline, slices, keep-out, crossbar
# columns, pins, taps, power grid
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/synth/mre_top.v $(TOP_SCRIPTS) constraints/mre_top_func.sdc
	@echo "== floorplan mre_top"
	@mkdir -p $(TOP_RESULTS) $(TOP)/floorplan
	cp $(TOP)/synth/mre_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/mre_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan > $(TOP)/floorplan/orfs.log 2>&1 || (tail -30 $(TOP)/floorplan/orfs.log; exit 1)
	grep -h '^floorplan:\|^pdn:' $(TOP_LOGS)/2_1_floorplan.log $(TOP_LOGS)/2_4_floorplan_pdn.log | tee $(TOP)/floorplan/summary.txt

# Placement: spine scan chains, timing-driven global placement with port
# buffers, repair of slews and loads, detailed placement and setup repair,
# then placed timing at SS in both modes
place-top: $(TOP)/place/func/summary.txt

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_SCRIPTS) flow/common/spares.tcl scripts/spare_plan.py
	@echo "== place mre_top"
	@mkdir -p $(TOP)/place
	$(TOP_ORFS) do-place > $(TOP)/place/orfs.log 2>&1 || (tail -30 $(TOP)/place/orfs.log; exit 1)

$(TOP)/place/func/summary.txt: $(TOP_RESULTS)/3_place.odb flow/mre_top/report.tcl $(TOP_SDC)
	$(call top_report,func)
	$(call top_report,shift)
	@$(call spare_census,$(TOP)/place/func/mre_top.def,$(TOP)/spares/plan.tsv,mre_top place,--max-distance $(TOP_SPARE_DISTANCE))

timing-top:
	$(call top_report,func)
	$(call top_report,shift)

define top_report
	@echo "== placed timing of mre_top, $(1) mode"
	@mkdir -p $(TOP)/place/$(1)
	PLATFORM_DIR=$(PLATFORM_DIR) DB=$(TOP_RESULTS)/3_place.odb SDC=constraints/mre_top_$(1).sdc \
	LIB_FILES="$(SYNTH_LIBS) $(TOP_SLICE)/mre_slice_ss.lib" \
	REPORT_DIR=$(TOP)/place/$(1) $(TOP_PIN) $(LAYOUT_TOOL) -threads $(TOP_THREADS) -exit flow/mre_top/report.tcl > $(TOP)/place/$(1)/report.log 2>&1 \
	  || (tail -30 $(TOP)/place/$(1)/report.log; exit 1)
	grep -h '^placed' $(TOP)/place/$(1)/report.log | tee $(TOP)/place/$(1)/summary.txt
endef

# Timing of a saved stage at one corner and in one mode, with the slice's
# view of that corner: layout, corner, parasitics (placement,
# global_routing, extraction or a SPEF), report, mode
define top_timing
	@TIMING_LIBS="$(call corner_libs,$(2)) $(TOP_SLICE)/mre_slice_$(shell echo $(2) | tr A-Z a-z).lib" \
	TOP_SLICE_LIB=$(TOP_SLICE)/mre_slice_$(shell echo $(2) | tr A-Z a-z).lib \
	LAYOUT=$(1) CORNER=$(2) PARASITICS=$(3) REPORT=$(4) TIMING_SDC=constraints/mre_top_$(5).sdc \
	PLATFORM_DIR=$(PLATFORM_DIR) COMMON_FLOW=$(CURDIR)/flow/common TOP_FLOW_DIR=$(TOP_FLOW) \
	$(TOP_PIN) $(LAYOUT_TOOL) -threads $(TOP_THREADS) -exit flow/mre_top/stage_report.tcl > $(4).log 2>&1 \
	  || (tail -20 $(4).log; exit 1)
	@grep -h '^stage_timing: [^m]\|^stage_report:' $(4).log | sed 's|^|$(5) $(2) |'
endef

# Save a stage: its database, timing of both modes at SS and FF, the clock
# at SS, the layout checks (which write the DEF), run times and cell counts
define top_stage
	@cp $(TOP_RESULTS)/$(1).odb $(2)/mre_top.odb
	$(call top_timing,$(2)/mre_top.odb,SS,$(3),$(2)/timing_func_ss.rpt,func)
	$(call top_timing,$(2)/mre_top.odb,FF,$(3),$(2)/timing_func_ff.rpt,func)
	$(call top_timing,$(2)/mre_top.odb,SS,$(3),$(2)/timing_shift_ss.rpt,shift)
	$(call top_timing,$(2)/mre_top.odb,FF,$(3),$(2)/timing_shift_ff.rpt,shift)
	@grep -h '^clock report:' $(2)/timing_func_ss.rpt.log | tee $(2)/clock.txt
	@$(call top_check,$(2)/mre_top.odb,$(2),$(4))
	@$(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(TOP_LOGS) > $(2)/elapsed.txt
	@grep -h '^stage_report: cells' $(2)/timing_func_ss.rpt.log | tee $(2)/counts.txt
	@$(call spare_census,$(2)/mre_top.def,$(TOP)/spares/plan.tsv,mre_top $(4),--max-distance $(TOP_SPARE_DISTANCE))
endef
TOP_SPARE_DISTANCE = 50

# Layout checks: constraints, slices, supplies, legality
top_check = TIMING_LIBS="$(SYNTH_LIBS) $(TOP_SLICE)/mre_slice_ss.lib" LAYOUT=$(1) TIMING_SDC=constraints/mre_top_func.sdc \
	CHECK_DIR=$(2) STAGE=$(3) DESIGN=mre_top \
	$(TOP_PIN) $(LAYOUT_TOOL) -threads $(TOP_THREADS) -exit flow/common/check_layout.tcl > $(2)/check.log 2>&1; status=$$?; \
	grep '^check_layout:' $(2)/check.log; \
	if grep -E 'STA-[0-9]+' $(2)/check.log; then echo "check_layout: FAIL the constraints name what does not exist"; status=1; fi; \
	test $$status -eq 0

# Clock tree: trunk up the spine to its centre, branches to the slices'
# clock pins and the spine's registers balanced against the slices'
# insertion delay, pclk's own tree, then constraints read again and
# repair of setup and hold at SS and FF
cts-top: $(TOP)/cts/mre_top.def

$(TOP)/cts/mre_top.def: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_SCRIPTS) $(TOP_STAGE_SCRIPTS) $(TOP_SDC)
	@echo "== cts mre_top"
	@mkdir -p $(@D)
	@$(TOP_ORFS_ROUTED) do-cts > $(@D)/orfs.log 2>&1 || (tail -30 $(@D)/orfs.log; exit 1)
	@grep -h '^clock trunk:\|^clock report:' $(@D)/orfs.log
	$(call top_stage,4_cts,$(@D),placement,cts)

# Global route with repair at SS and FF. It stops where an edge is short
# of tracks, so that detailed routing starts only from a routable global
# route.
grt-top: $(TOP)/grt/mre_top.def

$(TOP)/grt/mre_top.def: $(TOP)/cts/mre_top.def $(TOP_ROUTE_SCRIPTS)
	@echo "== global route mre_top"
	@mkdir -p $(@D)
	@$(TOP_ORFS_ROUTED) do-5_1_grt > $(@D)/orfs.log 2>&1 || (tail -30 $(@D)/orfs.log; exit 1)
	@$(call global_route_check,$(@D)/orfs.log)
	$(call top_stage,5_1_grt,$(@D),global_routing,grt)

# Detailed route up to M7, antenna check, filler cells
route-top: $(TOP)/route/mre_top.def

$(TOP)/route/mre_top.def: $(TOP)/grt/mre_top.def
	@echo "== detailed route mre_top"
	@mkdir -p $(@D)
	@$(TOP_ORFS_ROUTED) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(@D)/orfs.log 2>&1 || (tail -30 $(@D)/orfs.log; exit 1)
	@grep -E 'DRT-0199|ANT-0002|Number of violations' $(@D)/orfs.log | tail -3
	$(call top_stage,5_route,$(@D),extraction,route)

# Hold repair on the routed database, which restarts from the routed stage
eco-top: $(TOP)/eco/mre_top.def

$(TOP)/eco/mre_top.def: $(TOP)/route/mre_top.def flow/mre_top/eco.tcl $(LAYOUT_ROUTED_REPAIR_TCL) \
                        flow/common/coupled_repair.tcl $(LAYOUT_CROSSTALK_MODEL_TCL)
	@echo "== eco mre_top"
	@mkdir -p $(@D)
	@$(TOP_ORFS_ROUTED) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco ECO_INPUT=$(CURDIR)/$(TOP)/route/mre_top.odb \
	  > $(@D)/orfs.log 2>&1 || (tail -30 $(@D)/orfs.log; exit 1)
	@grep -E '^worst slack|RSZ-[0-9]+|DRT-0199' $(@D)/orfs.log | tail -8
	$(call top_stage,5_route,$(@D),extraction,eco)

# Final database, extraction, GDS with the slices' GDS merged in; sign-off
# reads the DEF and GDS from here
final-top: $(TOP)/final/mre_top.def

$(TOP)/final/mre_top.def: $(TOP)/eco/mre_top.def
	@echo "== final mre_top"
	@mkdir -p $(@D)/check
	@$(TOP_ORFS_ROUTED) do-finish do-gds > $(@D)/orfs.log 2>&1 || (tail -30 $(@D)/orfs.log; exit 1)
	@grep -h 'ERROR\|LEF Cell\|orphan' $(TOP_LOGS)/6_1_merge.log | sort | uniq -c
	@cp $(TOP_RESULTS)/6_final.odb $(@D)/mre_top.odb
	@cp $(TOP_RESULTS)/6_final.gds $(@D)/mre_top.gds
	@cp $(TOP_RESULTS)/6_final.spef $(@D)/mre_top.spef
	@cp $(TOP_RESULTS)/6_final.v $(@D)/mre_top.v
	$(call top_timing,$(@D)/mre_top.odb,SS,$(@D)/mre_top.spef,$(@D)/timing_func_ss.rpt,func)
	$(call top_timing,$(@D)/mre_top.odb,FF,$(@D)/mre_top.spef,$(@D)/timing_func_ff.rpt,func)
	$(call top_timing,$(@D)/mre_top.odb,SS,$(@D)/mre_top.spef,$(@D)/timing_shift_ss.rpt,shift)
	$(call top_timing,$(@D)/mre_top.odb,FF,$(@D)/mre_top.spef,$(@D)/timing_shift_ff.rpt,shift)
	@grep -h '^clock report:' $(@D)/timing_func_ss.rpt.log | tee $(@D)/clock.txt
	@$(call top_check,$(@D)/mre_top.odb,$(@D)/check,final)
	@$(PYTHON) $(FLOW_HOME)/util/genElapsedTime.py -d $(TOP_LOGS) > $(@D)/elapsed.txt
	@grep -h '^stage_report: cells' $(@D)/timing_func_ss.rpt.log | tee $(@D)/counts.txt
	@cp $(TOP_RESULTS)/6_final.def $@
	@$(call spare_census,$@,$(TOP)/spares/plan.tsv,mre_top final,--max-distance $(TOP_SPARE_DISTANCE) --map $(@D)/spare_map.csv)

# Picture of the routed top
picture-top: $(TOP)/pictures/mre_top.png

$(TOP)/pictures/mre_top.png: $(TOP)/final/mre_top.def flow/mre_top/picture.tcl
	@mkdir -p $(@D)
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE=$@ PICTURE_RESOLUTION=0.25 \
	PICTURE_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_SLICE)/mre_slice.lef" \
	$(TOP_PIN) $(OPENROAD) -no_init -exit flow/mre_top/picture.tcl > $(@D)/picture.log 2>&1 || (tail -20 $(@D)/picture.log; exit 1)
	@grep '^picture:' $(@D)/picture.log

# Picture of the routed top with the nets that lose most to coupling, as
# the coupled timing check lists them: bus nets red, the spine's blue, port
# paths green
.PHONY: picture-coupled-top
picture-coupled-top: $(TOP)/final/mre_top.def flow/mre_top/coupled_picture.py
	$(call require,coupled_picture,$(COUPLED_WORK)/picture_nets.txt)
	@mkdir -p $(TOP)/pictures
	PICTURE_DEF=$< PICTURE_PNG=$(TOP)/pictures/mre_top_coupled.png PICTURE_NETS=$(COUPLED_WORK)/picture_nets.txt \
	PICTURE_WIDTH=500 PICTURE_LEFS="$(TOP_SLICE)/mre_slice.lef" $(TOP_PIN) $(PYTHON) flow/mre_top/coupled_picture.py

# Worst hold path and hold slack spread of each slice bus and port path on
# the final top, in both modes at FF and SS
hold-report-top: $(TOP)/final/mre_top.def flow/mre_top/hold_report.tcl flow/common/read_final.tcl
	@mkdir -p $(TOP)/hold
	$(call top_hold_report,func,FF)
	$(call top_hold_report,func,SS)
	$(call top_hold_report,shift,FF)
	$(call top_hold_report,shift,SS)

define top_hold_report
	@TIMING_LIBS="$(call corner_libs,$(2)) $(TOP_SLICE)/mre_slice_$(shell echo $(2) | tr A-Z a-z).lib" \
	LAYOUT=$(TOP)/final/mre_top.odb SPEF=$(TOP)/final/mre_top.spef TIMING_SDC=constraints/mre_top_$(1).sdc \
	MODE=$(1) CORNER=$(2) REPORT=$(TOP)/hold/hold_$(1)_$(2).rpt PLATFORM_DIR=$(PLATFORM_DIR) \
	$(TOP_PIN) $(LAYOUT_TOOL) -threads $(TOP_THREADS) -exit flow/mre_top/hold_report.tcl > $(TOP)/hold/hold_$(1)_$(2).log 2>&1 \
	  || (tail -20 $(TOP)/hold/hold_$(1)_$(2).log; exit 1)
	@grep '^hold_report:' $(TOP)/hold/hold_$(1)_$(2).log
endef

# Clock reference of the port budgets of both levels: the mean clock
# arrival at each level's own flops at SS, TT and FF, from the final
# databases and their parasitics
clock-reference: $(TOP)/clock_reference.txt

$(TOP)/clock_reference.txt: $(TOP)/final/mre_top.def $(SLICE)/final/mre_slice.def flow/common/clock_reference.tcl flow/common/read_final.tcl
	@mkdir -p $(TOP)/clock_reference
	$(call clock_reference,mre_slice,SS,$(SLICE)/final,constraints/mre_slice_func.sdc,)
	$(call clock_reference,mre_slice,TT,$(SLICE)/final,constraints/mre_slice_func.sdc,)
	$(call clock_reference,mre_slice,FF,$(SLICE)/final,constraints/mre_slice_func.sdc,)
	$(call clock_reference,mre_top,SS,$(TOP)/final,constraints/mre_top_func.sdc,$(TOP_SLICE)/mre_slice_ss.lib)
	$(call clock_reference,mre_top,TT,$(TOP)/final,constraints/mre_top_func.sdc,$(TOP_SLICE)/mre_slice_tt.lib)
	$(call clock_reference,mre_top,FF,$(TOP)/final,constraints/mre_top_func.sdc,$(TOP_SLICE)/mre_slice_ff.lib)
	@cat $(TOP)/clock_reference/*.log | grep -h '^clock_reference:' | sort > $@
	@cat $@

define clock_reference
	@TIMING_LIBS="$(call corner_libs,$(2)) $(5)" LAYOUT=$(3)/$(1).odb SPEF=$(3)/$(1).spef TIMING_SDC=$(4) CORNER=$(2) \
	PLATFORM_DIR=$(PLATFORM_DIR) $(TOP_PIN) $(LAYOUT_TOOL) -threads $(TOP_THREADS) -exit flow/common/clock_reference.tcl \
	  > $(TOP)/clock_reference/$(1)_$(2).log 2>&1 || (tail -20 $(TOP)/clock_reference/$(1)_$(2).log; exit 1)
endef

# Check that the sign-off configuration feeds each rail at the bumps that
# stand on its M9 straps; without the check, print the list
bumps-top: $(TOP)/final/mre_top.def
	$(PYTHON) flow/mre_top/bump_sites.py $< --check signoff/mre_top.common.toml

# Whole sign-off of the top. It reads the slice's views and GDS where the
# slice flow leaves them, and takes the better part of an hour.
signoff-top: $(TOP)/final/mre_top.def $(SLICE_RUN)
	@echo "== signoff mre_top"
	@if pgrep -af 'signoff run' | grep -v -e '--only' -e '--early' | grep -q .; then \
	  echo "signoff-top: another whole sign-off run is going on; wait for it"; exit 1; fi
	@{ $(TOP_PIN) $(SIGNOFF) run signoff/mre_top.toml -j $(TOP_THREADS) --out $(TOP)/signoff $(SIGNOFF_ARGS); \
	  echo $$? > $(TOP)/signoff.status; } 2>&1 | tee $(TOP)/signoff.log
	@exit $$(cat $(TOP)/signoff.status)

# Figures of a new top layout into runs/signoff.csv (see record-slice),
# once the slice's whole run has finished
record-top: $(TOP)/final/mre_top.def $(SLICE_RUN)
	$(TOP_PIN) $(SIGNOFF) run signoff/mre_top.toml --record --only $(RECORD_CHECKS) -j $(TOP_THREADS) --out $(TOP)/signoff_record

clean-top:
	rm -rf $(TOP)/slice $(TOP)/slice_stub $(TOP)/synth $(TOP)/floorplan $(TOP)/place $(TOP)/orfs \
	  $(TOP)/cts $(TOP)/grt $(TOP)/route $(TOP)/eco $(TOP)/final $(TOP)/pictures $(TOP)/signoff
