# ----------------------------------------------------------------------------
# model.mk  Model self-test and revision B reset runs
# ----------------------------------------------------------------------------

.PHONY: model-test model-revision-b-case xprop-revision-b xprop-revision-b-case netlist-xprop-revision-b

REVB_DFT_DIR   := $(REVB_DIR)/dft
REVB_MODELS    := $(filter rtl/models/%,$(RTL_FILES))
REVB_XPROP_RTL := $(REVB_MODELS) $(REVB_RTL)
REVB_NETLIST   ?= build/metal/final/weidenbach_cmp.v

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------

model-test:
	python3 model/test_model.py

# The revision B tests, given a model of revision A, must fail on the ID
# and on converted zero tints, with no test ending in an error
model-revision-b-case:
	mkdir -p $(REVB_DIR)/model
	python3 model/test_model.py --self-test-bad > $(REVB_DIR)/model/self_test_bad.log 2>&1 && status=0 || status=$$?; \
	  log=$(REVB_DIR)/model/self_test_bad.log; grep -E '^(FAIL|ERROR):|^FAILED|^OK' $$log || true; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL: test_id ' $$log \
	     && grep -q '^FAIL: test_converted_zero_tint_painted ' $$log && ! grep -q '^ERROR:' $$log; then \
	    echo "PASS model revision B case: the revision B tests fail on revision A"; \
	  else echo "FAIL model revision B case: the revision B tests did not fail as expected on revision A"; exit 1; fi

# ----------------------------------------------------------------------------
# Reset runs
# ----------------------------------------------------------------------------

# Revision B's RTL with the macro models of rtl/models
xprop-revision-b: $(REVB_DFT_DIR)/xprop.passed

$(REVB_DFT_DIR)/xprop.sha256: $(REVB_DIR)/rtl.applied FORCE
	$(call stamp,$(REVB_XPROP_RTL) $(wildcard tests/xprop/*.*) $(XPROP_SHARED) tools/tools.mk,$(SIMULATION_VERSION) XPROP_REVISION=B)

$(REVB_DFT_DIR)/xprop.passed: $(REVB_DFT_DIR)/xprop.sha256
	SIMULATE='$(SIMULATE)' RTL_FILES='$(REVB_XPROP_RTL)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	DFT_DIR=$(REVB_DFT_DIR) XPROP_REVISION=B tests/xprop/run_xprop.sh
	cp $< $@

# Revision B's expectation on revision A's RTL must fail on the ID read alone
xprop-revision-b-case:
	mkdir -p $(REVB_DFT_DIR)/case
	SIMULATE='$(SIMULATE)' RTL_FILES='$(RTL_FILES)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	DFT_DIR=$(REVB_DFT_DIR)/case XPROP_REVISION=B tests/xprop/run_xprop.sh \
	  > $(REVB_DFT_DIR)/case/run.log 2>&1 && status=0 || status=$$?; \
	  log=$(REVB_DFT_DIR)/case/run.log; cat $$log; \
	  if [ $$status -ne 0 ] && grep -q 'read of 0x00 gave 57430100, expected 57430101' $$log \
	     && grep -q '^FAIL xprop_tb: 0 unknown samples, 1 other failures' $$log; then \
	    echo "PASS xprop revision B case: revision A's RTL fails on the ID read"; \
	  else echo "FAIL xprop revision B case: the run did not fail on the ID read alone"; exit 1; fi

# A final netlist of revision B, from all-X state
netlist-xprop-revision-b:
	@test -f '$(REVB_NETLIST)' || { echo "FAIL netlist-xprop-revision-b: no netlist '$(REVB_NETLIST)'"; exit 1; }
	SIMULATE='$(SIMULATE_GATES)' XPROP_NETLIST=$(REVB_NETLIST) CELL_LIBERTY='$(CELL_LIBERTY)' \
	DFT_DIR=$(REVB_DFT_DIR)/netlist XPROP_REVISION=B \
	RTL_FILES='$(REVB_NETLIST) rtl/models/fakeregfile_128x64.sv rtl/models/fakeram_256x128.sv' \
	tests/xprop/run_xprop.sh
