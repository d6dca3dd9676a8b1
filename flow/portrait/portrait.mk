# ----------------------------------------------------------------------------
# portrait.mk  Sources, netlist and layout of the portrait derivative
# ----------------------------------------------------------------------------

# weidenbach_cmp_portrait is the 1.0 GHz part of revision A laid out anew in
# an outline 1.4:1 north-south (Weidenbach-CMP Floorplan, Section 9).
# Its RTL and bench are copies of revision A's with the top module renamed,
# its netlist is that RTL through the block's synthesis script and settings,
# and its layout runs the block's stages with its own settings and
# floorplan, at 1.000 ns from the first placement on.

PORTRAIT_TOP      := weidenbach_cmp_portrait
PORTRAIT_DIR      := build/portrait
$(eval $(call derivative_folders,PORTRAIT))
PORTRAIT_SIGNOFF  := signoff/$(PORTRAIT_TOP).toml
PORTRAIT_SETTINGS := flow/portrait/settings.tcl
PORTRAIT_PERIOD   := 1000
PORTRAIT_ENV      := FLOW_SETTINGS=$(PORTRAIT_SETTINGS) CORE_PERIOD=$(PORTRAIT_PERIOD)
PORTRAIT_VIA_PREFIX := $(PORTRAIT_TOP)_
PORTRAIT_SPARE_SETTINGS := flow/portrait/spare_settings.tcl
PORTRAIT_STAMP     = $(PORTRAIT_SETTINGS_STAMP)

.PHONY: portrait portrait-sources portrait-synth portrait-proof portrait-proof-case portrait-sources-case

# The final layout, and the bench copy that sign-off runs on it
portrait: $(PORTRAIT_STEM).def $(PORTRAIT_STEM).gds $(PORTRAIT_DIR)/tb.copied

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

# Copies of revision A's RTL and bench, the top module renamed where it is
# declared and instantiated and nothing else; the step fails on any other
# difference
PORTRAIT_RTL   := $(patsubst rtl/%,$(PORTRAIT_DIR)/rtl/%,$(SYNTH_RTL))
PORTRAIT_RENAME = python3 scripts/rename_top.py --old weidenbach_cmp --new $(PORTRAIT_TOP)

portrait-sources: $(PORTRAIT_DIR)/rtl.copied $(PORTRAIT_DIR)/tb.copied

$(PORTRAIT_DIR)/rtl.sha256: FORCE
	$(call stamp,$(RTL_FILES) scripts/rename_top.py,)

$(PORTRAIT_DIR)/rtl.copied: $(PORTRAIT_DIR)/rtl.sha256
	$(PORTRAIT_RENAME) rtl $(PORTRAIT_DIR) --declarations 1
	cp $< $@

$(PORTRAIT_DIR)/tb.sha256: FORCE
	$(call stamp,$(TB_FILES) scripts/rename_top.py,)

$(PORTRAIT_DIR)/tb.copied: $(PORTRAIT_DIR)/tb.sha256
	$(PORTRAIT_RENAME) tb $(PORTRAIT_DIR) --instances 1
	cp $< $@

# The comparison must refuse a copy with one other line changed
portrait-sources-case: $(PORTRAIT_DIR)/rtl.copied
	rm -rf $(PORTRAIT_DIR)/case && mkdir -p $(PORTRAIT_DIR)/case
	cp -r $(PORTRAIT_DIR)/rtl $(PORTRAIT_DIR)/case/
	sed -i '0,/ID_VALUE/s/32.h5743_0100/32'"'"'h5743_0101/' $(PORTRAIT_DIR)/case/rtl/cmp_regs.sv
	$(PORTRAIT_RENAME) rtl $(PORTRAIT_DIR)/case --declarations 1 --check > $(PORTRAIT_DIR)/case/check.log 2>&1 \
	  && status=0 || status=$$?; cat $(PORTRAIT_DIR)/case/check.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL rename_top: cmp_regs.sv line' $(PORTRAIT_DIR)/case/check.log; then \
	    echo "PASS portrait sources case: a copy that differs beyond the rename is refused"; \
	  else echo "FAIL portrait sources case: the changed copy was not refused"; exit 1; fi

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

PORTRAIT_SYNTH_DIR := $(PORTRAIT_DIR)/synth
PORTRAIT_NETLIST   := $(PORTRAIT_SYNTH_DIR)/$(PORTRAIT_TOP).v

portrait-synth: $(PORTRAIT_NETLIST)

$(PORTRAIT_SYNTH_DIR)/inputs.sha256: $(PORTRAIT_DIR)/rtl.copied FORCE
	$(call stamp,$(PORTRAIT_RTL) $(SYNTH_SCRIPT) tools/tools.mk constraints/func.sdc constraints/clocks.tcl constraints/interfaces.tcl,BLEND_CHANNELS=$(BLEND_CHANNELS) $(SYNTHESIS_VERSION))

$(PORTRAIT_NETLIST): SYNTH_DIR := $(PORTRAIT_SYNTH_DIR)
$(PORTRAIT_NETLIST): SYNTH_RTL := $(PORTRAIT_RTL)
$(PORTRAIT_NETLIST): SYNTH_TOP := $(PORTRAIT_TOP)
$(PORTRAIT_NETLIST): $(PORTRAIT_SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

# The derivative's netlist against revision A's frozen synthesized netlist,
# register by register, the top names mapped
$(PORTRAIT_DIR)/proof/proved: $(PORTRAIT_NETLIST) $(SYNTH_DIR)/weidenbach_cmp.v tools/tools.mk
	$(call run_netlist_equivalence,$(PORTRAIT_DIR)/proof/equivalence,$(SYNTH_DIR)/weidenbach_cmp.v,$(PORTRAIT_NETLIST),$(PORTRAIT_TOP))
	touch $@

portrait-proof: $(PORTRAIT_DIR)/proof/proved

# The proof must fail on a copy of the netlist with one gate changed: the
# first two-input NAND becomes a NOR. The proof of the copy runs as a make
# call of its own, whose failure the case expects.
.PHONY: portrait-proof-one-gate
portrait-proof-one-gate:
	$(call run_netlist_equivalence,$(PORTRAIT_DIR)/proof/case,$(SYNTH_DIR)/weidenbach_cmp.v,$(PORTRAIT_DIR)/proof/one_gate.v,$(PORTRAIT_TOP))

portrait-proof-case: $(PORTRAIT_NETLIST) $(SYNTH_DIR)/weidenbach_cmp.v
	mkdir -p $(PORTRAIT_DIR)/proof
	sed '0,/ NAND2x1_ASAP7_75t_[LR] /s// NOR2x1_ASAP7_75t_L /' $(PORTRAIT_NETLIST) > $(PORTRAIT_DIR)/proof/one_gate.v
	! cmp -s $(PORTRAIT_NETLIST) $(PORTRAIT_DIR)/proof/one_gate.v
	+$(call case_make,portrait-proof-one-gate,$(PORTRAIT_DIR)/proof/case.log,exit 0) && status=0 || status=$$?; \
	  tail -6 $(PORTRAIT_DIR)/proof/case/check.log; \
	  if [ $$status -ne 0 ] && grep -q '^NOT-EQUIVALENT' $(PORTRAIT_DIR)/proof/case/check.log; then \
	    echo "PASS portrait proof case: one changed gate is found"; \
	  else echo "FAIL portrait proof case: the changed gate was not found"; exit 1; fi

# The layout starts from that netlist alone: no tap, clock buffer, repair or
# hold cell, port buffer or spare of the base's layout. The check must fail
# on the base's spare netlist, which carries all of them.
.PHONY: portrait-start-check portrait-start-case
portrait-start-check: $(PORTRAIT_FLOW)/1_synth.v scripts/check_start_netlist.py
	python3 scripts/check_start_netlist.py $< --top $(PORTRAIT_TOP)

portrait-start-case: $(SPARE_STEM).v scripts/check_start_netlist.py
	python3 scripts/check_start_netlist.py $< --top weidenbach_cmp && status=0 || status=$$?; \
	  if [ $$status -eq 1 ]; then echo "PASS portrait start case: the base's layout cells are found"; \
	  else echo "FAIL portrait start case: the base's spare netlist was not refused"; exit 1; fi

# ----------------------------------------------------------------------------
# Layout through global placement
# ----------------------------------------------------------------------------

PORTRAIT_FLOW_FILES := $(PORTRAIT_SETTINGS) flow/portrait/floorplan.tcl $(wildcard flow/portrait/trials/*.tcl) \
                       $(filter-out flow/floorplan.tcl,$(FLOW_FILES))
PORTRAIT_SETTINGS_STAMP = LAYOUT_THREADS=$(LAYOUT_THREADS) $(PORTRAIT_ENV) $(ROUTER_VERSION)

$(PORTRAIT_FLOW)/2_floorplan.odb: $(PORTRAIT_FLOW)/floorplan.sha256
	$(call run_layout_in,flow/portrait/floorplan.tcl,$(PORTRAIT_FLOW),floorplan,$(PORTRAIT_ENV))

# An arrangement trial: floorplan and placement with the overrides of
# flow/portrait/trials/NAME.tcl, in a folder of its own
# (make portrait-trial-NAME; several run side by side with -j)
portrait-trial-%: $(PORTRAIT_FLOW)/1_synth.v flow/portrait/trials/%.tcl
	rm -rf $(PORTRAIT_DIR)/trial_$* && mkdir -p $(PORTRAIT_DIR)/trial_$*
	cp $(PORTRAIT_FLOW)/1_synth.v $(PORTRAIT_DIR)/trial_$*/
	$(call run_layout_in,flow/portrait/floorplan.tcl,$(PORTRAIT_DIR)/trial_$*,floorplan,$(PORTRAIT_ENV) PORTRAIT_TRIAL=flow/portrait/trials/$*.tcl)
	$(call run_layout_in,flow/place.tcl,$(PORTRAIT_DIR)/trial_$*,place,$(PORTRAIT_ENV) PORTRAIT_TRIAL=flow/portrait/trials/$*.tcl)
	cat $(PORTRAIT_DIR)/trial_$*/reports/3_place_summary.rpt

# ----------------------------------------------------------------------------
# Clock tree, routing, spare cells and the repair round
# ----------------------------------------------------------------------------

PORTRAIT_LATE_FILES := $(PORTRAIT_SETTINGS) $(LATE_FILES)

$(eval $(call derivative_layout,PORTRAIT,portrait))

$(PORTRAIT_FLOW)/6_final.gds: $(PORTRAIT_FLOW)/6_final.def scripts/merge_gds.py
	mkdir -p $(PORTRAIT_FLOW)/logs
	$(call merge_gds,$<,$@,merge_gds,$(PORTRAIT_FLOW),$(PORTRAIT_TOP),$(PORTRAIT_VIA_PREFIX))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Worst setup paths of the budgeted groups on a placed database at SS and
# 1.000 ns (PATH_FOLDER: a trial's folder or the flow's)
.PHONY: portrait-path-budgets
PATH_FOLDER ?= $(PORTRAIT_FLOW)
portrait-path-budgets:
	$(call run_layout_in,scripts/path_budgets.tcl,$(PATH_FOLDER),path_budgets,$(PORTRAIT_ENV) \
	  PATH_DB=$(PATH_FOLDER)/3_place.odb PATH_REPORT=$(PATH_FOLDER)/reports/path_budgets.txt)
	cat $(PATH_FOLDER)/reports/path_budgets.txt

.PHONY: portrait-scan-shift portrait-xprop portrait-checks

PORTRAIT_DFT := $(PORTRAIT_DIR)/dft

# Every chain of the final netlist flushed, and the reset run from all-X
# state on the final netlist
portrait-scan-shift: $(PORTRAIT_FINAL)
	SIMULATE_GATES='$(SIMULATE_GATES)' NETLIST=$(PORTRAIT_STEM).v CELL_LIBERTY='$(CELL_LIBERTY)' \
	DFT_DIR=$(PORTRAIT_DFT) DUT_MODULE=$(PORTRAIT_TOP) tests/scan/run_scan_shift.sh

portrait-xprop: $(PORTRAIT_FINAL)
	SIMULATE='$(SIMULATE_GATES)' XPROP_NETLIST=$(PORTRAIT_STEM).v CELL_LIBERTY='$(CELL_LIBERTY)' DFT_DIR=$(PORTRAIT_DFT) \
	RTL_FILES='$(PORTRAIT_STEM).v rtl/models/fakeregfile_128x64.sv rtl/models/fakeram_256x128.sv' \
	DUT_MODULE=$(PORTRAIT_TOP) tests/xprop/run_xprop.sh

# The project's own checks of the derivative
portrait-checks: portrait-sources-case portrait-proof portrait-proof-case portrait-start-check portrait-start-case \
  portrait-floorplan-cases portrait-check-floorplan portrait-check-final \
  portrait-scan-shift portrait-xprop portrait-clock-report portrait-spare-check portrait-correlate

# Cells and density of each band, on the first global placement and on the
# placed design (BAND_FOLDER: a trial's folder or the flow's)
.PHONY: portrait-bands
BAND_FOLDER ?= $(PORTRAIT_FLOW)
portrait-bands:
	$(foreach stage,3_1_global 3_place,$(call run_layout_in,scripts/band_density.tcl,$(BAND_FOLDER),bands_$(stage),$(PORTRAIT_ENV) \
	  BAND_DB=$(BAND_FOLDER)/$(stage).odb BAND_REPORT=$(BAND_FOLDER)/reports/bands_$(stage).txt);)
	tail -n +1 $(BAND_FOLDER)/reports/bands_3_1_global.txt $(BAND_FOLDER)/reports/bands_3_place.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: handoff-portrait
handoff-portrait: portrait-views $(PORTRAIT_FINAL) portrait-timing portrait-spare-check
	$(call derivative_handoff,PORTRAIT)
	$(call derivative_handoff_repair,PORTRAIT)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# The placed and the routed derivative, signal layers only in the latter
.PHONY: portrait-pictures
portrait-pictures: $(PORTRAIT_FLOW)/3_place.def $(PORTRAIT_STEM).def
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(PORTRAIT_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) $(PORTRAIT_ENV) \
	  IMAGE=doc/images/portrait_placement.png \
	  openroad -no_init -exit scripts/render_layout.tcl > $(PORTRAIT_FLOW)/logs/render_placement.log 2>&1
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(PORTRAIT_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) $(PORTRAIT_ENV) \
	  IMAGE=doc/images/portrait.png LAYOUT_DEF=$(PORTRAIT_STEM).def LAYOUT_LAYERS="M2 M3 M4 M5 M6 M7" \
	  openroad -no_init -exit scripts/render_layout.tcl > $(PORTRAIT_FLOW)/logs/render_routed.log 2>&1

# ----------------------------------------------------------------------------
# Layout digest
# ----------------------------------------------------------------------------

PORTRAIT_DIGEST := runs/portrait.digest

define PORTRAIT_DIGEST_HEADER
# Digests of the portrait derivative's layout, netlist and synthesized netlist,
# written by scripts/layout_digest.py (make portrait-digest-file) from the files that
# its sign-off runs judged; GDS digests are taken with the stream's time stamps set to zero.
endef

# ----------------------------------------------------------------------------
# Floorplan stop cases
# ----------------------------------------------------------------------------

# The floorplan stage must stop on each case of flow/portrait/cases: an
# outline off its aspect, a macro halo in the keep-out, a channel under the
# tap rule and row pieces under it, each with its own message. Each case runs as a make call of
# its own, whose failure the check expects.
.PHONY: portrait-floorplan-cases
PORTRAIT_CASES := aspect:is.*off keepout:meets.the.keep-out tap_rule:under.the.tap.rule row_piece:row.pieces.under

portrait-floorplan-case-%: $(PORTRAIT_FLOW)/1_synth.v flow/portrait/cases/%.tcl
	rm -rf $(PORTRAIT_DIR)/case_$* && mkdir -p $(PORTRAIT_DIR)/case_$*
	cp $(PORTRAIT_FLOW)/1_synth.v $(PORTRAIT_DIR)/case_$*/
	$(call run_layout_in,flow/portrait/floorplan.tcl,$(PORTRAIT_DIR)/case_$*,floorplan,$(PORTRAIT_ENV) PORTRAIT_TRIAL=flow/portrait/cases/$*.tcl)

portrait-floorplan-cases: $(PORTRAIT_FLOW)/1_synth.v $(wildcard flow/portrait/cases/*.tcl)
	+$(call floorplan_cases,portrait,$(PORTRAIT_DIR),portrait,floorplan.log,floorplan:,$(PORTRAIT_CASES),the stage did not stop on it)
