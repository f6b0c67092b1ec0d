# Equivalence of surviving mutants

YOSYS ?= yosys
MUTANT_TOP ?= mre_top
MUTANT_DIR ?= build/$(MUTANT_TOP)/mutants
MUTANT_RTL ?= $(call json_files,designs/$(MUTANT_TOP).json)
MUTANT_SLOT_MODELS ?= tb/macros/fakeram_256x128.sv

# Libraries less those of the RAMs that are read as models
mutant_libs = $(SYNTH_LIBS) $(filter-out $(foreach model,$(1),%/$(basename $(notdir $(model))).lib),$(MACRO_LIBS))

# Mutant name, the RTL file that its sed script edits, and RAM models to
# read in place of their boxes. The golden is the file list as committed,
# the candidate the same list with the edited copy, mapped to single-bit
# cells because only the golden may hold word cells.
define mutant_equiv_run
	@echo "== equivalence of mutant $(1) in $(MUTANT_TOP)"
	@rm -rf $(MUTANT_DIR)/$(1) && mkdir -p $(MUTANT_DIR)/$(1)/in $(MUTANT_DIR)/$(1)/src
	@sed -f tools/eqcheck/mutant_$(1).sed $(2) > $(MUTANT_DIR)/$(1)/src/$(notdir $(2))
	@if cmp -s $(2) $(MUTANT_DIR)/$(1)/src/$(notdir $(2)); then echo "mutant $(1): FAIL the edit matched nothing in $(2)"; exit 1; fi
	@diff $(2) $(MUTANT_DIR)/$(1)/src/$(notdir $(2)) | sed 's/^/mutant $(1): /'; true
	@echo "mutant $(1): references, RAM models: $(or $(3),none)"
	@$(SYNTH_TOOL) ref --top $(MUTANT_TOP) $(foreach lib,$(call mutant_libs,$(3)),--lib $(lib)) --ignore-assertions \
	  -o $(MUTANT_DIR)/$(1)/in/gold.v --findings $(MUTANT_DIR)/$(1)/gold_findings.txt $(MUTANT_RTL) $(3) \
	  > $(MUTANT_DIR)/$(1)/gold_ref.log 2>&1 || (tail -20 $(MUTANT_DIR)/$(1)/gold_ref.log; exit 1)
	@$(SYNTH_TOOL) ref --top $(MUTANT_TOP) $(foreach lib,$(call mutant_libs,$(3)),--lib $(lib)) --ignore-assertions \
	  -o $(MUTANT_DIR)/$(1)/src/mut.v --findings $(MUTANT_DIR)/$(1)/mut_findings.txt \
	  $(patsubst $(2),$(MUTANT_DIR)/$(1)/src/$(notdir $(2)),$(MUTANT_RTL)) $(3) \
	  > $(MUTANT_DIR)/$(1)/mut_ref.log 2>&1 || (tail -20 $(MUTANT_DIR)/$(1)/mut_ref.log; exit 1)
	@echo "mutant $(1): candidate to single-bit cells"
	@sed -e 's|@LIBS@|$(filter %.lib,$(call mutant_libs,$(3)))|' -e 's|@TOP@|$(MUTANT_TOP)|' \
	  -e 's|@IN@|$(MUTANT_DIR)/$(1)/src/mut.v|' -e 's|@OUT@|$(MUTANT_DIR)/$(1)/in/mut.v|' \
	  tools/eqcheck/mutant_gates.ys > $(MUTANT_DIR)/$(1)/src/gates.ys
	@$(YOSYS) -q -s $(MUTANT_DIR)/$(1)/src/gates.ys > $(MUTANT_DIR)/$(1)/gates.log 2>&1 || (tail -20 $(MUTANT_DIR)/$(1)/gates.log; exit 1)
	@cp $(MUTANT_DIR)/$(1)/src/mut.v.boxes $(MUTANT_DIR)/$(1)/in/mut.v.boxes
	@sed -e 's|@TOP@|$(MUTANT_TOP)|' -e 's|@THREADS@|$(THREADS)|' \
	  -e "s|@LIBS@|$(subst $(eval) ,$(comma) ,$(foreach lib,$(call mutant_libs,$(3)),'$(lib)'))|" \
	  tools/eqcheck/mutant.yaml > $(MUTANT_DIR)/$(1)/job.yaml
	@echo "mutant $(1): proof from reset, up to 1800 s"
	@cd $$(realpath $(MUTANT_DIR)/$(1)) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; \
	  echo "equivalence: mutant $(1) exit $$status"; exit $$status
endef

equiv-mutant-count:
	$(call mutant_equiv_run,count,rtl/mre_ingress.sv,)

equiv-mutant-slot:
	$(call mutant_equiv_run,slot,rtl/mre_slice.sv,$(MUTANT_SLOT_MODELS))

.PHONY: equiv-mutant-count equiv-mutant-slot
