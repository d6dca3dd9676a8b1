# ----------------------------------------------------------------------------
# bench.mk  Revision C bench, clock check cases and reset runs
# ----------------------------------------------------------------------------

.PHONY: revision-c-tb revision-c-bench revision-c-bench-netlist seed-sweep-revision-c
.PHONY: revision-c-clock-check-cases revision-c-clock-check-cases-netlist revision-c-xprop revision-c-xprop-netlist revision-c-xprop-case
.PHONY: revision-c-scan-shift revision-c-scan-shift-case

REVC_BENCH_DIR     := $(REVC_DIR)/bench
REVC_BENCH_RUN     := tests/revision_c/run_bench.sh
REVC_BENCH_NETLIST ?= $(REVC_DIR)/final/weidenbach_cmp.v
REVC_DFT_NETLIST   ?= $(REVC_DIR)/final/weidenbach_cmp.v
REVC_DFT_DIR       := $(REVC_DIR)/dft
REVC_MODEL_FILES   := rtl/models/fakeregfile_128x64.sv rtl/models/fakeram_256x128.sv

# The bench runs the macros on its own models, which check their clock pins
REVC_CHECK_MODELS  := $(REVC_DIR)/tb/cmp_macro_models.sv
REVC_BENCH_RTL     := $(REVC_CHECK_MODELS) $(REVC_RTL)

# ----------------------------------------------------------------------------
# Bench sources
# ----------------------------------------------------------------------------

# Revision C's bench is revision B's copy with eco/revision_c/tb.patch applied
revision-c-tb: $(REVC_DIR)/tb.applied

$(REVC_DIR)/tb.sha256: $(REVB_DIR)/tb.applied FORCE
	$(call stamp,$(TB_FILES) eco/revision_b/tb.patch eco/revision_c/tb.patch scripts/apply_revision.sh,)

$(REVC_DIR)/tb.applied: $(REVC_DIR)/tb.sha256
	cd $(REVB_DIR) && $(CURDIR)/scripts/apply_revision.sh tb $(CURDIR)/eco/revision_c/tb.patch $(CURDIR)/$(REVC_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Bench runs
# ----------------------------------------------------------------------------

# Every run of the bench list on revision C's RTL, which must pass
revision-c-bench: $(REVC_DIR)/rtl.applied $(REVC_DIR)/tb.applied
	SIMULATE='$(SIMULATE)' RTL_FILES='$(REVC_BENCH_RTL)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	BENCH_EXPECT=pass BENCH_LABEL='revision C RTL' BENCH_OUT=$(REVC_BENCH_DIR)/rtl $(REVC_BENCH_RUN)

# The same runs on a netlist, the final one unless REVC_BENCH_NETLIST names another
revision-c-bench-netlist: $(REVC_DIR)/tb.applied
	SIMULATE='$(SIMULATE_GATES)' RTL_FILES='$(REVC_BENCH_NETLIST) $(REVC_CHECK_MODELS)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	BENCH_NETLIST=$(REVC_BENCH_NETLIST) BENCH_EXPECT=pass BENCH_LABEL='revision C netlist $(REVC_BENCH_NETLIST)' \
	BENCH_OUT=$(REVC_BENCH_DIR)/netlist $(REVC_BENCH_RUN)

# Every test of the bench list over SEEDS at 1.000 ns, in both simulators
seed-sweep-revision-c: $(REVC_DIR)/rtl.applied $(REVC_DIR)/tb.applied
	SIMULATE='$(SIMULATE_ONE_THREAD)' RTL_FILES='$(REVC_BENCH_RTL)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	PERIODS=1.000 SEEDS='$(SEEDS)' SWEEP_JOBS=$(SWEEP_JOBS) SWEEP_DIR=$(REVC_BENCH_DIR)/sweep \
	$(if $(SWEEP_TESTS),SWEEP_TESTS='$(SWEEP_TESTS)') $(REVC_DIR)/tb/run_seed_sweep.sh

# ----------------------------------------------------------------------------
# Clock check cases
# ----------------------------------------------------------------------------

# Two copies of revision C's RTL, each with one kind of macro clock gate
# enable tied: the tint tables' gates high and the plane write gates low.
# The macro's own enable is left as it is, so the tables still read and
# write as before and only the check can see the extra edges. Each run must
# fail with the check's own message.
REVC_CASE_RUN := +test=registers

revision-c-clock-check-cases: $(REVC_DIR)/rtl.applied $(REVC_DIR)/tb.applied
	@for case in high:cmp_table_ram.sv:u_gate:1:extra-edge low:cmp_plane_ram.sv:u_write_gate:0:missing-edge; do \
	  name=$$(echo $$case | cut -d: -f1); file=$$(echo $$case | cut -d: -f2); gate=$$(echo $$case | cut -d: -f3); \
	  value=$$(echo $$case | cut -d: -f4); expect=$$(echo $$case | cut -d: -f5); \
	  folder=$(REVC_DIR)/case_$$name; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(REVC_DIR)/rtl $$folder/ || exit 1; \
	  sed -i "/cmp_macro_clock_gate $$gate (/,/);/s/\.enable *(\([a-z_]*\))/.enable    (1'b$$value)/" $$folder/rtl/$$file; \
	  if cmp -s $(REVC_DIR)/rtl/$$file $$folder/rtl/$$file; then \
	    echo "FAIL revision C clock check case $$name: the enable of $$gate in $$file was not tied"; exit 1; fi; \
	  diff $(REVC_DIR)/rtl/$$file $$folder/rtl/$$file || true; \
	  SIMULATE='$(SIMULATE)' RTL_FILES='$(REVC_CHECK_MODELS) $(patsubst $(REVC_DIR)/rtl/%,$(REVC_DIR)/case_'$$name'/rtl/%,$(REVC_RTL))' \
	  CELL_LIBERTY='$(CELL_LIBERTY)' BENCH_EXPECT=$$expect BENCH_RUNS='$(REVC_CASE_RUN)' \
	  BENCH_LABEL="revision C RTL, $$gate enable tied $$name" BENCH_OUT=$$folder/bench $(REVC_BENCH_RUN) || exit 1; \
	done
	@echo "PASS revision C clock check cases: the check fails with a gate enable tied high and tied low"

# ----------------------------------------------------------------------------
# Reset and scan shift runs
# ----------------------------------------------------------------------------

# Four-state reset with ID 32'h5743_0200 and known macro clock gate outputs,
# on the RTL and on a netlist (the final one unless REVC_DFT_NETLIST names another)
revision-c-xprop: $(REVC_DIR)/rtl.applied
	SIMULATE='$(SIMULATE)' RTL_FILES='$(REVC_SIM_RTL)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	DFT_DIR=$(REVC_DFT_DIR)/rtl XPROP_REVISION=C tests/xprop/run_xprop.sh

revision-c-xprop-netlist:
	@test -f '$(REVC_DFT_NETLIST)' || { echo "FAIL revision-c-xprop-netlist: no netlist '$(REVC_DFT_NETLIST)'"; exit 1; }
	SIMULATE='$(SIMULATE_GATES)' XPROP_NETLIST=$(REVC_DFT_NETLIST) CELL_LIBERTY='$(CELL_LIBERTY)' \
	RTL_FILES='$(REVC_DFT_NETLIST) $(REVC_MODEL_FILES)' DFT_DIR=$(REVC_DFT_DIR)/netlist XPROP_REVISION=C \
	tests/xprop/run_xprop.sh

# Two copies of the RTL: one with revision B's ID, one with the macro gates'
# enable unknown. Each run must fail on that alone.
REVC_XPROP_CASES := id:cmp_regs.sv:'s/32.h5743_0200/32'"'"'h5743_0101/':'read of 0x00 gave 57430101, expected 57430200' \
                    gate:cmp_clock_gate.sv:'s/\.ENA  (enable \& ~scan_en)/.ENA  (1'"'"'bx)/':'u_icg.GCLK is'

# Each case is name:file:edit:message, and the run of each copy must fail
# with that message. $(1): label, $(2): derivative folder, $(3): folder of
# the runs, $(4): simulation sources, $(5): settings of the run, $(6): cases
define xprop_cases
	@for case in $(6); do \
	  name=$${case%%:*}; rest=$${case#*:}; file=$${rest%%:*}; rest=$${rest#*:}; edit=$${rest%%:*}; expect=$${rest#*:}; \
	  folder=$(3)/case_$$name; \
	  rm -rf $$folder && mkdir -p $$folder && cp -r $(2)/rtl $$folder/; \
	  sed -i "$$edit" $$folder/rtl/$$file; \
	  if cmp -s $(2)/rtl/$$file $$folder/rtl/$$file; then \
	    echo "FAIL $(1) xprop case $$name: $$file was not changed"; exit 1; fi; \
	  SIMULATE='$(SIMULATE)' RTL_FILES='$(patsubst $(2)/rtl/%,$(3)/case_'$$name'/rtl/%,$(4))' \
	  CELL_LIBERTY='$(CELL_LIBERTY)' DFT_DIR=$$folder $(5) tests/xprop/run_xprop.sh \
	    > $$folder/run.log 2>&1 && status=0 || status=$$?; \
	  grep -E '^FAIL|Error|error' $$folder/run.log | head -4; \
	  if [ $$status -ne 0 ] && grep -q "$$expect" $$folder/run.log && grep -q '^FAIL xprop_tb' $$folder/run.log; then \
	    echo "PASS $(1) xprop case $$name: the run fails on it"; \
	  else echo "FAIL $(1) xprop case $$name: the run did not fail with '$$expect'"; exit 1; fi; \
	done
endef

revision-c-xprop-case: $(REVC_DIR)/rtl.applied
	$(call xprop_cases,revision C,$(REVC_DIR),$(REVC_DFT_DIR),$(REVC_SIM_RTL),XPROP_REVISION=C,$(REVC_XPROP_CASES))

# Every chain flushed, with no edge at any of the twenty macro clock pins in shift
revision-c-scan-shift:
	@test -f '$(REVC_DFT_NETLIST)' || { echo "FAIL revision-c-scan-shift: no netlist '$(REVC_DFT_NETLIST)'"; exit 1; }
	SIMULATE_GATES='$(SIMULATE_GATES)' NETLIST=$(REVC_DFT_NETLIST) CELL_LIBERTY='$(CELL_LIBERTY)' \
	DFT_DIR=$(REVC_DFT_DIR) SCAN_MACRO_CLOCKS=20 tests/scan/run_scan_shift.sh

# The same count on revision A's spare-stage netlist, whose macro clocks run
# in shift, must fail on the edges alone
REVC_SCAN_CASE_NETLIST ?= $(SCAN_NETLIST)

revision-c-scan-shift-case:
	@test -f '$(REVC_SCAN_CASE_NETLIST)' || { echo "FAIL revision-c-scan-shift-case: no netlist '$(REVC_SCAN_CASE_NETLIST)'"; exit 1; }
	mkdir -p $(REVC_DFT_DIR)/case_scan
	SIMULATE_GATES='$(SIMULATE_GATES)' NETLIST=$(REVC_SCAN_CASE_NETLIST) CELL_LIBERTY='$(CELL_LIBERTY)' \
	DFT_DIR=$(REVC_DFT_DIR)/case_scan SCAN_MACRO_CLOCKS=20 tests/scan/run_scan_shift.sh \
	  > $(REVC_DFT_DIR)/case_scan/run.log 2>&1 && status=0 || status=$$?; \
	  log=$(REVC_DFT_DIR)/case_scan/run.log; grep -E 'macro clock|^FAIL' $$log | head -5; \
	  if [ $$status -ne 0 ] && grep -q 'rising edges at macro clock pins during shift' $$log \
	     && grep -q '^FAIL scan_shift_tb: macro clock pins, and 0 of' $$log; then \
	    echo "PASS revision C scan shift case: edges at the macro clock pins fail the run"; \
	  else echo "FAIL revision C scan shift case: the run did not fail on the macro clock edges alone"; exit 1; fi

# The same two cases on copies of a netlist, one gate instance each
revision-c-clock-check-cases-netlist: $(REVC_DIR)/tb.applied
	@test -f '$(REVC_BENCH_NETLIST)' || { echo "FAIL revision C netlist clock check cases: no netlist '$(REVC_BENCH_NETLIST)'"; exit 1; }
	@for case in high:u_tint.g_table[0].u_ram.u_gate.u_icg:1:extra-edge low:u_planes.g_plane[0].u_ram.u_write_gate.u_icg:0:missing-edge; do \
	  name=$${case%%:*}; rest=$${case#*:}; gate=$${rest%%:*}; rest=$${rest#*:}; value=$${rest%%:*}; expect=$${rest#*:}; \
	  folder=$(REVC_DIR)/case_netlist_$$name; netlist=$$folder/weidenbach_cmp.v; \
	  rm -rf $$folder && mkdir -p $$folder; \
	  python3 tests/revision_c/tie_gate_enable.py --netlist $(REVC_BENCH_NETLIST) --instance "$$gate" --value $$value --output $$netlist; \
	  SIMULATE='$(SIMULATE_GATES)' RTL_FILES="$$netlist $(REVC_CHECK_MODELS)" CELL_LIBERTY='$(CELL_LIBERTY)' \
	  BENCH_NETLIST=$$netlist BENCH_EXPECT=$$expect BENCH_RUNS='$(REVC_CASE_RUN)' \
	  BENCH_LABEL="revision C netlist, $$gate enable tied $$name" BENCH_OUT=$$folder/bench $(REVC_BENCH_RUN); \
	done
	@echo "PASS revision C netlist clock check cases: the check fails with a gate enable tied high and tied low"
