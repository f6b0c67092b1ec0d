# Scan input false path proofs

# Tool settings when the file is run on its own
ifeq ($(origin EQUIV_TOOL),undefined)
include tools/tools.mk
comma := ,
endif

PROOF_SI_SLICE_NETLIST ?= build/mre_slice/final/mre_slice.v
PROOF_SI_TOP_NETLIST ?= build/mre_top/final/mre_top.v
PROOF_SI_SLICE_LIB ?= build/mre_top/slice/mre_slice_ss.lib
PROOF_SI_BUILD ?= build
PROOF_SI_BUDGET ?= 1200
PROOF_SI_CASES = tests/cases/scan_si_proof

# Quoted, comma-separated list for the job file
proof_si_list = $(subst $(eval) ,$(comma) ,$(foreach item,$(1),'$(item)'))

# Golden and cut copy of a netlist, and the job: top, netlist, folder,
# boxes' libraries, clocks, inputs held at 0, options of the cut. The
# golden gets the same free inputs, unconnected, so that both have the
# same ports.
define proof_si_prepare
	@rm -rf $(3) && mkdir -p $(3)/in
	@$(PYTHON) scripts/scan_si_cut.py $(2) $(3)/in/gold.v --top $(1) --ports-only > $(3)/gold.log 2>&1 \
	  || (cat $(3)/gold.log; exit 1)
	@$(PYTHON) scripts/scan_si_cut.py $(2) $(3)/in/cut.v --top $(1) --map $(3)/si_map.txt $(7) > $(3)/cut.log 2>&1 \
	  || (cat $(3)/cut.log; exit 1)
	@grep -v reading $(3)/cut.log
	@$(if $(4),cp $(4) $(3)/in/)
	@sed -e 's|@TOP@|$(1)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(PROOF_SI_BUDGET)|' \
	  -e "s|@LIBS@|$(call proof_si_list,$(SYNTH_LIBS) $(MACRO_LIBS) $(addprefix in/,$(notdir $(4))))|" \
	  -e "s|@CLOCKS@|$(call proof_si_list,$(5))|" -e 's|@CONTROL@|$(if $(word 2,$(5)),off,on)|' \
	  -e 's|@CONSTANTS@|$(subst =,: ,$(subst $(eval) ,$(comma) ,$(addsuffix =0,$(6))))|' \
	  tools/eqcheck/scan_si.yaml > $(3)/job.yaml
endef

# eqcheck in the real folder, as one shell command. Only exit 0 is a
# proof, so a run without an answer (exit 2) fails like a difference.
proof_si_eqcheck = (cd $$(realpath $(2)) && start=$$(date +%s) && \
	{ $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; } && \
	grep -E 'Found difference|suspect|Verdict' run.log | head -8; \
	echo "proof_si: $(1) exit $$status after $$(( $$(date +%s) - start )) s"; \
	test $$status -eq 0)

# Level: top, netlist, folder, boxes' libraries, clocks, held inputs, cut
define proof_si_level
	@echo "== functional-mode SI proof of $(1) on $(2)"
	@for file in $(2) $(4); do \
	  if [ ! -e "$$file" ]; then echo "proof_si: FAIL cannot run, $$file does not exist"; exit 1; fi; \
	done
	$(call proof_si_prepare,$(1),$(2),$(3),$(4),$(5),$(6),$(7))
	@echo "proof_si: $(1), every scan flop's SI on a free input against the netlist, $(6) at 0, budget $(PROOF_SI_BUDGET) s"
	@$(call proof_si_eqcheck,$(1),$(3)) && echo "proof_si: PASS $(1), no SI pin reaches a register or output" \
	  || (echo "proof_si: FAIL $(1), see $(3)/run.log"; exit 1)
endef

.PHONY: proof-si proof-si-slice proof-si-top test-proof-si

proof-si-slice:
	$(call proof_si_level,mre_slice,$(PROOF_SI_SLICE_NETLIST),$(PROOF_SI_BUILD)/mre_slice/proof_si,,clk,scan_en,)

# The slices are boxes here. Each slice's scan_en pin is tied low in the
# cut copy, so the same run proves that the top holds it at 0, which the
# slice's own proof assumes.
proof-si-top:
	$(call proof_si_level,mre_top,$(PROOF_SI_TOP_NETLIST),$(PROOF_SI_BUILD)/mre_top/proof_si,$(PROOF_SI_SLICE_LIB),clk pclk,scan_en,--tie-low mre_slice/scan_en)

proof-si:
	@status=0; for target in proof-si-slice proof-si-top; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; done; exit $$status

# Small cases: the good twin must pass, and the twin whose middle flop has
# an inverted scan enable must fail at that flop
test-proof-si:
	$(call proof_si_prepare,si_case,$(PROOF_SI_CASES)/good.v,$(PROOF_SI_BUILD)/proof_si_cases/good,,clk,scan_en,)
	@$(call proof_si_eqcheck,good,$(PROOF_SI_BUILD)/proof_si_cases/good) \
	  || (echo "test-proof-si: FAIL the good case is not proved"; exit 1)
	$(call proof_si_prepare,si_case,$(PROOF_SI_CASES)/bad_se_inverted.v,$(PROOF_SI_BUILD)/proof_si_cases/bad,,clk,scan_en,)
	@if $(call proof_si_eqcheck,bad_se_inverted,$(PROOF_SI_BUILD)/proof_si_cases/bad); then \
	  echo "test-proof-si: FAIL the bad case passed"; exit 1; fi; \
	grep -q '"exit_code":1' $(PROOF_SI_BUILD)/proof_si_cases/bad/report.json \
	  || (echo "test-proof-si: FAIL the bad case ended without an answer"; exit 1); \
	grep -q 'Found difference for PO: second_q' $(PROOF_SI_BUILD)/proof_si_cases/bad/run.log \
	  || (echo "test-proof-si: FAIL the bad case differs elsewhere than at second_q"; exit 1)
	@echo "test-proof-si: PASS the good case is proved, the bad case fails at second_q"
