# Hand-off of both levels for chip integration

HANDOFF = build/handoff
HANDOFF_WORK = build/handoff_work
HANDOFF_RUN ?= unlabelled
HANDOFF_CPUS ?= 8-11
HANDOFF_THREADS ?= 4
HANDOFF_PIN = taskset -c $(HANDOFF_CPUS)
HANDOFF_CORNERS = SS TT FF
STA ?= sta

# Last routed databases of both levels, and the slice's views, which the
# top reads for its slices at each corner
HANDOFF_TOP_FINAL ?= build/mre_top/final
HANDOFF_SLICE_FINAL ?= build/mre_slice/final
HANDOFF_SLICE_VIEWS ?= build/mre_slice/views
HANDOFF_FINAL_mre_top = $(HANDOFF_TOP_FINAL)
HANDOFF_FINAL_mre_slice = $(HANDOFF_SLICE_FINAL)
handoff_blocks = $(if $(filter mre_top,$(1)),$(HANDOFF_SLICE_VIEWS)/mre_slice_$(2).lib)

# The layouts are the flow's targets, which make would rebuild. Each rule
# here follows a note of their times instead, so that a new layout makes
# the views again without running the flow's rules.
HANDOFF_INPUTS = $(foreach level,mre_top mre_slice,$(foreach type,odb def v spef gds,$(HANDOFF_FINAL_$(level))/$(level).$(type))) \
                 $(HANDOFF_SLICE_VIEWS)/mre_slice.lef $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_blocks,mre_top,$(corner)))
HANDOFF_NOTE = $(HANDOFF_WORK)/inputs.txt

$(HANDOFF_NOTE): handoff-inputs
	@mkdir -p $(@D) $(HANDOFF)
	@for file in $(HANDOFF_INPUTS); do test -f $$file || { echo "handoff: FAIL $$file does not exist"; exit 1; }; done
	@ls -l --time-style=+%F.%T $(HANDOFF_INPUTS) | awk '{ print $$6, $$7 }' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "handoff: new layouts or views of the levels"; fi

HANDOFF_COPIES = mre_slice.lef $(foreach corner,$(HANDOFF_CORNERS),mre_slice_$(corner).lib) \
                 mre_slice.v mre_slice.spef mre_top.v mre_top.spef mre_slice_spares.csv mre_top_spares.csv
HANDOFF_MADE = mre_top.gds mre_top.lef $(foreach corner,$(HANDOFF_CORNERS),mre_top_$(corner).lib) \
               $(foreach level,mre_top mre_slice,$(level)_func.sdc $(level)_shift.sdc) mre_slice_budgets.csv
HANDOFF_DOCS = bus_plan.rst pin_order.rst pin_order.csv
HANDOFF_FILES = $(HANDOFF_MADE) $(HANDOFF_COPIES) $(HANDOFF_DOCS)

.PHONY: handoff handoff-inputs handoff-readback handoff-sdc-read check-liberty test-handoff

# Every view from the last routed databases, the manifest, then a read-back
# of the top's views in a chip session
handoff: $(addprefix $(HANDOFF)/,$(HANDOFF_MADE) $(HANDOFF_COPIES))
	@echo "== handoff manifest, run $(HANDOFF_RUN)"
	@rm -f $(HANDOFF)/MANIFEST.txt
	@for file in $(addprefix doc/,$(HANDOFF_DOCS)); do \
	  test -f $$file || { echo "handoff_files: FAIL $$file does not exist, so the manifest is not written"; exit 1; }; done
	@cp $(addprefix doc/,$(HANDOFF_DOCS)) $(HANDOFF)/
	@$(PYTHON) scripts/handoff_files.py manifest --dir $(HANDOFF) --run "$(HANDOFF_RUN)" --out $(HANDOFF)/MANIFEST.txt \
	  $(HANDOFF_FILES)
	@$(MAKE) --no-print-directory handoff-readback

# Copy the final netlists, parasitics and the slice's views as they are
$(addprefix $(HANDOFF)/,mre_slice.v mre_slice.spef): $(HANDOFF_NOTE)
	cp $(HANDOFF_SLICE_FINAL)/$(@F) $@

$(addprefix $(HANDOFF)/,mre_top.v mre_top.spef): $(HANDOFF_NOTE)
	cp $(HANDOFF_TOP_FINAL)/$(@F) $@

$(addprefix $(HANDOFF)/,mre_slice.lef $(foreach corner,$(HANDOFF_CORNERS),mre_slice_$(corner).lib)): $(HANDOFF_NOTE)
	cp $(HANDOFF_SLICE_VIEWS)/$(@F) $@

# Spare maps, which the final stage of each level writes from its DEF
$(HANDOFF)/mre_slice_spares.csv: $(HANDOFF_NOTE)
	cp $(HANDOFF_SLICE_FINAL)/spare_map.csv $@

$(HANDOFF)/mre_top_spares.csv: $(HANDOFF_NOTE)
	cp $(HANDOFF_TOP_FINAL)/spare_map.csv $@

# Merged GDS of the top, copied once it holds the slices' own geometry
$(HANDOFF)/mre_top.gds: $(HANDOFF_NOTE) scripts/handoff_gds.py
	@$(PYTHON) scripts/handoff_gds.py $(HANDOFF_TOP_FINAL)/mre_top.gds --top mre_top --block mre_slice \
	  --block-gds $(HANDOFF_SLICE_FINAL)/mre_slice.gds --copies 8
	cp $(HANDOFF_TOP_FINAL)/mre_top.gds $@

# Timing views of the top, one corner per session, from the functional
# constraints without the driving cells and the SI false path, as for the
# slice, with the slice's view of the same corner. The SS session writes
# the abstract as well.
HANDOFF_VIEW_SDC = $(HANDOFF_WORK)/mre_top_views.sdc
HANDOFF_VIEW_INPUTS = $(HANDOFF_NOTE) $(HANDOFF_VIEW_SDC) flow/common/write_views.tcl

$(HANDOFF_VIEW_SDC): constraints/mre_top_func.sdc
	@mkdir -p $(@D)
	grep -v -e '^ *set_driving_cell' -e 'set_false_path -to $$scan_data' $< > $@

$(HANDOFF)/mre_top_SS.lib $(HANDOFF_WORK)/mre_top_abstract.lef &: $(HANDOFF_VIEW_INPUTS)
	$(call handoff_top_view,SS,$(HANDOFF_WORK)/mre_top_abstract.lef)

$(HANDOFF)/mre_top_TT.lib: $(HANDOFF_VIEW_INPUTS)
	$(call handoff_top_view,TT)

$(HANDOFF)/mre_top_FF.lib: $(HANDOFF_VIEW_INPUTS)
	$(call handoff_top_view,FF)

define handoff_top_view
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@TIMING_LIBS="$(call corner_libs,$(1)) $(call handoff_blocks,mre_top,$(1))" LAYOUT=$(HANDOFF_TOP_FINAL)/mre_top.odb \
	SPEF=$(HANDOFF_TOP_FINAL)/mre_top.spef VIEW_SDC=$(HANDOFF_VIEW_SDC) CORNER=$(1) VIEW_LIB=$(HANDOFF)/mre_top_$(1).lib \
	VIEW_LEF=$(2) VIEW_LAYERS="M1 M2 M3 M4 M5 M6 M7" \
	$(HANDOFF_PIN) $(LAYOUT_TOOL) -threads $(HANDOFF_THREADS) -exit flow/common/write_views.tcl > $(HANDOFF_WORK)/mre_top_$(1).log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/mre_top_$(1).log; exit 1)
	@grep '^write_views:' $(HANDOFF_WORK)/mre_top_$(1).log
endef

# Abstract of the top with a supply port at each bump
$(HANDOFF)/mre_top.lef: $(HANDOFF_WORK)/mre_top_abstract.lef signoff/mre_top.common.toml scripts/bump_pins.py
	@$(PYTHON) scripts/bump_pins.py $< --toml signoff/mre_top.common.toml --block-layers M8 --out $@

# Constraints of each level and mode as the timer resolves them on the
# final netlist with all three corners, then read back on their own
HANDOFF_SDC_INPUTS = $(HANDOFF_NOTE) scripts/handoff_sdc.tcl scripts/handoff_sdc_read.tcl

$(HANDOFF)/mre_slice_%.sdc: constraints/mre_slice_%.sdc $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,mre_slice,$*)
	@$(call sdc_read_back,$@,mre_slice)

$(HANDOFF)/mre_top_%.sdc: constraints/mre_top_%.sdc $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,mre_top,$*)
	@$(call sdc_read_back,$@,mre_top)

# Level and mode
define handoff_sdc
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	@$(foreach corner,$(HANDOFF_CORNERS),HANDOFF_LIBS_$(corner)="$(call corner_libs,$(corner)) $(call handoff_blocks,$(1),$(corner))") \
	HANDOFF_NETLIST=$(HANDOFF_FINAL_$(1))/$(1).v HANDOFF_SPEF=$(HANDOFF_FINAL_$(1))/$(1).spef HANDOFF_TOP=$(1) \
	HANDOFF_SDC=constraints/$(1)_$(2).sdc HANDOFF_OUT=$@ \
	$(HANDOFF_PIN) $(STA) -no_init -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)_$(2)_sdc.log 2>&1 \
	  || (tail -20 $(HANDOFF_WORK)/$(1)_$(2)_sdc.log; exit 1)
	@grep '^handoff_sdc:' $(HANDOFF_WORK)/$(1)_$(2)_sdc.log
endef

# A written SDC must name nothing of this machine and read without a
# warning on the level's linked netlist: file, level
sdc_read_back = \
	if grep -nE '(^|[[;{])[[:space:]]*source[[:space:]]|/opt/|at_mean_arrival' $(1); then \
	  echo "handoff_sdc_read: FAIL $(1) sources a script or names this machine's files"; exit 1; fi; \
	log=$(HANDOFF_WORK)/$(notdir $(1)).read.log; \
	HANDOFF_LIBS="$(call corner_libs,SS) $(call handoff_blocks,$(2),SS)" HANDOFF_NETLIST=$(HANDOFF_FINAL_$(2))/$(2).v \
	HANDOFF_TOP=$(2) HANDOFF_SDC=$(1) \
	  $(HANDOFF_PIN) $(STA) -no_init -no_splash -exit scripts/handoff_sdc_read.tcl > $$log 2>&1; status=$$?; \
	sed -n '/^handoff_sdc_read: reading/,$$p' $$log > $$log.sdc; grep '^handoff_sdc_read:' $$log.sdc; \
	if grep -E '^(Warning|Error)' $$log.sdc; then \
	  echo "handoff_sdc_read: FAIL $(1) names what the netlist lacks"; status=1; fi; \
	if ! grep -q '^handoff_sdc_read: done' $$log.sdc; then \
	  echo "handoff_sdc_read: FAIL $(1) did not read, see $$log"; status=1; fi; \
	test $$status -eq 0

# Read back a given SDC on one level, as the SDC rules do
HANDOFF_SDC_READ ?= $(HANDOFF)/mre_slice_func.sdc
HANDOFF_SDC_LEVEL ?= mre_slice
handoff-sdc-read:
	@mkdir -p $(HANDOFF_WORK)
	@$(call sdc_read_back,$(HANDOFF_SDC_READ),$(HANDOFF_SDC_LEVEL))

# The slice's port budgets from its sign-off configuration
$(HANDOFF)/mre_slice_budgets.csv: signoff/mre_slice.toml constraints/mre_slice_func.sdc constraints/mre_slice_shift.sdc \
                                  scripts/handoff_files.py
	@mkdir -p $(@D)
	@$(PYTHON) scripts/handoff_files.py budgets --toml $< --out $@

# The top's abstract and SS view in a chip session: the standard cells, a
# small chip netlist around one mre_top, the written clocks, a timing report
READBACK_WORK = $(HANDOFF_WORK)/readback
READBACK_CHIP ?= tests/cases/handoff/chip.v
READBACK_LEF ?= $(HANDOFF)/mre_top.lef
READBACK_CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

handoff-readback: $(READBACK_LEF) $(HANDOFF)/mre_top_SS.lib $(HANDOFF)/mre_top_func.sdc $(READBACK_CHIP) scripts/handoff_readback.tcl
	@echo "== handoff read-back, $(READBACK_CHIP)"
	@mkdir -p $(READBACK_WORK)
	@grep '^create_clock' $(HANDOFF)/mre_top_func.sdc > $(READBACK_WORK)/clocks.sdc
	@READBACK_LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(READBACK_CELL_LEFS) $(READBACK_LEF)" \
	READBACK_LIBS="$(filter-out $(MACRO_LIBS),$(call corner_libs,SS)) $(HANDOFF)/mre_top_SS.lib" READBACK_NETLIST=$(READBACK_CHIP) \
	READBACK_TOP=chip READBACK_BLOCK=mre_top READBACK_SDC=$(READBACK_WORK)/clocks.sdc \
	READBACK_PINS="ing0_valid egr0_valid ing0_credit psel pready" READBACK_REPORT=$(READBACK_WORK)/timing.rpt \
	$(HANDOFF_PIN) $(OPENROAD) -no_init -no_splash -threads $(HANDOFF_THREADS) -exit scripts/handoff_readback.tcl \
	  > $(READBACK_WORK)/readback.log 2>&1; status=$$?; \
	grep '^handoff_readback:' $(READBACK_WORK)/readback.log; \
	if grep -E '^\[?(ERROR|Error)' $(READBACK_WORK)/readback.log; then status=1; fi; \
	if sed -n '/^handoff_readback: reading/,/^handoff_readback: .* linked/p' $(READBACK_WORK)/readback.log \
	  | grep -iE 'warning|error'; then \
	  echo "handoff_readback: FAIL $(READBACK_CHIP) does not link cleanly"; status=1; fi; \
	if [ $$status -ne 0 ]; then tail -5 $(READBACK_WORK)/readback.log; echo "handoff_readback: FAIL"; exit 1; fi; \
	echo "handoff_readback: PASS the top's abstract and view link and time in a chip session"

# Each Liberty view against static timing of its level's netlist and SPEF
# at the same corner, from the constraints that the view was written from
LIBERTY_LEVELS ?= mre_top mre_slice
LIBERTY_CORNERS ?= $(HANDOFF_CORNERS)
LIBERTY_WORK ?= $(CHECKS)/liberty
LIBERTY_TOLERANCE ?= 8
LIBERTY_JOBS ?= $(HANDOFF_THREADS)
$(foreach level,mre_slice mre_top,\
  $(eval LIBERTY_SPEF_$(level) ?= $(HANDOFF_FINAL_$(level))/$(level).spef)\
  $(eval LIBERTY_NETLIST_$(level) ?= $(HANDOFF_FINAL_$(level))/$(level).v)\
  $(foreach corner,$(HANDOFF_CORNERS),$(eval LIBERTY_VIEW_$(level)_$(corner) ?= $(HANDOFF)/$(level)_$(corner).lib)))

# The hand-off's own views are made where missing, others must exist
LIBERTY_VIEWS = $(foreach level,$(LIBERTY_LEVELS),$(foreach corner,$(LIBERTY_CORNERS),$(LIBERTY_VIEW_$(level)_$(corner))))

check-liberty: $(filter $(HANDOFF)/%,$(LIBERTY_VIEWS))
	@echo "== Liberty views against the timer, $(LIBERTY_LEVELS) at $(LIBERTY_CORNERS)"
	@mkdir -p $(LIBERTY_WORK)
	@$(foreach level,$(LIBERTY_LEVELS),\
	  grep -v -e '^ *set_driving_cell' -e 'set_false_path -to $$scan_data' constraints/$(level)_func.sdc > $(LIBERTY_WORK)/$(level)_views.sdc;)
	@$(PYTHON) scripts/check_liberty.py \
	  $(foreach level,$(LIBERTY_LEVELS),\
	    --level $(level) $(LIBERTY_NETLIST_$(level)) $(LIBERTY_SPEF_$(level)) $(LIBERTY_WORK)/$(level)_views.sdc) \
	  $(foreach level,$(LIBERTY_LEVELS),$(foreach corner,$(LIBERTY_CORNERS),\
	    --view $(level) $(corner) $(LIBERTY_VIEW_$(level)_$(corner)))) \
	  $(foreach corner,$(LIBERTY_CORNERS),--libs $(corner) "$(call corner_libs,$(corner))" \
	    --block-lib mre_top $(corner) $(call handoff_blocks,mre_top,$(corner))) \
	  --tolerance $(LIBERTY_TOLERANCE) --jobs $(LIBERTY_JOBS) --sta "$(HANDOFF_PIN) $(STA)" --out $(LIBERTY_WORK)

# Fault cases of the hand-off's own checks: a GDS whose slice is an empty
# cell, bumps off the straps, constraints that source a script or name a
# pin that does not exist, and a chip that names a port the view lacks
HANDOFF_CASES = tests/cases/handoff
HANDOFF_CASE_WORK = $(HANDOFF_WORK)/cases

test-handoff: $(HANDOFF)/mre_top_SS.lib $(HANDOFF)/mre_top.lef $(HANDOFF)/mre_top_func.sdc
	@echo "== handoff fault cases"
	@mkdir -p $(HANDOFF_CASE_WORK)
	@$(PYTHON) $(HANDOFF_CASES)/empty_slice.py $(HANDOFF_TOP_FINAL)/mre_top.gds $(HANDOFF_CASE_WORK)/empty_slice.gds
	@$(call handoff_fault,$(PYTHON) scripts/handoff_gds.py $(HANDOFF_CASE_WORK)/empty_slice.gds --top mre_top --block mre_slice \
	  --block-gds $(HANDOFF_SLICE_FINAL)/mre_slice.gds --copies 8,handoff_gds: FAIL mre_slice is an empty cell,empty_slice)
	@$(call handoff_fault,$(PYTHON) scripts/bump_pins.py $(HANDOFF_WORK)/mre_top_abstract.lef \
	  --toml $(HANDOFF_CASES)/bump_off_strap.toml --out $(HANDOFF_CASE_WORK)/bumps.lef,bump_pins: FAIL VDD bump at 40.4,bump_off_strap)
	@$(call handoff_fault,$(MAKE) --no-print-directory handoff-sdc-read HANDOFF_SDC_READ=$(HANDOFF_CASES)/sourced.sdc,\
	  handoff_sdc_read: FAIL $(HANDOFF_CASES)/sourced.sdc sources a script,sourced)
	@$(call handoff_fault,$(MAKE) --no-print-directory handoff-sdc-read HANDOFF_SDC_READ=$(HANDOFF_CASES)/unknown_pin.sdc,\
	  handoff_sdc_read: FAIL $(HANDOFF_CASES)/unknown_pin.sdc names what the netlist lacks,unknown_pin)
	@$(call handoff_fault,$(MAKE) --no-print-directory handoff-readback READBACK_CHIP=$(HANDOFF_CASES)/chip_unknown_port.v,\
	  handoff_readback: FAIL $(HANDOFF_CASES)/chip_unknown_port.v does not link,chip_unknown_port)
	@echo "test-handoff: 5 passed, 0 failed"

# Run a command on a bad input: it must fail with the given line
define handoff_fault
	if $(1) > $(HANDOFF_CASE_WORK)/$(3).log 2>&1; then echo "test-handoff: $(3) passed, but must fail"; exit 1; fi; \
	if ! grep -q '$(strip $(2))' $(HANDOFF_CASE_WORK)/$(3).log; then \
	  tail -20 $(HANDOFF_CASE_WORK)/$(3).log; echo "test-handoff: $(3) fails without '$(strip $(2))'"; exit 1; fi; \
	echo "test-handoff: $(3) fails as it must: $$(grep -m1 '$(strip $(2))' $(HANDOFF_CASE_WORK)/$(3).log)"
endef
