# ----------------------------------------------------------------------------
# derivative.mk  Equivalence of a derivative with its own top
# ----------------------------------------------------------------------------

# The check of run_equivalence, with the top and the lane count given. The
# checker's exit status is caught inside a group, because the recipe shell
# runs with -e and would stop at a failing check before its message.
# $(1): folder of the check, $(2): netlist to prove, $(3): top, $(4): lane
# count of the reference, $(5): synthesis folder, $(6): RTL files
define run_derivative_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp -r $(5)/stages $(1)/in/stages
	@echo "equivalence: reference from the RTL, top $(3), BLEND_CHANNELS=$(4), job for $(2)"
	@$(SYNTHESIS) ref --top $(3) -G BLEND_CHANNELS=$(4) --threads $(EQUIVALENCE_THREADS) \
	  $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(6) > $(1)/reference.log 2>&1 \
	  || { tail -30 $(1)/reference.log; exit 1; }
	@python3 tools/derivative_job.py --top $(3) --netlist $(2) --folder $(1) --clocks clk_core clk_reg \
	  --budget $(EQUIVALENCE_BUDGET) --threads $(EQUIVALENCE_THREADS) $(EQUIVALENCE_LIBS)
	cd -P $(1) && { $(EQUIVALENCE) --config job.yaml > check.log 2>&1 && status=0 || status=$$?; \
	  tail -5 check.log; [ $$status -eq 0 ] || { echo "equivalence: exit $$status, not proved"; exit 1; }; }
endef

# Log lines of a refused proof, without their time and source prefix, and the
# verdict when no relation between the registers is found. $(1): log
derivative_refusal = grep -E 'registers have no partner|rest on registers|Verdict|^equivalence:' $(1) \
  | sed 's/^\[[^]]*\] \[[^]]*\] \[[^]]*\] //'
DERIVATIVE_NO_RELATION := Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found
