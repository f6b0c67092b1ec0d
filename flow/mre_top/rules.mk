# mre_top flow targets, included by the Makefile

TOP = build/mre_top
TOP_FLOW = $(CURDIR)/flow/mre_top
TOP_RESULTS = $(TOP)/orfs/results/asap7/mre_top/base
TOP_LOGS = $(TOP)/orfs/logs/asap7/mre_top/base
TOP_SCRIPTS = $(wildcard flow/mre_top/*.tcl) flow/mre_top/config.mk flow/common/scan_swap.tcl
TOP_SDC = constraints/mre_top_func.sdc constraints/mre_top_shift.sdc

# Four threads on four fixed cores
TOP_CPUS ?= 1-4
TOP_THREADS = 4
TOP_PIN = taskset -c $(TOP_CPUS)

# Cells barred from repair: the platform's list, scan flops, clock gates,
# latches and every flop but DFFHQNx1 in RVT
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQNx1_ASAP7_75t_L DFFHQNx1_ASAP7_75t_SL \
               DFFHQNx2* DFFHQNx3* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*

TOP_ORFS = $(TOP_PIN) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
           OPENROAD_EXE=$(LAYOUT_TOOL) NUM_CORES=$(TOP_THREADS) \
           DESIGN_CONFIG=$(TOP_FLOW)/config.mk TOP_BUILD=$(CURDIR)/$(TOP) \
           DONT_USE_CELLS="$(TOP_DONT_USE)"

# The top's own RTL: everything but the slice and the units inside it
TOP_SHARED_RTL = rtl/mre_pkg.sv rtl/mre_ecc_pkg.sv rtl/mre_sync.sv rtl/mre_clock_gate.sv
TOP_SLICE_RTL = $(filter-out $(TOP_SHARED_RTL),$(call json_files,designs/mre_slice.json))
TOP_RTL = $(filter-out $(TOP_SLICE_RTL),$(call json_files,design.json))

# Slice views: from the slice's placed database, or, with
# SLICE_VIEW_SOURCE=provisional, from a stand-in of the planned outline
SLICE_VIEW_SOURCE ?= placed
SLICE_PLACED_DB ?= build/mre_slice/orfs/results/asap7/mre_slice/base/3_place.odb
SLICE_PLACED_DEF ?= build/mre_slice/place/mre_slice.def
SLICE_VIEW_SDC ?= constraints/mre_slice_func.sdc
TOP_SLICE = $(TOP)/slice
TOP_STUB = $(TOP)/slice_stub
ifeq ($(SLICE_VIEW_SOURCE),provisional)
SLICE_VIEW_DB = $(TOP_STUB)/mre_slice_stub.odb
SLICE_VIEW_CONSTRAINTS = $(TOP_STUB)/mre_slice_stub.sdc
else ifeq ($(SLICE_VIEW_SOURCE),placed)
SLICE_VIEW_DB = $(SLICE_PLACED_DB)
SLICE_VIEW_CONSTRAINTS = $(SLICE_VIEW_SDC)

# The slice flow's placement writes the database with its DEF
$(SLICE_PLACED_DB): $(SLICE_PLACED_DEF) ;
else
$(error SLICE_VIEW_SOURCE is placed or provisional, not $(SLICE_VIEW_SOURCE))
endif

.PHONY: slice-views-top synth-top floorplan-top place-top timing-top clean-top

# Slice abstract and SS timing view, one corner in one session
slice-views-top: $(TOP_SLICE)/mre_slice.lef

$(TOP_SLICE)/mre_slice.lef: $(SLICE_VIEW_DB) $(SLICE_VIEW_CONSTRAINTS) $(TOP_SLICE)/source.txt flow/mre_top/slice_views.tcl
	@echo "== slice views for mre_top ($(SLICE_VIEW_SOURCE))"
	grep -v '^ *set_driving_cell' $(SLICE_VIEW_CONSTRAINTS) > $(@D)/mre_slice_views.sdc
	$(call top_slice_view,FF)
	$(call top_slice_view,TT)
	$(call top_slice_view,SS)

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
	@echo "== provisional slice of the planned outline"
	@mkdir -p $(TOP_STUB)
	PLATFORM_DIR=$(PLATFORM_DIR) STUB_DIR=$(TOP_STUB) SLICE_WIDTH=116 SLICE_HEIGHT=132 \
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

# Floorplan: die, slices, keep-out, crossbar columns, pins, taps, power grid
floorplan-top: $(TOP_RESULTS)/2_floorplan.odb

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/synth/mre_top.v $(TOP_SCRIPTS) constraints/mre_top_func.sdc
	@echo "== floorplan mre_top"
	@mkdir -p $(TOP_RESULTS) $(TOP)/floorplan
	cp $(TOP)/synth/mre_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/mre_top_func.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan > $(TOP)/floorplan/orfs.log 2>&1 || (tail -30 $(TOP)/floorplan/orfs.log; exit 1)
	grep -h '^floorplan:' $(TOP_LOGS)/2_1_floorplan.log | tee $(TOP)/floorplan/summary.txt

# Placement: spine scan chains, timing-driven global placement with port
# buffers, repair of slews and loads, detailed placement and setup repair,
# then placed timing at SS in both modes
place-top: $(TOP)/place/func/summary.txt

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_SCRIPTS)
	@echo "== place mre_top"
	@mkdir -p $(TOP)/place
	$(TOP_ORFS) do-place > $(TOP)/place/orfs.log 2>&1 || (tail -30 $(TOP)/place/orfs.log; exit 1)

$(TOP)/place/func/summary.txt: $(TOP_RESULTS)/3_place.odb flow/mre_top/report.tcl $(TOP_SDC)
	$(call top_report,func)
	$(call top_report,shift)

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

clean-top:
	rm -rf $(TOP)/slice $(TOP)/slice_stub $(TOP)/synth $(TOP)/floorplan $(TOP)/place $(TOP)/orfs
