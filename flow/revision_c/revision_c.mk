# ----------------------------------------------------------------------------
# revision_c.mk  Sources, netlist and layout of revision C
# ----------------------------------------------------------------------------

# Revision C is revision B's function with a clock gate in front of each
# macro clock pin and ID 32'h5743_0200, laid out anew in revision A's slot
# (Weidenbach-CMP Block Implementation
# Specification, Section 17). Its sources are revision B's
# copy with eco/revision_c/rtl.patch applied.

REVC_DIR      := build/revision_c
REVC_TOP      := weidenbach_cmp
$(eval $(call derivative_folders,REVC))
REVC_PATCHES  := eco/revision_c
REVC_RTL      := $(patsubst rtl/%,$(REVC_DIR)/rtl/%,$(SYNTH_RTL))
REVC_SIM_RTL  := $(patsubst rtl/%,$(REVC_DIR)/rtl/%,$(RTL_FILES))
REVC_SYNTH_DIR := $(REVC_DIR)/synth
REVC_NETLIST  := $(REVC_SYNTH_DIR)/weidenbach_cmp.v

.PHONY: revision-c-sources revision-c-synth

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

revision-c-sources: $(REVC_DIR)/rtl.applied

$(REVC_DIR)/rtl.sha256: $(REVB_DIR)/rtl.applied FORCE
	$(call stamp,$(REVB_RTL) $(REVB_DIR)/rtl/models/fakeregfile_128x64.sv $(REVB_DIR)/rtl/models/fakeram_256x128.sv \
	  $(REVC_PATCHES)/rtl.patch scripts/apply_revision.sh,)

$(REVC_DIR)/rtl.applied: $(REVC_DIR)/rtl.sha256
	cd $(REVB_DIR) && $(CURDIR)/scripts/apply_revision.sh rtl $(CURDIR)/$(REVC_PATCHES)/rtl.patch $(CURDIR)/$(REVC_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

revision-c-synth: $(REVC_NETLIST)

$(REVC_SYNTH_DIR)/inputs.sha256: $(REVC_DIR)/rtl.applied FORCE
	$(call stamp,$(REVC_RTL) $(SYNTH_SCRIPT) tools/tools.mk constraints/func.sdc constraints/clocks.tcl constraints/interfaces.tcl,BLEND_CHANNELS=$(BLEND_CHANNELS) $(SYNTHESIS_VERSION))

$(REVC_NETLIST): SYNTH_DIR := $(REVC_SYNTH_DIR)
$(REVC_NETLIST): SYNTH_RTL := $(REVC_RTL)
$(REVC_NETLIST): $(REVC_SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# Revision C's own netlist, laid out anew with the base's stages at 1.000 ns
# from the first placement on, in the outline of the released base database
REVC_SIGNOFF    := signoff/weidenbach_cmp_revc.toml
REVC_SETTINGS   := flow/revision_c/settings.tcl
REVC_ENV        := FLOW_SETTINGS=$(REVC_SETTINGS) CORE_PERIOD=1000
REVC_FLOW_FILES := $(REVC_SETTINGS) flow/outline.tcl $(FLOW_FILES)
REVC_LATE_FILES := $(REVC_SETTINGS) $(LATE_FILES)
REVC_STAMP       = LAYOUT_THREADS=$(LAYOUT_THREADS) $(REVC_ENV) $(ROUTER_VERSION)
REVC_SPARE_SETTINGS   := flow/spare_settings.tcl
REVC_FLOORPLAN_INPUTS := $(REVC_FLOW)/1_synth.v $(REVC_FLOW)/base_outline.tcl

.PHONY: revision-c
revision-c: $(REVC_FINAL)

# Outline, pins and upper grid of the released base database
$(REVC_FLOW)/base_outline.sha256: $(SPARE_STEM).odb FORCE
	$(call stamp,$(SPARE_STEM).odb scripts/base_outline.tcl flow/outline.tcl,$(REVC_STAMP))

$(REVC_FLOW)/base_outline.tcl: $(REVC_FLOW)/base_outline.sha256
	$(call run_layout_in,scripts/base_outline.tcl,$(REVC_FLOW),base_outline,$(REVC_ENV) \
	  OUTLINE_DB=$(SPARE_STEM).odb OUTLINE_FILE=$@)

$(REVC_FLOW)/2_floorplan.odb: $(REVC_FLOW)/floorplan.sha256
	$(call run_layout_in,flow/floorplan.tcl,$(REVC_FLOW),floorplan,$(REVC_ENV))

$(eval $(call derivative_layout,REVC,revision-c))

# ----------------------------------------------------------------------------
# Floorplan stop case
# ----------------------------------------------------------------------------

# The floorplan stage must stop on a core one site wider than the slot's.
# The case runs as a make call of its own, whose failure the check expects.
.PHONY: revision-c-floorplan-case revision-c-floorplan-case-run
revision-c-floorplan-case-run: $(REVC_FLOW)/1_synth.v $(REVC_FLOW)/base_outline.tcl
	rm -rf $(REVC_DIR)/case_one_site && mkdir -p $(REVC_DIR)/case_one_site
	cp $(REVC_FLOW)/1_synth.v $(REVC_FLOW)/base_outline.tcl $(REVC_DIR)/case_one_site/
	$(call run_layout_in,flow/floorplan.tcl,$(REVC_DIR)/case_one_site,floorplan,$(REVC_ENV) \
	  REVISION_C_CASE=flow/revision_c/cases/one_site.tcl)

revision-c-floorplan-case: $(REVC_FLOW)/1_synth.v $(REVC_FLOW)/base_outline.tcl flow/revision_c/cases/one_site.tcl
	+@folder=$(REVC_DIR)/case_one_site; \
	  $(call case_make,revision-c-floorplan-case-run,$(REVC_DIR)/case_one_site.log,exit 0) && stage=0 || stage=$$?; \
	  if [ $$stage -ne 0 ] && grep -q 'floorplan: die differs from the slot' $$folder/logs/floorplan.log \
	    && [ ! -f $$folder/2_floorplan.odb ]; then \
	    echo "PASS revision C floorplan case: $$(grep -o 'floorplan: die differs.*' $$folder/logs/floorplan.log | head -1)"; \
	  else echo "FAIL revision C floorplan case: the stage did not stop on a core one site wider"; exit 1; fi

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views of revision A's slot under the block's cell name, the spare
# list, the repair round and revision C's sources as plain files
.PHONY: handoff-revision-c
handoff-revision-c: revision-c-views $(REVC_FINAL) revision-c-timing revision-c-spare-check $(REVC_DIR)/rtl.applied
	$(call handoff_set,$(REVC_HANDOFF),$(REVC_STEM),$(REVC_VIEWS),$(REVC_FINAL_DIR)/timing,func_eco)
	cp $(REVC_STEM).odb $(REVC_HANDOFF)/weidenbach_cmp.odb
	cp $(REVC_FINAL_DIR)/check/spares.txt $(REVC_FINAL_DIR)/check/spare_check.txt $(REVC_HANDOFF)/
	$(call derivative_handoff_repair,REVC,sources)

# ----------------------------------------------------------------------------
# Picture and digest
# ----------------------------------------------------------------------------

# The routed layout with the twenty macro gates (red), the leaf buffers of
# the macro pins behind them (orange) and the branches between them
.PHONY: revision-c-picture
revision-c-picture: $(REVC_STEM).def scripts/render_gates.py
	python3 scripts/render_gates.py --def $(REVC_STEM).def $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	  --gates 20 --output doc/images/revision_c.png

REVC_DIGEST := runs/revision-c.digest

define REVC_DIGEST_HEADER
# Digests of revision C's layout, netlist and synthesized netlist, written by
# scripts/layout_digest.py (make revision-c-digest-file) from the files that its sign-off
# runs judged; GDS digests are taken with the stream's time stamps set to zero.
endef

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Every own check of revision C, after its sign-off run
.PHONY: revision-c-checks
revision-c-checks: revision-c-floorplan-case revision-c-check-floorplan revision-c-check-final \
  revision-c-difference revision-c-difference-case revision-c-gate-proof revision-c-gate-proof-case \
  revision-c-bench revision-c-bench-netlist revision-c-clock-check-cases revision-c-clock-check-cases-netlist \
  revision-c-xprop revision-c-xprop-netlist revision-c-xprop-case revision-c-scan-shift revision-c-scan-shift-case \
  revision-c-clock-report revision-c-spare-check revision-c-correlate revision-c-enable-count \
  revision-c-enable-count-case revision-c-macro-power-c revision-c-macro-power-case revision-c-gate-timing
	$(MAKE) --no-print-directory revision-c-gate-proof REVC_GATE_NETLIST=$(REVC_STEM).v

# ----------------------------------------------------------------------------
# Bench and proofs
# ----------------------------------------------------------------------------

include tests/revision_c/bench.mk
include flow/revision_c/proofs.mk

# Setup of each macro gate's enable at SS, and hold at FF of the tint table
# pins fed from the pixel port, each corner in a session of its own
.PHONY: revision-c-gate-timing
REVC_GATE_TIMING := $(foreach corner,SS FF,$(REVC_FINAL_DIR)/reports/gate_timing_$(corner).txt)

revision-c-gate-timing: $(REVC_GATE_TIMING)
	cat $(REVC_GATE_TIMING)

$(REVC_FINAL_DIR)/reports/gate_timing_%.txt: $(REVC_STEM).odb $(REVC_STEM).spef scripts/gate_timing.tcl flow/session.tcl
	mkdir -p $(@D)
	$(call run_layout_in,scripts/gate_timing.tcl,$(REVC_FLOW),gate_timing_$*,$(REVC_ENV) THREADS=$(TIMING_THREADS) \
	  GATE_CORNER=$* GATE_DB=$(REVC_STEM).odb GATE_SPEF=$(REVC_STEM).spef GATE_REPORT=$@)
