# ----------------------------------------------------------------------------
# proofs.mk  Six-lane derivative proofs
# ----------------------------------------------------------------------------

.PHONY: six-difference six-difference-cases six-gate-proof six-gate-proof-case \
        six-equivalence six-equivalence-case six-flush-invariant six-flush-invariant-case

SIX_PROOF_DIR   := $(SIX_DIR)/proofs
SIX_DIFFERENCES := $(SIX_PATCHES)/differences.txt
SIX_ONLY_REVC   := $(SIX_PATCHES)/only_revision_c.txt
SIX_ONLY_SIX    := $(SIX_PATCHES)/only_six.txt
SIX_LISTS       := $(SIX_DIFFERENCES) $(SIX_ONLY_REVC) $(SIX_ONLY_SIX)
SIX_PROOF_TOOLS := tools/revision_proof.py tools/gate_proof.py tools/equivalence_job.py tools/tools.mk

# Register names hold a dollar sign, which double quotes in the shell need escaped
six_quoted = $(subst $$,\$$,$(1))

# ----------------------------------------------------------------------------
# Revision proof against revision C
# ----------------------------------------------------------------------------

# Both synthesized netlists, register by register with the macros compared
# at their pins. Registers of one netlist alone are taken out and read as
# free values, and exactly the registers of the first list may differ.
# $(1): folder, $(2): first list, $(3): revision C's own, $(4): derivative's own
define six_revision_proof
	$(call run_revision_proof,$(1),$(REVC_NETLIST),$(SIX_NETLIST),\
	  --expect differ-list --points $(2) --only-golden $(3) --only-candidate $(4) --candidate-top $(SIX_TOP))
endef

six-difference: $(SIX_PROOF_DIR)/difference.passed

$(SIX_PROOF_DIR)/difference.passed: $(REVC_NETLIST) $(SIX_NETLIST) $(SIX_LISTS) $(SIX_PROOF_TOOLS)
	@echo "six difference: $$(grep -c '^[^#]' $(SIX_DIFFERENCES)) differing, $$(grep -c '^[^#]' $(SIX_ONLY_REVC)) only in revision C," \
	  "$$(grep -c '^[^#]' $(SIX_ONLY_SIX)) only in the derivative"
	$(call six_revision_proof,$(SIX_PROOF_DIR)/difference,$(SIX_DIFFERENCES),$(SIX_ONLY_REVC),$(SIX_ONLY_SIX))
	touch $@

# ----------------------------------------------------------------------------
# Failing cases of the revision proof
# ----------------------------------------------------------------------------

# Each case proves with one list changed and passes only when the proof
# fails with the message given. $(1): case, $(2): list changed, $(3): entry
# left off, $(4): message expected
define six_difference_case
	rm -rf $(SIX_PROOF_DIR)/case_$(1) && mkdir -p $(SIX_PROOF_DIR)/case_$(1)
	cp $(SIX_LISTS) $(SIX_PROOF_DIR)/case_$(1)/
	[ "$$(grep -cxF '$(3)' $(2))" -eq 1 ]
	grep -vxF '$(3)' $(2) > $(SIX_PROOF_DIR)/case_$(1)/$(notdir $(2))
	@echo 'left off $(notdir $(2)): $(3)'
	$(call six_revision_proof,$(SIX_PROOF_DIR)/case_$(1)/proof,$(SIX_PROOF_DIR)/case_$(1)/$(notdir $(SIX_DIFFERENCES)),\
	  $(SIX_PROOF_DIR)/case_$(1)/$(notdir $(SIX_ONLY_REVC)),$(SIX_PROOF_DIR)/case_$(1)/$(notdir $(SIX_ONLY_SIX))) \
	  > $(SIX_PROOF_DIR)/case_$(1)/proof.log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(PASS|FAIL) revision proof' $(SIX_PROOF_DIR)/case_$(1)/proof.log || true; \
	  if [ $$status -ne 0 ] && grep -qF "$(call six_quoted,$(4))" $(SIX_PROOF_DIR)/case_$(1)/proof.log; then \
	    echo 'PASS six difference case $(1): the proof fails with $(3) left off'; \
	  else echo "FAIL six difference case $(1): the proof did not fail as expected"; exit 1; fi
endef

SIX_LEFT_OFF_DIFFERING := g_lane[7].u_lane.e8_data[15]$$_DFF_P_
SIX_LEFT_OFF_REVC      := g_lane[6].u_lane.g_blend.scaled7[3]$$_DFF_P_
SIX_LEFT_OFF_SIX       := g_lane[7].u_lane.g_paint.tint5[9]$$_DFF_P_

SIX_MESSAGE_DIFFERING  := not listed ['$(SIX_LEFT_OFF_DIFFERING)'], listed but equal []
SIX_MESSAGE_REVC       := registers only in the golden netlist, on no list: ['$(SIX_LEFT_OFF_REVC)']
SIX_MESSAGE_SIX        := registers only in the candidate netlist, on no list: ['$(SIX_LEFT_OFF_SIX)']

# The ID bits 8 and 9, which revision C changed against revision B, are
# equal here and must fail the proof when listed
SIX_EQUAL_BITS         := u_regs.reg_rdata[8]$$_SDFF_PP0_ u_regs.reg_rdata[9]$$_SDFF_PP0_
SIX_MESSAGE_EQUAL_BITS := not listed [], listed but equal ['$(word 1,$(SIX_EQUAL_BITS))', '$(word 2,$(SIX_EQUAL_BITS))']

six-difference-cases: $(REVC_NETLIST) $(SIX_NETLIST) $(SIX_LISTS) $(SIX_PROOF_TOOLS)
	$(call six_difference_case,differing,$(SIX_DIFFERENCES),$(SIX_LEFT_OFF_DIFFERING),$(SIX_MESSAGE_DIFFERING))
	$(call six_difference_case,only_revision_c,$(SIX_ONLY_REVC),$(SIX_LEFT_OFF_REVC),$(SIX_MESSAGE_REVC))
	$(call six_difference_case,only_six,$(SIX_ONLY_SIX),$(SIX_LEFT_OFF_SIX),$(SIX_MESSAGE_SIX))
	rm -rf $(SIX_PROOF_DIR)/case_equal_bits && mkdir -p $(SIX_PROOF_DIR)/case_equal_bits
	cp $(SIX_LISTS) $(SIX_PROOF_DIR)/case_equal_bits/
	printf '%s\n' $(foreach bit,$(SIX_EQUAL_BITS),'$(bit)') >> $(SIX_PROOF_DIR)/case_equal_bits/$(notdir $(SIX_DIFFERENCES))
	$(call six_revision_proof,$(SIX_PROOF_DIR)/case_equal_bits/proof,$(SIX_PROOF_DIR)/case_equal_bits/$(notdir $(SIX_DIFFERENCES)),\
	  $(SIX_PROOF_DIR)/case_equal_bits/$(notdir $(SIX_ONLY_REVC)),$(SIX_PROOF_DIR)/case_equal_bits/$(notdir $(SIX_ONLY_SIX))) \
	  > $(SIX_PROOF_DIR)/case_equal_bits/proof.log 2>&1 && status=0 || status=$$?; \
	  grep -E '^(PASS|FAIL) revision proof' $(SIX_PROOF_DIR)/case_equal_bits/proof.log || true; \
	  if [ $$status -ne 0 ] && grep -qF "$(call six_quoted,$(SIX_MESSAGE_EQUAL_BITS))" $(SIX_PROOF_DIR)/case_equal_bits/proof.log; then \
	    echo "PASS six difference case equal_bits: the proof fails with ID bits 8 and 9 listed"; \
	  else echo "FAIL six difference case equal_bits: the proof did not fail as expected"; exit 1; fi

# ----------------------------------------------------------------------------
# Macro clock gates
# ----------------------------------------------------------------------------

# Revision C's gate proof with the derivative's top. The final layout's
# netlist can be given as SIX_GATE_NETLIST.
SIX_GATE_NETLIST ?= $(SIX_NETLIST)
SIX_GATE_LABEL   := $(notdir $(patsubst %/,%,$(dir $(SIX_GATE_NETLIST))))

# $(1): folder of the proof, $(2): netlist
define six_gate_proof
	rm -rf $(1) && mkdir -p $(1)
	python3 tools/gate_proof.py --netlist $(2) --folder $(1) --top $(SIX_TOP) \
	  $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --clock clk_core --clock clk_reg \
	  $(foreach pin,$(REVC_GATED_PINS),--gated-pin $(pin)) --gates $(REVC_GATES) \
	  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET)
endef

six-gate-proof: $(SIX_PROOF_DIR)/gates_$(SIX_GATE_LABEL).passed

$(SIX_PROOF_DIR)/gates_$(SIX_GATE_LABEL).passed: $(SIX_GATE_NETLIST) tools/gate_proof.py
	$(call six_gate_proof,$(SIX_PROOF_DIR)/gates_$(SIX_GATE_LABEL),$(SIX_GATE_NETLIST))
	touch $@

# A copy with a tint table gate's ENA on the macro's own enable, which leaves
# the macro clocked in shift, must fail for that gate alone
SIX_GATE_CASE := $(SIX_PROOF_DIR)/gate_case

six-gate-proof-case: $(SIX_NETLIST) tools/gate_proof.py scripts/move_pin.py
	rm -rf $(SIX_GATE_CASE) && mkdir -p $(SIX_GATE_CASE)
	python3 scripts/move_pin.py --netlist $(SIX_NETLIST) --pin 'u_tint.g_table[1].u_ram.u_gate.u_icg:ENA' \
	  --to 'u_tint.g_table[1].u_ram.u_macro:ce_in' --output $(SIX_GATE_CASE)/netlist.v
	$(call six_gate_proof,$(SIX_GATE_CASE)/proof,$(SIX_GATE_CASE)/netlist.v) > $(SIX_GATE_CASE)/proof.log 2>&1 \
	  && status=0 || status=$$?; \
	  grep -v '^PASS gate u' $(SIX_GATE_CASE)/proof.log || true; \
	  if [ $$status -ne 0 ] && [ "$$(grep -c '^FAIL gate u' $(SIX_GATE_CASE)/proof.log)" -eq 1 ] \
	    && grep -F 'FAIL gate u_tint.g_table[1].u_ram.u_macro:clk: ' $(SIX_GATE_CASE)/proof.log | grep -qF 'closed in shift refuted'; then \
	    echo "PASS six gate proof case: u_tint.g_table[1].u_ram.u_macro:clk fails, closed in shift refuted"; \
	  else echo "FAIL six gate proof case: the proof did not fail for u_tint.g_table[1].u_ram.u_macro:clk alone"; exit 1; fi

# ----------------------------------------------------------------------------
# Equivalence against the RTL
# ----------------------------------------------------------------------------

# The reference is built from the derivative's RTL with its own top and lane
# count. The placed netlist, whose scan chains exist, can be given as
# SIX_EQUIVALENCE_NETLIST.
SIX_EQUIVALENCE_NETLIST ?= $(SIX_NETLIST)
SIX_EQUIVALENCE_LABEL   := $(notdir $(patsubst %/,%,$(dir $(SIX_EQUIVALENCE_NETLIST))))
SIX_EQUIVALENCE_DIR     := $(SIX_DIR)/equivalence_$(SIX_EQUIVALENCE_LABEL)
SIX_EQUIVALENCE_FILES   := $(SIX_RTL) tools/derivative.mk tools/derivative_job.py tools/equivalence_job.py

six-equivalence: $(SIX_EQUIVALENCE_DIR)/proved

$(SIX_EQUIVALENCE_DIR).sha256: $(SIX_EQUIVALENCE_NETLIST) $(SIX_NETLIST) FORCE
	$(call stamp,$(SIX_EQUIVALENCE_NETLIST) $(SIX_NETLIST) $(SIX_EQUIVALENCE_FILES),SIX_TOP=$(SIX_TOP) BLEND_CHANNELS=$(SIX_CHANNELS) $(EQUIVALENCE_VERSION))

$(SIX_EQUIVALENCE_DIR)/proved: $(SIX_EQUIVALENCE_DIR).sha256
	$(call run_derivative_equivalence,$(SIX_EQUIVALENCE_DIR),$(SIX_EQUIVALENCE_NETLIST),$(SIX_TOP),$(SIX_CHANNELS),$(SIX_SYNTH_DIR),$(SIX_RTL))
	touch $@

# A reference with eight blending lanes must not prove equal to the
# six-lane netlist. The blend registers of lanes 6 and 7 have no partner, and
# with no reset in the job the checker finds no relation between the
# registers. The case passes on that verdict alone, so a time-out or a
# refused job fails it.
SIX_EIGHT_DIR     := $(SIX_DIR)/equivalence_eight
SIX_EIGHT_VERDICT := $(DERIVATIVE_NO_RELATION)

.PHONY: six-equivalence-case-run
six-equivalence-case-run: $(SIX_NETLIST) $(SIX_EQUIVALENCE_FILES)
	$(call run_derivative_equivalence,$(SIX_EIGHT_DIR),$(SIX_NETLIST),$(SIX_TOP),8,$(SIX_SYNTH_DIR),$(SIX_RTL))

six-equivalence-case: $(SIX_NETLIST) $(SIX_EQUIVALENCE_FILES)
	+@$(call case_make,six-equivalence-case-run,$(SIX_DIR)/equivalence_eight.log,exit 0) && status=0 || status=$$?; \
	  $(call derivative_refusal,$(SIX_DIR)/equivalence_eight.log); \
	  if [ $$status -ne 0 ] && grep -qF '$(SIX_EIGHT_VERDICT)' $(SIX_DIR)/equivalence_eight.log \
	    && grep -q '^equivalence: exit 2, not proved' $(SIX_DIR)/equivalence_eight.log; then \
	    echo "PASS six equivalence case: the eight-lane reference does not prove equal to the six-lane netlist"; \
	  else echo "FAIL six equivalence case: the eight-lane reference was not refused as expected"; exit 1; fi

# ----------------------------------------------------------------------------
# Flush buffer order
# ----------------------------------------------------------------------------

# Induction from reset on the flush unit, with a cover run to show that a
# read into the entry released in the same cycle is reachable
SIX_FORMAL_DIR   := $(SIX_DIR)/formal
SIX_FORMAL_FILES := tests/formal/flush_invariant.sby tests/formal/flush_invariant.sv
SIX_FLUSH_RTL    := $(SIX_DIR)/rtl/cmp_flush.sv $(SIX_DIR)/rtl/cmp_clock_gate.sv

# $(1): folder holding the files, $(2): task
define six_formal
	cd $(1) && sby -f flush_invariant.sby $(2) > $(2).log 2>&1 && status=0 || status=$$?; \
	  grep -E 'summary|DONE' $(2).log; \
	  [ $$status -eq 0 ] && grep -q 'DONE (PASS, rc=0)' $(2).log || { echo "FAIL flush invariant: $(2) exit $$status"; exit 1; }
endef

six-flush-invariant: $(SIX_DIR)/rtl.applied $(SIX_FORMAL_FILES)
	rm -rf $(SIX_FORMAL_DIR)/proof && mkdir -p $(SIX_FORMAL_DIR)/proof
	cp $(SIX_FORMAL_FILES) $(SIX_FLUSH_RTL) $(SIX_FORMAL_DIR)/proof/
	$(call six_formal,$(SIX_FORMAL_DIR)/proof,proof)
	$(call six_formal,$(SIX_FORMAL_DIR)/proof,cover)
	@echo "PASS flush invariant: the reserved entries run in order from the head, proved from reset"

# A copy of the unit that frees the entry after the head in place of the
# head must fail the proof
six-flush-invariant-case: $(SIX_DIR)/rtl.applied $(SIX_FORMAL_FILES)
	rm -rf $(SIX_FORMAL_DIR)/case && mkdir -p $(SIX_FORMAL_DIR)/case
	cp $(SIX_FORMAL_FILES) $(SIX_FLUSH_RTL) $(SIX_FORMAL_DIR)/case/
	sed -i "0,/release_entry && head == 2'(e)/s//release_entry \&\& head + 2'd1 == 2'(e)/" $(SIX_FORMAL_DIR)/case/cmp_flush.sv
	[ "$$(diff $(SIX_DIR)/rtl/cmp_flush.sv $(SIX_FORMAL_DIR)/case/cmp_flush.sv | grep -c '^>')" -eq 1 ]
	grep -B2 "head + 2'd1 == 2'(e)" $(SIX_FORMAL_DIR)/case/cmp_flush.sv | grep -q "reserved\[e\] <= 1'b1"
	cd $(SIX_FORMAL_DIR)/case && sby -f flush_invariant.sby proof > proof.log 2>&1 && status=0 || status=$$?; \
	  grep -E 'summary|DONE' proof.log; \
	  if [ $$status -eq 2 ] && grep -q 'DONE (FAIL, rc=2)' proof.log && grep -qE 'failed assertion .*flush_invariant.sv.* step [0-9]+' proof.log; then \
	    echo "PASS flush invariant case: out-of-order release refuted at step $$(grep -oE 'failed assertion .* step [0-9]+' proof.log | grep -oE '[0-9]+$$' | head -1)"; \
	  else echo "FAIL flush invariant case: the proof did not fail on the out-of-order release"; exit 1; fi
