# Metal-only ECO layout of the routed top, included by flow/eco/rules.mk

ECO_EDITS ?= build/eco/map/edits.txt
ECO_BASE = $(TOP)/final

# The base's final DEF as a prerequisite by its absolute path, which make
# takes as a plain file, so that an ECO never runs the base's rules
ECO_BASE_INPUT = $(CURDIR)/$(ECO_BASE)/mre_top.def
ECO_ROUTE = $(ECO)/route
ECO_FINAL = $(ECO)/final

# Ranges of routing layers that the changed nets are tried in, lowest
# first; M8 and M9 stay out of reach
ECO_LAYER_RANGES ?= M2-M3 M2-M4 M2-M5 M2-M6 M2-M7
ECO_FROZEN_LAYERS = M8,M9

# The stock flow's final stages run on a flow variant of their own in
# build/eco/orfs, so that the base's results are only read
ECO_VARIANT = eco
ECO_WORK = $(ECO)/orfs
ECO_RESULTS = $(ECO_WORK)/results/asap7/mre_top/$(ECO_VARIANT)
ECO_LOGS = $(ECO_WORK)/logs/asap7/mre_top/$(ECO_VARIANT)
eco_orfs = $(call top_orfs,$(TOP_DONT_USE)) WORK_HOME=$(CURDIR)/$(ECO_WORK) FLOW_VARIANT=$(ECO_VARIANT)

ECO_TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
eco_layers = $(PYTHON) scripts/eco_layers.py $(1) $(2) --lef $(ECO_TECH_LEF) --edits $(3) --frozen $(ECO_FROZEN_LAYERS) --out $(4)

.PHONY: eco-route eco-final test-eco-layers

# Route of the edits on the routed top: the patched database and DEF, the
# changed nets and the layers changed, checked against the base's DEF
eco-route: $(ECO_ROUTE)/mre_top.def

$(ECO_ROUTE)/mre_top.def: $(ECO_EDITS) $(ECO_BASE_INPUT) flow/eco/route.tcl scripts/eco_layers.py $(LAYOUT_ECO_WIRING_TCL)
	@echo "== eco route mre_top: $(ECO_EDITS)"
	@rm -rf $(@D) && mkdir -p $(@D)
	@ECO_BASE_ODB=$(CURDIR)/$(ECO_BASE)/mre_top.odb ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_OUT=$(CURDIR)/$(@D) \
	ECO_LAYER_RANGES="$(ECO_LAYER_RANGES)" \
	$(TOP_PIN) $(LAYOUT_TOOL) -threads $(TOP_THREADS) -exit flow/eco/route.tcl > $(@D)/route.log 2>&1 \
	  || (grep '^eco:' $(@D)/route.log; tail -20 $(@D)/route.log; rm -f $@; exit 1)
	@grep -E '^eco: ([0-9]|net .*routed in)' $(@D)/route.log
	@sed -n '/^eco: check of the patched top/,$$p' $(@D)/route.log | grep 'DRT-9801' \
	  | sed 's/^/eco route: new wire within a wide-spacing rule of a signal net (the clock nets keep theirs): /' || true
	@$(call eco_layers,$(ECO_BASE)/mre_top.def,$@,$(ECO_EDITS),$(@D)/layers_checked.txt) > $(@D)/layers.log 2>&1; status=$$?; \
	  grep -E 'listed net|not listed|changed layers|FAIL|PASS' $(@D)/layers.log; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi
	@cmp -s $(@D)/layers_changed.txt $(@D)/layers_checked.txt \
	  || (echo "eco route: FAIL the router's layers and the DEF comparison's differ"; rm -f $@; exit 1)

# Final views of the patched top: the stock flow's final report writes the
# database, DEF, netlist and SPEF from the patched database as its filled
# stage, and its GDS stage merges the slices as the base's final stage does
eco-final: $(ECO_FINAL)/mre_top.def

$(ECO_FINAL)/mre_top.def: $(ECO_ROUTE)/mre_top.def
	@echo "== eco final mre_top"
	@rm -rf $(ECO_WORK) $(@D) && mkdir -p $(ECO_RESULTS) $(@D)/check
	@cp $(ECO_ROUTE)/mre_top.odb $(ECO_RESULTS)/6_1_fill.odb
	@cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	@cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	@$(eco_orfs) do-6_report do-gds > $(@D)/orfs.log 2>&1 || (tail -30 $(@D)/orfs.log; exit 1)
	@grep -h 'ERROR\|LEF Cell\|orphan' $(ECO_LOGS)/6_1_merge.log | sort | uniq -c
	@cp $(ECO_RESULTS)/6_final.odb $(@D)/mre_top.odb
	@cp $(ECO_RESULTS)/6_final.gds $(@D)/mre_top.gds
	@cp $(ECO_RESULTS)/6_final.spef $(@D)/mre_top.spef
	@cp $(ECO_RESULTS)/6_final.v $(@D)/mre_top.v
	$(call top_timing,$(@D)/mre_top.odb,SS,$(@D)/mre_top.spef,$(@D)/timing_func_ss.rpt,func)
	$(call top_timing,$(@D)/mre_top.odb,FF,$(@D)/mre_top.spef,$(@D)/timing_func_ff.rpt,func)
	$(call top_timing,$(@D)/mre_top.odb,SS,$(@D)/mre_top.spef,$(@D)/timing_shift_ss.rpt,shift)
	$(call top_timing,$(@D)/mre_top.odb,FF,$(@D)/mre_top.spef,$(@D)/timing_shift_ff.rpt,shift)
	@$(call top_check,$(@D)/mre_top.odb,$(@D)/check,final)
	@$(call eco_layers,$(ECO_BASE)/mre_top.def,$(ECO_RESULTS)/6_final.def,$(ECO_EDITS),$(@D)/layers_changed.txt) \
	  > $(@D)/layers.log 2>&1 || (grep -E 'FAIL' $(@D)/layers.log; exit 1)
	@cmp -s $(ECO_ROUTE)/layers_changed.txt $(@D)/layers_changed.txt \
	  || (echo "eco final: FAIL the final DEF changes other layers than the route's"; exit 1)
	@echo "eco final: layers changed $$(cat $(@D)/layers_changed.txt | tr '\n' ' ')"
	@cp $(ECO_RESULTS)/6_final.def $@
	@$(call spare_census,$@,$(TOP)/spares/plan.tsv,mre_top eco final,--max-distance $(TOP_SPARE_DISTANCE) --map $(@D)/spare_map.csv --used $(ECO_ROUTE)/spares_used.txt)

# The layer check on its own cases: the good patch passes, a moved cell,
# a wire on a net outside the list and a wire on M8 each fail
ECO_LAYER_CASES = tests/cases/eco_layers
ECO_LAYER_TESTS = $(ECO)/test_layers

test-eco-layers:
	@mkdir -p $(ECO_LAYER_TESTS)
	@passed=0; failed=0; \
	for case in patched_good:0:PASS bad_moved_cell:1:'1 cells changed' \
	            bad_unlisted_wire:1:'1 nets outside the list changed' bad_m8_wire:1:'frozen layer M8 changed'; do \
	  name=$${case%%:*}; rest=$${case#*:}; want=$${rest%%:*}; text=$${rest#*:}; \
	  $(call eco_layers,$(ECO_LAYER_CASES)/base.def,$(ECO_LAYER_CASES)/$$name.def,$(ECO_LAYER_CASES)/edits.txt,$(ECO_LAYER_TESTS)/$$name.txt) \
	    > $(ECO_LAYER_TESTS)/$$name.log 2>&1; status=$$?; \
	  if [ $$status -eq $$want ] && grep -q "$$text" $(ECO_LAYER_TESTS)/$$name.log; then \
	    echo "test-eco-layers: $$name: exit $$status, '$$text' as expected"; passed=$$((passed + 1)); \
	  else \
	    echo "test-eco-layers: FAIL $$name: exit $$status, expected $$want and '$$text'"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	if [ "$$(tr '\n' ' ' < $(ECO_LAYER_TESTS)/patched_good.txt)" != "M1 V1 M2 " ]; then \
	  echo "test-eco-layers: FAIL patched_good: layers $$(tr '\n' ' ' < $(ECO_LAYER_TESTS)/patched_good.txt), expected M1 V1 M2"; \
	  failed=$$((failed + 1)); else passed=$$((passed + 1)); fi; \
	echo "test-eco-layers: $$passed passed, $$failed failed"; test $$failed -eq 0
