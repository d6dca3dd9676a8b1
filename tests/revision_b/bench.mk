# ----------------------------------------------------------------------------
# bench.mk  Revision B bench runs and seed sweep
# ----------------------------------------------------------------------------

.PHONY: revision-b-bench revision-b-bench-on-a seed-sweep-revision-b

REVB_BENCH_DIR   := $(REVB_DIR)/bench
REVB_BENCH_RTL   := $(patsubst rtl/%,$(REVB_DIR)/rtl/%,$(RTL_FILES))
REVB_A_NETLIST   := $(ECO_DIR)/final/weidenbach_cmp.v
REVB_BENCH_RUN   := tests/revision_b/run_bench.sh
REVB_MODEL_FILES := rtl/models/fakeregfile_128x64.sv rtl/models/fakeram_256x128.sv

# Every run of the bench list on revision B's RTL, which must pass
revision-b-bench: $(REVB_DIR)/rtl.applied $(REVB_DIR)/tb.applied
	SIMULATE='$(SIMULATE)' RTL_FILES='$(REVB_BENCH_RTL)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	BENCH_EXPECT=pass BENCH_LABEL='revision B RTL' BENCH_OUT=$(REVB_BENCH_DIR)/rtl_b $(REVB_BENCH_RUN)

# The same runs on revision A's RTL and on its final netlist at 1.000 ns.
# Each passes only when the distinguishing cases and the ID read fail and
# every other case passes.
revision-b-bench-on-a: $(REVB_DIR)/tb.applied
	SIMULATE='$(SIMULATE)' RTL_FILES='$(RTL_FILES)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	BENCH_EXPECT=revision-a BENCH_LABEL='revision A RTL' BENCH_OUT=$(REVB_BENCH_DIR)/rtl_a $(REVB_BENCH_RUN)
	SIMULATE='$(SIMULATE_GATES)' RTL_FILES='$(REVB_A_NETLIST) $(REVB_MODEL_FILES)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	BENCH_NETLIST=$(REVB_A_NETLIST) BENCH_EXPECT=revision-a BENCH_LABEL='revision A netlist' \
	BENCH_OUT=$(REVB_BENCH_DIR)/netlist_a $(REVB_BENCH_RUN)

# Every test of revision B's bench list over SEEDS at revision B's clk_core
# period, in both simulators
seed-sweep-revision-b: $(REVB_DIR)/rtl.applied $(REVB_DIR)/tb.applied
	SIMULATE='$(SIMULATE_ONE_THREAD)' RTL_FILES='$(REVB_BENCH_RTL)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	PERIODS=1.000 SEEDS='$(SEEDS)' SWEEP_JOBS=$(SWEEP_JOBS) SWEEP_DIR=$(REVB_BENCH_DIR)/sweep \
	$(if $(SWEEP_TESTS),SWEEP_TESTS='$(SWEEP_TESTS)') $(REVB_DIR)/tb/run_seed_sweep.sh

# The case judgement must refuse revision B's results as revision A's, and
# revision A's as passing. It reads the logs of the two targets above.
.PHONY: revision-b-judge-case
revision-b-judge-case:
	@for pair in rtl_b:revision-a rtl_a:pass netlist_a:pass; do \
	  folder=$(REVB_BENCH_DIR)/$${pair%%:*}; expect=$${pair#*:}; \
	  [ -f $$folder/runs.txt ] || { echo "FAIL revision B judge case: no runs in $$folder"; exit 1; }; \
	  python3 tests/revision_b/judge_cases.py --expect $$expect --runs $$folder/runs.txt \
	    --report $(REVB_BENCH_DIR)/judge_case_$${pair%%:*}.txt $$folder/*.log > /dev/null && status=0 || status=$$?; \
	  summary=$$(tail -1 $(REVB_BENCH_DIR)/judge_case_$${pair%%:*}.txt); echo "$$folder as $$expect: $$summary"; \
	  if [ $$status -eq 1 ] && echo "$$summary" | grep -q ' [1-9][0-9]* misses against'; then :; \
	  else echo "FAIL revision B judge case: $$folder was not refused as $$expect"; exit 1; fi; \
	done
	@echo "PASS revision B judge case: every wrong plan was refused"
