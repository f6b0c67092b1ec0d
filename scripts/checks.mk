# Project checks of the netlists and layouts

CHECKS = build/checks
CHECK_CPUS ?= 12-14
CHECK_PIN = taskset -c $(CHECK_CPUS)
VERILATOR ?= verilator
STA ?= sta
YOSYS ?= yosys
SIM4 ?= tools/sim4.sh

# Final files of both levels
CHECK_SLICE ?= build/mre_slice/final
CHECK_TOP ?= build/mre_top/final
CHECK_SLICE_NETLIST ?= $(CHECK_SLICE)/mre_slice.v
CHECK_SLICE_DEF ?= $(CHECK_SLICE)/mre_slice.def
CHECK_SLICE_SPEF ?= $(CHECK_SLICE)/mre_slice.spef
CHECK_SLICE_LEF ?= build/mre_slice/views/mre_slice.lef
CHECK_SLICE_LIB ?= build/mre_slice/views/mre_slice_SS.lib
CHECK_TOP_NETLIST ?= $(CHECK_TOP)/mre_top.v
CHECK_TOP_DEF ?= $(CHECK_TOP)/mre_top.def
CHECK_TOP_SPEF ?= $(CHECK_TOP)/mre_top.spef
CHECK_SLICES = u_slice0 u_slice1 u_slice2 u_slice3 u_slice4 u_slice5 u_slice6 u_slice7

# The placed top stands in where a check can judge it before routing
CHECK_PLACED_TOP = $(CHECKS)/placed_top
CHECK_PLACED_DB = build/mre_top/orfs/results/asap7/mre_top/base/3_place.odb

CHECK_CELL_MODELS = $(CHECKS)/cells/asap7_cells.v
CHECK_SIM_MODELS = $(abspath $(CHECK_CELL_MODELS) tb/cells/ICGx1_ASAP7_75t_R.sv $(wildcard tb/macros/*.sv))

.PHONY: checks check-scan check-scan-slice check-scan-top check-reset-x check-reset-x-slice check-reset-x-top \
        check-cell-mix check-ir check-bus-plan check-latency check-flat-timing check-flat-timing-slice check-coupled-timing \
        check-coupling-screen test-coupling-screen coupled-metrics coupled-grounded \
        check-placed-top check-pin-order pin-order test-checks ir-copies hold-cells test-hold-cells \
        slice-hold-budget slice-hold-budget-check test-slice-hold-budget test-drc-windows

# Fail with a check's own prefix when an input is missing
define require
	@for file in $(2); do \
	  if [ ! -e "$$file" ]; then echo "$(1): FAIL cannot run, $$file does not exist"; exit 1; fi; \
	done
endef

# Run targets one after the other and close with one verdict
define all_of
	@status=0; for target in $(2); do $(MAKE) --no-print-directory $$target || status=1; done; \
	if [ $$status -eq 0 ]; then echo "$(1): PASS"; else echo "$(1): FAIL"; fi; exit $$status
endef

checks:
	$(call all_of,checks,check-scan check-reset-x check-cell-mix check-ir check-bus-plan check-latency check-flat-timing \
	  check-coupled-timing check-coupling-screen proof-si check-pin-order check-liberty)

# Cell models from Liberty, for both simulators
$(CHECK_CELL_MODELS): scripts/cell_models.py scripts/netlist.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/cell_models.py --yosys $(YOSYS) --out $@

# Netlist and DEF of the placed top
check-placed-top: $(CHECK_PLACED_TOP)/mre_top.def

$(CHECK_PLACED_TOP)/mre_top.def: $(CHECK_PLACED_DB) scripts/export_layout.tcl
	@mkdir -p $(@D)
	@LAYOUT=$< NETLIST=$(@D)/mre_top.v DEF=$@ $(CHECK_PIN) $(LAYOUT_TOOL) -exit scripts/export_layout.tcl > $(@D)/export.log 2>&1 \
	  || (tail -20 $(@D)/export.log; exit 1)
	@grep '^export_layout:' $(@D)/export.log

# Scan shift through every chain
SCAN_SLICE_WORK ?= $(CHECKS)/scan/mre_slice
SCAN_TOP_WORK ?= $(CHECKS)/scan/mre_top

check-scan:
	$(call all_of,check-scan,check-scan-slice check-scan-top)

check-scan-slice: $(CHECK_CELL_MODELS)
	$(call scan_shift,mre_slice,slice_tb,$(CHECK_SLICE_NETLIST),$(SCAN_SLICE_WORK))

check-scan-top: $(CHECK_CELL_MODELS)
	$(call scan_shift,mre_top,top_tb,$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST),$(SCAN_TOP_WORK))

# Trace the chains of a level, build its testbench in Verilator and shift
# a pattern through every chain: level, testbench, netlists, work folder
define scan_shift
	@echo "== scan shift, $(1)"
	$(call require,scan_shift,$(3))
	@mkdir -p $(4)
	@$(PYTHON) scripts/scan_chains.py $(addprefix --netlist ,$(3)) --top $(1) --json $(4)/chains.json --plusargs $(4)/chains.args
	@echo "scan_shift: building $(2) in Verilator, log in $(4)/build.log"
	@rm -rf $(4)/obj
	@$(CHECK_PIN) $(VERILATOR) --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps --top-module $(2) \
	  -j 3 --x-initial unique --x-assign unique -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
	  -Itests/netlist --Mdir $(4)/obj -o $(2) $(CHECK_SIM_MODELS) $(3) tests/netlist/scan_shifter.sv tests/netlist/$(2).sv \
	  > $(4)/build.log 2>&1 || (tail -20 $(4)/build.log; echo "scan_shift: FAIL $(1), the testbench does not build"; exit 1)
	@$(4)/obj/$(2) +test=scan $$(cat $(4)/chains.args) +verilator+rand+reset+2 > $(4)/run.log 2>&1; \
	  grep '^scan_shift:' $(4)/run.log || (tail -20 $(4)/run.log; echo "scan_shift: FAIL $(1), no result"); \
	  grep -q '^scan_shift: PASS' $(4)/run.log
endef

# Control outputs known after reset, in the four-state simulator
RESET_SLICE_WORK ?= $(CHECKS)/reset_x/mre_slice
RESET_TOP_WORK ?= $(CHECKS)/reset_x/mre_top

check-reset-x:
	$(call all_of,check-reset-x,check-reset-x-slice check-reset-x-top)

check-reset-x-slice: $(CHECK_CELL_MODELS)
	$(call four_state,reset_x,mre_slice,slice_tb,$(CHECK_SLICE_NETLIST),$(RESET_SLICE_WORK),+test=reset)

check-reset-x-top: $(CHECK_CELL_MODELS)
	$(call four_state,reset_x,mre_top,top_tb,$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST),$(RESET_TOP_WORK),+test=reset)

# One four-state run of a netlist testbench: check, level, testbench,
# netlists, work folder, plusargs
define four_state
	@echo "== $(1), $(2)"
	$(call require,$(1),$(4))
	@mkdir -p $(5)
	@printf '%s\n' $(CHECK_SIM_MODELS) $(abspath $(4) tests/netlist/scan_shifter.sv tests/netlist/$(3).sv) \
	  +incdir+$(abspath tests/netlist) +incdir+$(abspath $(5)) > $(5)/files.f
	@echo "$(1): four-state run of $(3), log in $(5)/run.log"
	@cd $(5) && $(CHECK_PIN) $(CURDIR)/$(SIM4) files.f $(3) 1ps/1ps $(6) > run.log 2>&1; \
	  grep '^$(1):' run.log || (tail -20 run.log; echo "$(1): FAIL $(2), no result"); \
	  grep -q '^$(1): PASS' run.log
endef

# Threshold mix, utilization and clock tree per level
CELL_MIX_LEVELS ?= mre_slice mre_top
CELL_MIX_WORK ?= $(CHECKS)/cell_mix
CELL_MIX_mre_slice = $(CHECK_SLICE_DEF) $(CHECK_SLICE_NETLIST) $(CHECK_SLICE_SPEF) constraints/mre_slice_func.sdc
CELL_MIX_mre_top = $(CHECK_TOP_DEF) $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) constraints/mre_top_func.sdc
CHECK_SLICE_VIEW ?= build/mre_top/slice/mre_slice_ss.lib

check-cell-mix:
	@echo "== cell mix and clock tree, $(CELL_MIX_LEVELS)"
	@$(PYTHON) scripts/cell_mix.py $(foreach level,$(CELL_MIX_LEVELS),--level $(level) $(CELL_MIX_$(level))) \
	  --block mre_slice $(CHECK_SLICE_LEF) $(CHECK_SLICE_VIEW) --libs "$(call corner_libs,SS)" \
	  --sta "$(CHECK_PIN) $(STA)" --out $(CELL_MIX_WORK)

# Static IR drop of both levels added per rail. The slice's own run feeds
# the master where the top's via stacks land on u_slice0; each other copy
# sits at another height, four of them upside down, so the slice's ir check
# runs once more for each, fed where the stacks land on that copy.
IR_COPIES ?= $(filter-out u_slice0,$(CHECK_SLICES))
IR_COPY_WORK ?= $(CHECKS)/ir_copies
IR_COPY_REPORTS = $(foreach copy,$(IR_COPIES),$(IR_COPY_WORK)/$(copy)/report.json)
IR_SLICE_REPORTS ?= build/mre_slice/signoff/report.json $(IR_COPY_REPORTS)
IR_TOP_REPORT ?= build/mre_top/signoff/report.json
IR_LAYOUTS ?= --slice-layout $(CHECK_SLICE_DEF) --top-layout $(CHECK_TOP_DEF)
IR_COPY_THREADS ?= 2

IR_COPY_JOBS ?= 3

check-ir:
	$(if $(filter $(IR_COPY_WORK)/%,$(IR_SLICE_REPORTS)),@$(MAKE) --no-print-directory -j $(IR_COPY_JOBS) ir-copies)
	@echo "== IR drop, top and slice"
	@$(PYTHON) scripts/ir_sum.py $(addprefix --slice ,$(IR_SLICE_REPORTS)) --top $(IR_TOP_REPORT) $(IR_LAYOUTS)

# The slice's ir check once per copy; its verdict is read by check-ir, so a
# copy over the slice's limit does not stop make here
ir-copies: $(IR_COPY_REPORTS)

$(IR_COPY_WORK)/%/report.json: $(CHECK_SLICE_DEF) $(CHECK_TOP_DEF) signoff/mre_slice.toml flow/mre_slice/power_sources.py
	@mkdir -p $(IR_COPY_WORK)
	@$(PYTHON) flow/mre_slice/power_sources.py --def $(CHECK_SLICE_DEF) --top-def $(CHECK_TOP_DEF) --copy $* \
	  --toml signoff/mre_slice.toml --out $(IR_COPY_WORK)/$*.toml \
	  --comment "Slice ir check fed as $* sits in the top, written by flow/mre_slice/power_sources.py" 2> $(IR_COPY_WORK)/$*.sources.log \
	  || (cat $(IR_COPY_WORK)/$*.sources.log; echo "ir_copies: FAIL $*, no feed points"; exit 1)
	@echo "ir_copies: $$(head -1 $(IR_COPY_WORK)/$*.sources.log | sed 's/^power_sources: //'), log in $(@D)"
	@rm -f $@
	@$(SIGNOFF) run $(IR_COPY_WORK)/$*.toml --only ir -j $(IR_COPY_THREADS) --out $(@D) > $(IR_COPY_WORK)/$*.log 2>&1 || true
	@test -s $@ || (tail -20 $(IR_COPY_WORK)/$*.log; echo "ir_copies: FAIL $*, the run wrote no report"; exit 1)
	@grep -A2 '^[A-Z]* *ir ' $(IR_COPY_WORK)/$*.log | head -3

# Bus plan against the routed top, or the placed top until it is routed
BUS_PLAN ?= doc/bus_plan.rst
BUS_TOP_DEF ?= $(if $(wildcard $(CHECK_TOP_DEF)),$(CHECK_TOP_DEF),$(CHECK_PLACED_TOP)/mre_top.def)

check-bus-plan: $(if $(wildcard $(CHECK_TOP_DEF)),,$(CHECK_PLACED_TOP)/mre_top.def)
	@echo "== bus plan, $(BUS_TOP_DEF)"
	$(call require,bus_plan,$(BUS_TOP_DEF) $(CHECK_SLICE_DEF) $(CHECK_SLICE_LEF))
	@$(PYTHON) scripts/bus_plan.py --plan $(BUS_PLAN) --top-def $(BUS_TOP_DEF) --slice-def $(CHECK_SLICE_DEF) \
	  --slice-lef $(CHECK_SLICE_LEF)

# Fixed latencies on the top with its slices. Until the top's final
# netlist exists, the synthesized one stands in, whose registers carry
# their RTL names.
LATENCY_TOP_NETLIST ?= $(if $(wildcard $(CHECK_TOP_NETLIST)),$(CHECK_TOP_NETLIST),build/mre_top/synth/mre_top.v)
LATENCY_WORK ?= $(CHECKS)/latency

check-latency: $(CHECK_CELL_MODELS)
	@echo "== latency, $(LATENCY_TOP_NETLIST) with $(CHECK_SLICE_NETLIST)"
	@if [ "$(LATENCY_TOP_NETLIST)" != "$(CHECK_TOP_NETLIST)" ]; then \
	  echo "latency: $(CHECK_TOP_NETLIST) does not exist, so $(LATENCY_TOP_NETLIST) stands in"; fi
	$(call require,latency,$(CHECK_SLICE_NETLIST) $(LATENCY_TOP_NETLIST))
	@mkdir -p $(LATENCY_WORK)
	@$(PYTHON) scripts/latency.py --plan doc/plan.rst probes --netlist $(CHECK_SLICE_NETLIST) \
	  --netlist $(LATENCY_TOP_NETLIST) --out $(LATENCY_WORK)/latency_probes.svh
	@printf '%s\n' $(CHECK_SIM_MODELS) $(abspath $(CHECK_SLICE_NETLIST) $(LATENCY_TOP_NETLIST) tests/netlist/latency_tb.sv) \
	  +incdir+$(abspath tests/netlist) +incdir+$(abspath $(LATENCY_WORK)) > $(LATENCY_WORK)/files.f
	@echo "latency: four-state run of latency_tb, log in $(LATENCY_WORK)/run.log"
	@cd $(LATENCY_WORK) && $(CHECK_PIN) $(CURDIR)/$(SIM4) files.f latency_tb 1ps/1ps > run.log 2>&1; \
	  grep -E '^latency: (core|group|ingress)' run.log; true
	@$(PYTHON) scripts/latency.py --plan doc/plan.rst judge --log $(LATENCY_WORK)/run.log \
	  --netlists "$(LATENCY_TOP_NETLIST) with $(CHECK_SLICE_NETLIST)"

# Flat timing of the top with its slices, from each level's netlist and SPEF
FLAT_WORK ?= $(CHECKS)/flat_timing
FLAT_ARGUMENTS = --ss-libs "$(call corner_libs,SS)" --ff-libs "$(call corner_libs,FF)" --sta "$(CHECK_PIN) $(STA)"

check-flat-timing:
	@echo "== flat timing, mre_top with its slices"
	@$(PYTHON) scripts/flat_timing.py --top mre_top --netlist $(CHECK_SLICE_NETLIST) --netlist $(CHECK_TOP_NETLIST) \
	  --top-spef $(CHECK_TOP_SPEF) --child-spef $(CHECK_SLICE_SPEF) --children $(CHECK_SLICES) \
	  --mode func constraints/mre_top_func.sdc --mode shift constraints/mre_top_shift.sdc \
	  --level mre_slice func $(CHECK_SLICE) --level mre_slice shift $(CHECK_SLICE) \
	  --level mre_top func $(CHECK_TOP) --level mre_top shift $(CHECK_TOP) \
	  $(FLAT_ARGUMENTS) --out $(FLAT_WORK)

# Coupled timing of the top with its slices: each bus of the bus plan, the
# slices' own paths, the spine's and the ports, without and with the layout
# tool's model of switching neighbours
COUPLED_WORK ?= $(CHECKS)/coupled_timing
COUPLED_PLAN ?= doc/bus_plan.rst

check-coupled-timing:
	@echo "== coupled timing, mre_top with its slices"
	@$(PYTHON) scripts/coupled_timing.py --top mre_top --netlist $(CHECK_SLICE_NETLIST) --netlist $(CHECK_TOP_NETLIST) \
	  --top-spef $(CHECK_TOP_SPEF) --child-spef $(CHECK_SLICE_SPEF) --child-netlist $(CHECK_SLICE_NETLIST) \
	  --children $(CHECK_SLICES) --mode func constraints/mre_top_func.sdc --mode shift constraints/mre_top_shift.sdc \
	  --plan $(COUPLED_PLAN) --ss-libs "$(call corner_libs,SS)" --ff-libs "$(call corner_libs,FF)" \
	  --timer "$(COUPLED_TIMER)" --model $(COUPLED_MODEL) --cpus $(CHECK_CPUS) --out $(COUPLED_WORK)

# Coupled share and longest parallel run of the nets that lose most in the
# coupled timing above
coupled-metrics:
	$(call require,coupled_metrics,$(COUPLED_WORK)/loser_nets.txt)
	@$(CHECK_PIN) $(PYTHON) scripts/coupling.py metrics --nets $(COUPLED_WORK)/loser_nets.txt \
	  --top-def $(CHECK_TOP_DEF) --top-spef $(CHECK_TOP_SPEF) --slice-def $(CHECK_SLICE_DEF) \
	  --slice-spef $(CHECK_SLICE_SPEF) --slice-liberty $(CHECK_SLICE_LIB) --out $(COUPLED_WORK)/loser_metrics.csv

# The coupled timing again on copies of both SPEFs with every coupling
# capacitance grounded, to show whether the model reads them; the two
# tables are compared class by class
GROUNDED_WORK ?= $(COUPLED_WORK)_grounded

coupled-grounded:
	$(call require,coupled_grounded,$(COUPLED_WORK)/results.csv)
	@mkdir -p $(GROUNDED_WORK)
	@$(PYTHON) scripts/ground_coupling.py $(CHECK_TOP_SPEF) $(GROUNDED_WORK)/mre_top.spef
	@$(PYTHON) scripts/ground_coupling.py $(CHECK_SLICE_SPEF) $(GROUNDED_WORK)/mre_slice.spef
	-@$(MAKE) --no-print-directory check-coupled-timing CHECK_TOP_SPEF=$(GROUNDED_WORK)/mre_top.spef \
	  CHECK_SLICE_SPEF=$(GROUNDED_WORK)/mre_slice.spef COUPLED_WORK=$(GROUNDED_WORK) > $(GROUNDED_WORK)/check.log 2>&1
	@$(PYTHON) -c 'import csv, sys; \
	  rows = [{(r["mode"], r["check"], r["class"]): (r["quiet_ps"], r["coupled_ps"]) for r in csv.DictReader(open(p))} for p in sys.argv[1:]]; \
	  changed = [key for key in rows[0] if rows[0][key] != rows[1].get(key)]; \
	  print(f"coupled_grounded: {len(rows[0])} figures compared, {len(changed)} changed"); \
	  [print("coupled_grounded:", *key, rows[0][key], rows[1].get(key)) for key in changed]' \
	  $(COUPLED_WORK)/results.csv $(GROUNDED_WORK)/results.csv

# Glitch screen of the static and quasi-static nets of both levels, and its
# own cases. It stays out of make checks while it fails (see the README).
COUPLING_WORK ?= $(CHECKS)/coupling

check-coupling-screen:
	@echo "== coupling screen, reset, scan, clock-gate, CSR and group-table nets"
	@mkdir -p $(COUPLING_WORK)
	@$(CHECK_PIN) $(PYTHON) scripts/coupling.py screen --top-def $(CHECK_TOP_DEF) --top-spef $(CHECK_TOP_SPEF) \
	  --slice-def $(CHECK_SLICE_DEF) --slice-spef $(CHECK_SLICE_SPEF) --slice-liberty $(CHECK_SLICE_LIB) \
	  --timing $(CHECK_TOP)/timing_func_ff.rpt $(CHECK_TOP)/timing_shift_ff.rpt $(CHECK_SLICE)/timing_func_ff.rpt \
	  $(CHECK_SLICE)/timing_shift_ff.rpt --csv $(COUPLING_WORK)/victims.csv

test-coupling-screen:
	@$(PYTHON) scripts/coupling.py selftest tests/cases/coupling

# The same script on the slice alone, which must give the slice's own figures
FLAT_SLICE_WORK ?= $(CHECKS)/flat_timing_slice
FLAT_SLICE_MODES ?= --mode func constraints/mre_slice_func.sdc --mode shift constraints/mre_slice_shift.sdc

check-flat-timing-slice:
	@echo "== flat timing, mre_slice alone"
	@$(PYTHON) scripts/flat_timing.py --top mre_slice --netlist $(CHECK_SLICE_NETLIST) --top-spef $(CHECK_SLICE_SPEF) \
	  $(FLAT_SLICE_MODES) --level mre_slice func $(CHECK_SLICE) --level mre_slice shift $(CHECK_SLICE) \
	  $(FLAT_ARGUMENTS) --out $(FLAT_SLICE_WORK)

# Pin order tables of the port logic from the routed top. Writing them
# needs the run and commit of the DEF, for example
# make pin-order PIN_ORDER_SOURCE="run r09, commit 1234abc"
PIN_ORDER_CSV ?= doc/pin_order.csv
PIN_ORDER_RST ?= doc/pin_order.rst
PIN_ORDER_SOURCE ?=

pin-order:
	$(call require,pin_order,$(CHECK_TOP_DEF))
	@$(PYTHON) scripts/pin_order.py --write --def $(CHECK_TOP_DEF) --source "$(PIN_ORDER_SOURCE)" \
	  --csv $(PIN_ORDER_CSV) --rst $(PIN_ORDER_RST)

check-pin-order:
	@echo "== pin order, $(CHECK_TOP_DEF)"
	$(call require,pin_order,$(CHECK_TOP_DEF) $(PIN_ORDER_CSV) $(PIN_ORDER_RST))
	@$(PYTHON) scripts/pin_order.py --check --def $(CHECK_TOP_DEF) --csv $(PIN_ORDER_CSV) --rst $(PIN_ORDER_RST)

# Every check on its good input and on its bad inputs
test-checks: $(CHECK_CELL_MODELS)
	@$(PYTHON) scripts/test_checks.py --make "$(MAKE) --no-print-directory" --work $(CHECKS)/cases

# Hold buffers and delay cells of both levels by class (SI hops, each input
# bus, the rest), a census without a bar
HOLD_CELLS_CSV ?= $(CHECKS)/hold_cells.csv

hold-cells:
	@echo "== hold cells, both levels"
	$(call require,hold_cells,$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST))
	@mkdir -p $(CHECKS)
	@$(PYTHON) scripts/hold_cells.py $(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) --expect-some --csv $(HOLD_CELLS_CSV)

test-hold-cells:
	@PYTHON=$(PYTHON) tests/cases/hold_cells/run.sh

# Hold budgets of the slice's inner edge: the earliest arrival at each slice
# input over the eight copies at FF, from the routed levels, then the
# budgets written into both slice SDCs
BUDGET_WORK ?= $(CHECKS)/slice_hold_budget
BUDGET_MARGIN ?= 10
BUDGET_SOURCE ?= the routed layouts

slice-hold-budget:
	@echo "== slice input arrivals at FF, mre_top with its slices"
	$(call require,slice_hold_budget,$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_SLICE_SPEF))
	@mkdir -p $(BUDGET_WORK)
	@FLAT_FF_LIBS="$(call corner_libs,FF)" FLAT_NETLISTS="$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)" FLAT_TOP=mre_top \
	  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_CHILD_SPEF=$(CHECK_SLICE_SPEF) FLAT_CHILDREN="$(CHECK_SLICES)" \
	  FLAT_SDC=constraints/mre_top_func.sdc BUDGET_OUT=$(BUDGET_WORK)/arrivals.csv \
	  $(CHECK_PIN) $(STA) -no_init -exit scripts/slice_hold_budget.tcl > $(BUDGET_WORK)/sta.log 2>&1 \
	  || (tail -20 $(BUDGET_WORK)/sta.log; echo "slice_hold_budget: FAIL the timer stopped"; exit 1)
	@grep '^slice_hold_budget:' $(BUDGET_WORK)/sta.log | tail -2
	@$(PYTHON) scripts/slice_hold_budget.py $(BUDGET_WORK)/arrivals.csv --margin $(BUDGET_MARGIN) \
	  --source "$(BUDGET_SOURCE)" --sdc constraints/mre_slice_func.sdc constraints/mre_slice_shift.sdc

# The committed budgets against the arrivals of the routed levels, writing
# nothing: a budget above the earliest arrival less the margin fails
slice-hold-budget-check:
	@echo "== slice input arrivals at FF against the committed budgets"
	$(call require,slice_hold_budget,$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_SLICE_SPEF))
	@mkdir -p $(BUDGET_WORK)
	@FLAT_FF_LIBS="$(call corner_libs,FF)" FLAT_NETLISTS="$(CHECK_SLICE_NETLIST) $(CHECK_TOP_NETLIST)" FLAT_TOP=mre_top \
	  FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_CHILD_SPEF=$(CHECK_SLICE_SPEF) FLAT_CHILDREN="$(CHECK_SLICES)" \
	  FLAT_SDC=constraints/mre_top_func.sdc BUDGET_OUT=$(BUDGET_WORK)/arrivals.csv \
	  $(CHECK_PIN) $(STA) -no_init -exit scripts/slice_hold_budget.tcl > $(BUDGET_WORK)/sta.log 2>&1 \
	  || (tail -20 $(BUDGET_WORK)/sta.log; echo "slice_hold_budget: FAIL the timer stopped"; exit 1)
	@grep '^slice_hold_budget:' $(BUDGET_WORK)/sta.log | tail -2
	@$(PYTHON) scripts/slice_hold_budget.py $(BUDGET_WORK)/arrivals.csv --margin $(BUDGET_MARGIN) --check \
	  --sdc constraints/mre_slice_func.sdc constraints/mre_slice_shift.sdc

test-slice-hold-budget:
	@echo "== slice hold budget cases"
	@mkdir -p $(BUDGET_WORK)/cases
	@cp tests/cases/slice_hold_budget/target.sdc $(BUDGET_WORK)/cases/good.sdc
	@$(PYTHON) scripts/slice_hold_budget.py tests/cases/slice_hold_budget/good.csv --copies 2 \
	  --sdc $(BUDGET_WORK)/cases/good.sdc > $(BUDGET_WORK)/cases/good.log 2>&1 \
	  && diff -u tests/cases/slice_hold_budget/expected.sdc $(BUDGET_WORK)/cases/good.sdc \
	  && echo "slice_hold_budget cases: good PASS" || (cat $(BUDGET_WORK)/cases/good.log; echo "slice_hold_budget cases: good FAIL"; exit 1)
	@cp tests/cases/slice_hold_budget/target.sdc $(BUDGET_WORK)/cases/bad.sdc
	@if $(PYTHON) scripts/slice_hold_budget.py tests/cases/slice_hold_budget/missing_copy.csv --copies 2 \
	  --sdc $(BUDGET_WORK)/cases/bad.sdc > $(BUDGET_WORK)/cases/bad.log 2>&1; then \
	  echo "slice_hold_budget cases: missing_copy FAIL, the script passed"; exit 1; fi
	@grep FAIL $(BUDGET_WORK)/cases/bad.log; echo "slice_hold_budget cases: missing_copy PASS, the script failed as it must"
	@$(PYTHON) scripts/slice_hold_budget.py tests/cases/slice_hold_budget/good.csv --copies 2 --check \
	  --sdc tests/cases/slice_hold_budget/expected.sdc > $(BUDGET_WORK)/cases/check_good.log 2>&1 \
	  && echo "slice_hold_budget cases: check good PASS" || (cat $(BUDGET_WORK)/cases/check_good.log; echo "slice_hold_budget cases: check good FAIL"; exit 1)
	@if $(PYTHON) scripts/slice_hold_budget.py tests/cases/slice_hold_budget/early.csv --copies 2 --check \
	  --sdc tests/cases/slice_hold_budget/expected.sdc > $(BUDGET_WORK)/cases/check_early.log 2>&1; then \
	  echo "slice_hold_budget cases: check early FAIL, the check passed"; exit 1; fi
	@grep FAIL $(BUDGET_WORK)/cases/check_early.log; echo "slice_hold_budget cases: check early PASS, the check failed as it must"

# The deck DRC review's window count on its cases
DRC_WINDOW_CASES = $(CHECKS)/cases/drc_windows

test-drc-windows:
	@echo "== drc window count cases"
	@rm -rf $(DRC_WINDOW_CASES)
	@$(PYTHON) tests/cases/drc_windows/make_cases.py $(DRC_WINDOW_CASES)
	@$(PYTHON) scripts/drc_windows.py $(DRC_WINDOW_CASES)/run_a/drc $(DRC_WINDOW_CASES)/run_b/drc \
	  | tee $(DRC_WINDOW_CASES)/count.log
	@grep -q '^drc_windows: 3 distinct windows over 2 runs' $(DRC_WINDOW_CASES)/count.log \
	  && echo "drc_windows cases: shared window PASS" || (echo "drc_windows cases: shared window FAIL"; exit 1)
	@if $(PYTHON) scripts/drc_windows.py $(DRC_WINDOW_CASES)/run_twins/drc > $(DRC_WINDOW_CASES)/twins.log 2>&1; then \
	  cat $(DRC_WINDOW_CASES)/twins.log; echo "drc_windows cases: twins FAIL, the count passed"; exit 1; fi
	@grep FAIL $(DRC_WINDOW_CASES)/twins.log; echo "drc_windows cases: twins PASS, the count failed as it must"
