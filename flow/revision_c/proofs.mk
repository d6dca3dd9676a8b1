# ----------------------------------------------------------------------------
# proofs.mk  Revision C proofs against revision B and of the macro gates
# ----------------------------------------------------------------------------

.PHONY: revision-c-difference revision-c-difference-case revision-c-gate-proof revision-c-gate-proof-case

REVC_PROOF_DIR   := $(REVC_DIR)/proofs
REVC_DIFFERENCES := $(REVC_PATCHES)/differences.txt
REVC_REFERENCE   := $(REVB_SYNTH_DIR)/weidenbach_cmp.v

# ----------------------------------------------------------------------------
# Revision proof against revision B
# ----------------------------------------------------------------------------

# Both synthesized netlists, register by register with the macros compared
# at their pins. Exactly the points of the list may differ: the ID's read
# data registers and the twenty macro clock pins behind their gates.
revision-c-difference: $(REVC_PROOF_DIR)/difference.passed

$(REVC_PROOF_DIR)/difference.passed: $(REVC_REFERENCE) $(REVC_NETLIST) $(REVC_DIFFERENCES) tools/revision_proof.py tools/tools.mk
	$(call run_revision_proof,$(REVC_PROOF_DIR)/difference,$(REVC_REFERENCE),$(REVC_NETLIST),\
	  --expect differ-list --points $(REVC_DIFFERENCES))
	touch $@

# The same proof must fail with one clock pin left off the list
REVC_LEFT_OFF := u_tint.g_table[3].u_ram.u_macro:clk

revision-c-difference-case: $(REVC_REFERENCE) $(REVC_NETLIST) $(REVC_DIFFERENCES)
	mkdir -p $(REVC_PROOF_DIR)
	[ "$$(grep -cxF '$(REVC_LEFT_OFF)' $(REVC_DIFFERENCES))" -eq 1 ]
	grep -vxF '$(REVC_LEFT_OFF)' $(REVC_DIFFERENCES) > $(REVC_PROOF_DIR)/short_list.txt
	@echo "left off: $(REVC_LEFT_OFF)"
	$(call run_revision_proof,$(REVC_PROOF_DIR)/short,$(REVC_REFERENCE),$(REVC_NETLIST),\
	  --expect differ-list --points $(REVC_PROOF_DIR)/short_list.txt) > $(REVC_PROOF_DIR)/short.log 2>&1 && status=0 || status=$$?; \
	  cat $(REVC_PROOF_DIR)/short.log; \
	  if [ $$status -ne 0 ] && grep -qF "not listed ['$(REVC_LEFT_OFF)'], listed but equal []" $(REVC_PROOF_DIR)/short.log; then \
	    echo "PASS revision C difference case: the proof fails with $(REVC_LEFT_OFF) left off"; \
	  else echo "FAIL revision C difference case: the proof did not fail on the short list"; exit 1; fi

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# Every clock pin of the twelve macros, with the pin of the enable that the
# macro sees. The final layout's netlist can be given as REVC_GATE_NETLIST.
REVC_GATE_NETLIST ?= $(REVC_NETLIST)
REVC_GATE_LABEL   := $(notdir $(patsubst %/,%,$(dir $(REVC_GATE_NETLIST))))
REVC_GATED_PINS   := fakeram_256x128:clk:ce_in fakeregfile_128x64:rclk:ren_in fakeregfile_128x64:wclk:wen_in
REVC_GATES        := 20

# $(1): folder of the proof, $(2): netlist
define run_gate_proof
	rm -rf $(1) && mkdir -p $(1)
	python3 tools/gate_proof.py --netlist $(2) --folder $(1) \
	  $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --clock clk_core --clock clk_reg \
	  $(foreach pin,$(REVC_GATED_PINS),--gated-pin $(pin)) --gates $(REVC_GATES) \
	  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET)
endef

revision-c-gate-proof: $(REVC_PROOF_DIR)/gates_$(REVC_GATE_LABEL).passed

$(REVC_PROOF_DIR)/gates_$(REVC_GATE_LABEL).passed: $(REVC_GATE_NETLIST) tools/gate_proof.py
	$(call run_gate_proof,$(REVC_PROOF_DIR)/gates_$(REVC_GATE_LABEL),$(REVC_GATE_NETLIST))
	touch $@

# A copy of the netlist with one gate's ENA on another net must fail for
# that gate alone. $(1): case, $(2): gate pin moved, $(3): pin whose net it
# takes, $(4): macro clock pin expected to fail, $(5): claim refuted
define gate_proof_case
	mkdir -p $(REVC_PROOF_DIR)/gate_case_$(1)
	python3 scripts/move_pin.py --netlist $(REVC_NETLIST) --pin '$(2)' --to '$(3)' \
	  --output $(REVC_PROOF_DIR)/gate_case_$(1)/netlist.v
	$(call run_gate_proof,$(REVC_PROOF_DIR)/gate_case_$(1)/proof,$(REVC_PROOF_DIR)/gate_case_$(1)/netlist.v) \
	  > $(REVC_PROOF_DIR)/gate_case_$(1)/proof.log 2>&1 && status=0 || status=$$?; \
	  grep -v '^PASS gate u' $(REVC_PROOF_DIR)/gate_case_$(1)/proof.log || true; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL gate u' $(REVC_PROOF_DIR)/gate_case_$(1)/proof.log)" -eq 1 ] \
	    && grep -F 'FAIL gate $(strip $(4)): ' $(REVC_PROOF_DIR)/gate_case_$(1)/proof.log | grep -qF '$(strip $(5)) refuted'; then \
	    echo "PASS revision C gate proof case $(1): $(strip $(4)) fails, $(strip $(5)) refuted"; \
	  else echo "FAIL revision C gate proof case $(1): the proof did not fail for $(strip $(4)) alone"; exit 1; fi
endef

revision-c-gate-proof-case: $(REVC_NETLIST) tools/gate_proof.py scripts/move_pin.py
	$(call gate_proof_case,scan_term,u_tint.g_table[1].u_ram.u_gate.u_icg:ENA,u_tint.g_table[1].u_ram.u_macro:ce_in,\
	  u_tint.g_table[1].u_ram.u_macro:clk,closed in shift)
	$(call gate_proof_case,other_gate,u_planes.g_plane[3].u_ram.u_write_gate.u_icg:ENA,u_planes.g_plane[4].u_ram.u_write_gate.u_icg:ENA,\
	  u_planes.g_plane[3].u_ram.u_macro:wclk,enable implied)
