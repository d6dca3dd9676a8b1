# ----------------------------------------------------------------------------
# bench.mk  Six-lane derivative bench, reset and scan runs
# ----------------------------------------------------------------------------

# Revision C's bench with eco/six/tb.patch, run by revision C's runner
# (Weidenbach-CMP Block Implementation Specification, Section 18)

.PHONY: six-tb six-bench six-bench-netlist seed-sweep-six six-paint-case
.PHONY: six-xprop six-xprop-netlist six-xprop-case six-scan-shift six-scan-shift-case

SIX_BENCH_DIR      := $(SIX_DIR)/bench
SIX_BENCH_RUN      := tests/revision_c/run_bench.sh
SIX_BENCH_LIST     := $(SIX_PATCHES)/design.json
SIX_BENCH_NETLIST  ?= $(SIX_DIR)/final/$(SIX_TOP).v
SIX_DFT_NETLIST    ?= $(SIX_DIR)/final/$(SIX_TOP).v
SIX_DFT_DIR        := $(SIX_DIR)/dft
SIX_MODEL_FILES    := rtl/models/fakeregfile_128x64.sv rtl/models/fakeram_256x128.sv
SIX_BENCH_ENV      := BENCH_DIR=$(SIX_DIR)/tb BENCH_LIST=$(SIX_BENCH_LIST) BENCH_NAME='six-lane'

# The bench runs the macros on its own models, which check their clock pins
SIX_CHECK_MODELS   := $(SIX_DIR)/tb/cmp_macro_models.sv
SIX_BENCH_RTL      := $(SIX_CHECK_MODELS) $(SIX_RTL)

# The directed test of the paint-only channels
SIX_PAINT_RUN      := +test=paint_only

# ----------------------------------------------------------------------------
# Bench sources
# ----------------------------------------------------------------------------

six-tb: $(SIX_DIR)/tb.applied

$(SIX_DIR)/tb.sha256: $(REVC_DIR)/tb.applied FORCE
	$(call stamp,$(TB_FILES) eco/revision_b/tb.patch eco/revision_c/tb.patch $(SIX_PATCHES)/tb.patch scripts/apply_revision.sh,)

$(SIX_DIR)/tb.applied: $(SIX_DIR)/tb.sha256
	cd $(REVC_DIR) && $(CURDIR)/scripts/apply_revision.sh tb $(CURDIR)/$(SIX_PATCHES)/tb.patch $(CURDIR)/$(SIX_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

# Every run of the derivative's bench list on its RTL, which must pass
six-bench: $(SIX_DIR)/rtl.applied $(SIX_DIR)/tb.applied
	SIMULATE='$(SIMULATE)' RTL_FILES='$(SIX_BENCH_RTL)' CELL_LIBERTY='$(CELL_LIBERTY)' $(SIX_BENCH_ENV) \
	BENCH_EXPECT=pass BENCH_LABEL='six-lane RTL' BENCH_OUT=$(SIX_BENCH_DIR)/rtl $(SIX_BENCH_RUN)

# The same runs on a netlist, the final one unless SIX_BENCH_NETLIST names another
six-bench-netlist: $(SIX_DIR)/tb.applied
	@test -f '$(SIX_BENCH_NETLIST)' || { echo "FAIL six-bench-netlist: no netlist '$(SIX_BENCH_NETLIST)'"; exit 1; }
	SIMULATE='$(SIMULATE_GATES)' RTL_FILES='$(SIX_BENCH_NETLIST) $(SIX_CHECK_MODELS)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	$(SIX_BENCH_ENV) BENCH_NETLIST=$(SIX_BENCH_NETLIST) BENCH_EXPECT=pass \
	BENCH_LABEL='six-lane netlist $(SIX_BENCH_NETLIST)' BENCH_OUT=$(SIX_BENCH_DIR)/netlist $(SIX_BENCH_RUN)

# Every test of the derivative's bench list (or SWEEP_TESTS) over SEEDS at
# 1.000 ns, in both simulators. The bench's sweep script reads revision B's
# list, which lacks the directed test, so the tests are named here.
SIX_LIST_TESTS = python3 -c 'import json, sys; print(" ".join(w[6:] for r in json.load(open(sys.argv[1]))["bench"]["plusargs"] for w in r.split() if w.startswith("+test=")))'

seed-sweep-six: $(SIX_DIR)/rtl.applied $(SIX_DIR)/tb.applied
	@tests='$(SWEEP_TESTS)'; [ -n "$$tests" ] || tests=$$($(SIX_LIST_TESTS) $(SIX_BENCH_LIST)) || exit 1; \
	  echo "six-lane seed sweep: $$tests"; \
	  SIMULATE='$(SIMULATE_ONE_THREAD)' RTL_FILES='$(SIX_BENCH_RTL)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	  PERIODS=1.000 SEEDS='$(SEEDS)' SWEEP_JOBS=$(SWEEP_JOBS) SWEEP_DIR=$(SIX_BENCH_DIR)/sweep \
	  SWEEP_TESTS="$$tests" $(SIX_DIR)/tb/run_seed_sweep.sh

# ----------------------------------------------------------------------------
# Paint-only case
# ----------------------------------------------------------------------------

# A copy of the derivative's RTL with the BLEND_CHANNELS default set back to
# 8. The directed test must fail on it, on lanes 6 and 7 alone, with the
# test's own message: the bench's model follows its own lane count.
SIX_EIGHT_DIR := $(SIX_DIR)/case_eight

six-paint-case: $(SIX_DIR)/rtl.applied $(SIX_DIR)/tb.applied
	@folder=$(SIX_EIGHT_DIR); file=weidenbach_cmp.sv; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(SIX_DIR)/rtl $$folder/ || exit 1; \
	  sed -i 's/^\( *parameter int BLEND_CHANNELS *= *\)6\b/\18/' $$folder/rtl/$$file; \
	  if cmp -s $(SIX_DIR)/rtl/$$file $$folder/rtl/$$file; then \
	    echo "FAIL six paint-only case: the BLEND_CHANNELS default in $$file was not changed"; exit 1; fi; \
	  diff $(SIX_DIR)/rtl/$$file $$folder/rtl/$$file || true; \
	  SIMULATE='$(SIMULATE)' RTL_FILES='$(SIX_CHECK_MODELS) $(patsubst $(SIX_DIR)/rtl/%,$(SIX_EIGHT_DIR)/rtl/%,$(SIX_RTL))' \
	  CELL_LIBERTY='$(CELL_LIBERTY)' $(SIX_BENCH_ENV) BENCH_RUNS='$(SIX_PAINT_RUN)' BENCH_EXPECT=message \
	  BENCH_MESSAGE='^PAINT [a-z0-9_]* FAIL on paint-only lanes 6 to 7: expected' \
	  BENCH_FORBID='FAIL on blending lanes\|MACRO CLOCK:' \
	  BENCH_LABEL='six-lane RTL with eight blending lanes' BENCH_OUT=$$folder/bench $(SIX_BENCH_RUN) || exit 1
	@echo "PASS six paint-only case: the directed test fails on eight blending lanes"

# ----------------------------------------------------------------------------
# Reset and scan shift runs
# ----------------------------------------------------------------------------

# Four-state reset with ID 32'h5736_0200 and known macro clock gate outputs,
# on the RTL and on a netlist (the final one unless SIX_DFT_NETLIST names another)
six-xprop: $(SIX_DIR)/rtl.applied
	SIMULATE='$(SIMULATE)' RTL_FILES='$(SIX_SIM_RTL)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	DFT_DIR=$(SIX_DFT_DIR)/rtl XPROP_REVISION=SIX DUT_MODULE=$(SIX_TOP) tests/xprop/run_xprop.sh

six-xprop-netlist:
	@test -f '$(SIX_DFT_NETLIST)' || { echo "FAIL six-xprop-netlist: no netlist '$(SIX_DFT_NETLIST)'"; exit 1; }
	SIMULATE='$(SIMULATE_GATES)' XPROP_NETLIST=$(SIX_DFT_NETLIST) CELL_LIBERTY='$(CELL_LIBERTY)' \
	RTL_FILES='$(SIX_DFT_NETLIST) $(SIX_MODEL_FILES)' DFT_DIR=$(SIX_DFT_DIR)/netlist XPROP_REVISION=SIX \
	DUT_MODULE=$(SIX_TOP) tests/xprop/run_xprop.sh

# Two copies of the RTL: one with revision C's ID, one with the macro gates'
# enable unknown. Each run must fail on that alone.
SIX_XPROP_CASES := id:cmp_regs.sv:'s/32.h5736_0200/32'"'"'h5743_0200/':'read of 0x00 gave 57430200, expected 57360200' \
                   gate:cmp_clock_gate.sv:'s/\.ENA  (enable \& ~scan_en)/.ENA  (1'"'"'bx)/':'u_icg.GCLK is'

six-xprop-case: $(SIX_DIR)/rtl.applied
	$(call xprop_cases,six,$(SIX_DIR),$(SIX_DFT_DIR),$(SIX_SIM_RTL),XPROP_REVISION=SIX DUT_MODULE=$(SIX_TOP),$(SIX_XPROP_CASES))

# Every chain of the final netlist flushed, with no edge at any of the twenty
# macro clock pins in shift
six-scan-shift:
	@test -f '$(SIX_DFT_NETLIST)' || { echo "FAIL six-scan-shift: no netlist '$(SIX_DFT_NETLIST)'"; exit 1; }
	SIMULATE_GATES='$(SIMULATE_GATES)' NETLIST=$(SIX_DFT_NETLIST) CELL_LIBERTY='$(CELL_LIBERTY)' \
	DFT_DIR=$(SIX_DFT_DIR) DUT_MODULE=$(SIX_TOP) SCAN_MACRO_CLOCKS=20 tests/scan/run_scan_shift.sh

# A copy of the same netlist with the enable of tint table 0's macro clock gate
# tied high, so that its clock runs in shift: the run must fail on the edges
# alone, with every chain flushed
SIX_SCAN_CASE_GATE := u_tint.g_table[0].u_ram.u_gate.u_icg

six-scan-shift-case:
	@test -f '$(SIX_DFT_NETLIST)' || { echo "FAIL six-scan-shift-case: no netlist '$(SIX_DFT_NETLIST)'"; exit 1; }
	rm -rf $(SIX_DFT_DIR)/case_scan && mkdir -p $(SIX_DFT_DIR)/case_scan
	python3 tests/revision_c/tie_gate_enable.py --netlist $(SIX_DFT_NETLIST) --instance '$(SIX_SCAN_CASE_GATE)' \
	  --value 1 --output $(SIX_DFT_DIR)/case_scan/$(SIX_TOP).v
	SIMULATE_GATES='$(SIMULATE_GATES)' NETLIST=$(SIX_DFT_DIR)/case_scan/$(SIX_TOP).v CELL_LIBERTY='$(CELL_LIBERTY)' \
	DFT_DIR=$(SIX_DFT_DIR)/case_scan DUT_MODULE=$(SIX_TOP) SCAN_MACRO_CLOCKS=20 tests/scan/run_scan_shift.sh \
	  > $(SIX_DFT_DIR)/case_scan/run.log 2>&1 && status=0 || status=$$?; \
	  log=$(SIX_DFT_DIR)/case_scan/run.log; grep -E 'macro clock|^FAIL' $$log | head -5; \
	  if [ $$status -ne 0 ] && grep -q 'rising edges at macro clock pins during shift' $$log \
	     && grep -q '^FAIL scan_shift_tb: macro clock pins, and 0 of' $$log; then \
	    echo "PASS six scan shift case: edges at a macro clock pin in shift fail the run"; \
	  else echo "FAIL six scan shift case: the run did not fail on the macro clock edges alone"; exit 1; fi
