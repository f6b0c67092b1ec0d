# Release 1.4: the egress drop as a metal-only ECO of the routed top

ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_RTL_PATCH = eco/egress_drop_rtl.patch
ECO_TB_PATCH = eco/egress_drop_tb.patch

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/stamp

# Apply the patches to copies of the frozen RTL and bench
$(ECO_SRC)/stamp: $(wildcard rtl/*.sv) tb/mre_tb.sv $(wildcard $(ECO_RTL_PATCH) $(ECO_TB_PATCH))
	@echo "== eco sources: the RTL and bench patches on copies of rtl/ and tb/"
	@rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	@cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_RTL_PATCH) $(ECO_TB_PATCH); do \
	  if [ -f $$patch ]; then patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; echo "eco sources: $$patch applied"; \
	  else echo "eco sources: $$patch missing"; exit 1; fi; \
	done
	@touch $@

# Metal-only layout of the ECO on the routed top
-include flow/eco/layout.mk

# Synthesis of the patched RTL; its netlist is what the ECO is proved against
ECO_RTL = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
.PHONY: eco-synth
eco-synth: $(ECO)/synth/mre_top.v

$(ECO)/synth/mre_top.v: $(ECO_SRC)/stamp $(TOP_SLICE)/mre_slice.lef constraints/mre_top_func.sdc tools/synth.tcl
	@echo "== synth mre_top with the egress drop"
	@mkdir -p $(@D)
	DESIGN=mre_top SYNTH_DIR=$(@D) THREADS=$(TOP_THREADS) SYNTH_FILES="$(ECO_RTL)" \
	SYNTH_SDC=constraints/mre_top_func.sdc SYNTH_LIBS="$(SYNTH_LIBS)" \
	MACRO_LIBS="$(TOP_SLICE)/mre_slice_ss.lib" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(TOP_PIN) $(SYNTH_TOOL) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -30 $(@D)/synth.log; exit 1)
	grep -E 'cells|area' $(@D)/results.rpt | head -8

# The change mapped onto the base's spares: the edit list, the spares used,
# and a simulation of the patched netlist against the change's own terms
# New nets that span more than this many um get a strong repeater
ECO_REPEAT = 180
# A new net from any kind but a strong buffer gets one where the box round
# its driver and loads exceeds this many um in half perimeter: an x1 gate
# or BUFx2 reached 322 to 412 ps of transition at SS over 120 to 170 um
ECO_REPEAT_WEAK = 120
ECO_MAP_LIBS = $(SYNTH_LIBS) $(TOP_SLICE)/mre_slice_ss.lib
.PHONY: eco-map
eco-map: $(ECO)/map/edits.txt

$(ECO)/map/edits.txt: $(CURDIR)/$(TOP)/final/mre_top.def eco/egress_drop_map.py eco/egress_drop_exclude.txt scripts/eco_map.py
	@echo "== eco map: eco/egress_drop_map.py onto the spares of the routed top"
	@mkdir -p $(@D)
	@$(PYTHON) scripts/eco_map.py --netlist $(TOP)/final/mre_top.v --def $(TOP)/final/mre_top.def \
	  --spares $(TOP)/final/spare_map.csv $(foreach lib,$(ECO_MAP_LIBS),--lib $(lib)) \
	  --change eco/egress_drop_map.py --exclude eco/egress_drop_exclude.txt --repeat $(ECO_REPEAT) --repeat-weak $(ECO_REPEAT_WEAK) --out $(@D) > $(@D)/map.log 2>&1; status=$$?; \
	  grep -v '^eco_map: found' $(@D)/map.log; test $$status -eq 0 || (rm -f $@; exit 1)

# Release 1.4 from the routed release 1.3 top: sources, synthesis, the
# mapping onto the spares, the metal-only route and the final views
.PHONY: eco signoff-eco record-eco
eco: eco-sources eco-synth eco-final

# Whole sign-off of the ECO's top; it reads the slice's whole run too
signoff-eco: $(ECO_FINAL)/mre_top.def $(ECO)/synth/mre_top.v $(SLICE_RUN)
	@echo "== signoff mre_top_eco"
	@{ $(TOP_PIN) $(SIGNOFF) run signoff/mre_top_eco.toml -j $(TOP_THREADS) --out $(ECO)/signoff $(SIGNOFF_ARGS); \
	  echo $$? > $(ECO)/signoff.status; } 2>&1 | tee $(ECO)/signoff.log
	@exit $$(cat $(ECO)/signoff.status)

record-eco: $(ECO_FINAL)/mre_top.def $(ECO)/synth/mre_top.v $(SLICE_RUN)
	$(TOP_PIN) $(SIGNOFF) run signoff/mre_top_eco.toml --record --only $(RECORD_CHECKS) -j $(TOP_THREADS) --out $(ECO)/signoff_record

# The mapping's own check on a change with a fault: it must fail
.PHONY: test-eco-map
test-eco-map: $(CURDIR)/$(TOP)/final/mre_top.def
	@echo "== eco map cases"
	@mkdir -p $(ECO)/map_cases
	@if $(PYTHON) scripts/eco_map.py --netlist $(TOP)/final/mre_top.v --def $(TOP)/final/mre_top.def \
	  --spares $(TOP)/final/spare_map.csv $(foreach lib,$(ECO_MAP_LIBS),--lib $(lib)) \
	  --change tests/cases/eco_map/swapped_move.py --exclude eco/egress_drop_exclude.txt --repeat $(ECO_REPEAT) \
	  --out $(ECO)/map_cases > $(ECO)/map_cases/map.log 2>&1; then \
	  echo "test-eco-map: swapped_move FAIL, the mapping passed"; exit 1; fi
	@grep 'FAIL u_csr_core.read_data_q' $(ECO)/map_cases/map.log | head -2
	@echo "test-eco-map: swapped_move PASS, the mapping failed as it must"

# Picture of release 1.4's top with the ECO's nets marked: new nets red,
# base nets that gained a pin blue, spare ties that lost one green
.PHONY: picture-eco
picture-eco: $(ECO)/pictures/mre_top_eco.png

$(ECO)/pictures/mre_top_eco.png: $(ECO_FINAL)/mre_top.def flow/mre_top/coupled_picture.py
	@mkdir -p $(@D)
	@awk -F'\t' 'NR > 1 { group = ($$1 ~ /^eco_/) ? 0 : (($$1 ~ /^spare_/) ? 2 : 1); print group, $$1, 0 }' \
	  $(ECO_ROUTE)/nets.tsv > $(@D)/nets.txt
	PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_NETS=$(@D)/nets.txt \
	PICTURE_WIDTH=500 PICTURE_LEFS="$(TOP_SLICE)/mre_slice.lef" $(TOP_PIN) $(PYTHON) flow/mre_top/coupled_picture.py

# The ECO's window count on its bad inputs: both must fail
.PHONY: test-eco-windows
test-eco-windows: $(ECO_FINAL)/mre_top.def
	@echo "== eco window cases"
	@if $(PYTHON_EXE) scripts/eco_windows.py tests/cases/eco_windows/empty_drc --def $< \
	  --nets $(ECO_ROUTE)/nets.tsv > $(ECO)/windows_case.log 2>&1; then \
	  echo "test-eco-windows: empty_drc FAIL, the count passed"; exit 1; fi
	@grep FAIL $(ECO)/windows_case.log; echo "test-eco-windows: empty_drc PASS, the count failed as it must"
	@if $(PYTHON_EXE) scripts/eco_windows.py tests/cases/eco_windows/empty_drc --def $< \
	  --nets tests/cases/eco_windows/missing_net.tsv > $(ECO)/windows_case.log 2>&1; then \
	  echo "test-eco-windows: missing_net FAIL, the count passed"; exit 1; fi
	@grep FAIL $(ECO)/windows_case.log; echo "test-eco-windows: missing_net PASS, the count failed as it must"
