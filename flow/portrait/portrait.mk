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
PORTRAIT_FLOW     := $(PORTRAIT_DIR)/flow
PORTRAIT_SPARE    := $(PORTRAIT_DIR)/spare
PORTRAIT_REPAIR   := $(PORTRAIT_DIR)/repair
PORTRAIT_FINAL_DIR := $(PORTRAIT_DIR)/final
PORTRAIT_STEM     := $(PORTRAIT_FINAL_DIR)/$(PORTRAIT_TOP)
PORTRAIT_SPARE_STEM := $(PORTRAIT_SPARE)/$(PORTRAIT_TOP)
PORTRAIT_SIGNOFF  := signoff/$(PORTRAIT_TOP).toml
PORTRAIT_SETTINGS := flow/portrait/settings.tcl
PORTRAIT_PERIOD   := 1000
PORTRAIT_ENV      := FLOW_SETTINGS=$(PORTRAIT_SETTINGS) CORE_PERIOD=$(PORTRAIT_PERIOD)

.PHONY: portrait portrait-sources portrait-synth portrait-proof portrait-proof-case portrait-sources-case
.PHONY: portrait-floorplan portrait-place portrait-route portrait-final portrait-early portrait-check-floorplan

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
	$(MAKE) --no-print-directory portrait-proof-one-gate > $(PORTRAIT_DIR)/proof/case.log 2>&1 && status=0 || status=$$?; \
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

portrait-floorplan: $(PORTRAIT_FLOW)/2_floorplan.odb
portrait-place: $(PORTRAIT_FLOW)/3_place.def

$(PORTRAIT_FLOW)/1_synth.v: $(PORTRAIT_NETLIST)
	mkdir -p $(@D)
	cp $< $@

$(PORTRAIT_FLOW)/floorplan.sha256: $(PORTRAIT_FLOW)/1_synth.v FORCE
	$(call stamp,$(PORTRAIT_FLOW)/1_synth.v $(SDC_FILES) $(PORTRAIT_FLOW_FILES) tools/tools.mk,$(PORTRAIT_SETTINGS_STAMP))

$(PORTRAIT_FLOW)/2_floorplan.odb: $(PORTRAIT_FLOW)/floorplan.sha256
	$(call run_layout_in,flow/portrait/floorplan.tcl,$(PORTRAIT_FLOW),floorplan,$(PORTRAIT_ENV))

$(PORTRAIT_FLOW)/place.sha256: $(PORTRAIT_FLOW)/2_floorplan.odb FORCE
	$(call stamp,$(PORTRAIT_FLOW)/2_floorplan.odb $(SDC_FILES) $(PORTRAIT_FLOW_FILES) tools/tools.mk,$(PORTRAIT_SETTINGS_STAMP))

$(PORTRAIT_FLOW)/3_place.def: $(PORTRAIT_FLOW)/place.sha256
	$(call run_layout_in,flow/place.tcl,$(PORTRAIT_FLOW),place,$(PORTRAIT_ENV))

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
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

PORTRAIT_LATE_FILES := $(PORTRAIT_SETTINGS) $(LATE_FILES)

portrait-route: $(PORTRAIT_FLOW)/5_route.odb
portrait-final: $(PORTRAIT_FLOW)/6_final.def

$(PORTRAIT_FLOW)/cts.sha256: $(PORTRAIT_FLOW)/3_place.def FORCE
	$(call stamp,$(PORTRAIT_FLOW)/3_place.odb flow/cts.tcl flow/scan_rules.tcl flow/scan_reorder.tcl $(PORTRAIT_LATE_FILES),$(PORTRAIT_SETTINGS_STAMP))

$(PORTRAIT_FLOW)/4_cts.odb: $(PORTRAIT_FLOW)/cts.sha256
	$(call run_layout_in,flow/cts.tcl,$(PORTRAIT_FLOW),cts,$(PORTRAIT_ENV))

$(PORTRAIT_FLOW)/route.sha256: $(PORTRAIT_FLOW)/4_cts.odb FORCE
	$(call stamp,$(PORTRAIT_FLOW)/4_cts.odb flow/route.tcl $(PORTRAIT_LATE_FILES),$(PORTRAIT_SETTINGS_STAMP))

$(PORTRAIT_FLOW)/5_route.odb: $(PORTRAIT_FLOW)/route.sha256
	$(call run_layout_in,flow/route.tcl,$(PORTRAIT_FLOW),route,$(PORTRAIT_ENV))

$(PORTRAIT_FLOW)/final.sha256: $(PORTRAIT_FLOW)/5_route.odb FORCE
	$(call stamp,$(PORTRAIT_FLOW)/5_route.odb flow/finish.tcl $(PORTRAIT_LATE_FILES),$(PORTRAIT_SETTINGS_STAMP))

$(PORTRAIT_FLOW)/6_final.def: $(PORTRAIT_FLOW)/final.sha256
	$(call run_layout_in,flow/finish.tcl,$(PORTRAIT_FLOW),finish,$(PORTRAIT_ENV))

# The via cells take the derivative's name as a prefix, since the landscape
# designs' GDS hold via cells of the same names with other shapes.
# $(1): DEF, $(2): GDS, $(3): log name
define portrait_gds
	mkdir -p $(PORTRAIT_FLOW)/logs
	$(PYTHON_EXE) scripts/merge_gds.py --def $(1) --tech $(GDS_TECH) --top $(PORTRAIT_TOP) \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	  --allow-empty '$(GDS_EMPTY)' --via-prefix $(PORTRAIT_TOP)_ -o $(2) > $(PORTRAIT_FLOW)/logs/$(3).log 2>&1 \
	  || { tail -20 $(PORTRAIT_FLOW)/logs/$(3).log; exit 1; }
	tail -1 $(PORTRAIT_FLOW)/logs/$(3).log
endef

$(PORTRAIT_FLOW)/6_final.gds: $(PORTRAIT_FLOW)/6_final.def scripts/merge_gds.py
	$(call portrait_gds,$<,$@,merge_gds)

# ----------------------------------------------------------------------------
# Spare cells and the repair round
# ----------------------------------------------------------------------------

# The spare modules go onto free sites of the routed layout, and a repair
# round on that database, as the block's ECO rounds run, writes the final
# layout
$(PORTRAIT_SPARE).sha256: $(PORTRAIT_FLOW)/6_final.def FORCE
	$(call stamp,$(PORTRAIT_FLOW)/6_final.odb $(PORTRAIT_FLOW)/6_final.spef flow/spare.tcl flow/portrait/spare_settings.tcl $(PORTRAIT_LATE_FILES),$(PORTRAIT_SETTINGS_STAMP))

$(PORTRAIT_SPARE_STEM).odb: $(PORTRAIT_SPARE).sha256
	$(call run_layout_in,flow/spare.tcl,$(PORTRAIT_FLOW),spare,$(PORTRAIT_ENV) SPARE_DIR=$(PORTRAIT_SPARE))

$(PORTRAIT_SPARE_STEM).def $(PORTRAIT_SPARE_STEM).v $(PORTRAIT_SPARE_STEM).spef: $(PORTRAIT_SPARE_STEM).odb ;

$(PORTRAIT_REPAIR).sha256: $(PORTRAIT_SPARE_STEM).odb FORCE
	$(call stamp,$(PORTRAIT_SPARE_STEM).odb $(PORTRAIT_SPARE_STEM).spef flow/repair.tcl $(ECO_FILES) $(PORTRAIT_LATE_FILES),$(PORTRAIT_SETTINGS_STAMP))

$(PORTRAIT_REPAIR)/$(PORTRAIT_TOP).odb: $(PORTRAIT_REPAIR).sha256
	$(call run_layout_in,flow/repair.tcl,$(PORTRAIT_FLOW),repair,$(PORTRAIT_ENV) \
	  ECO_START_DB=$(PORTRAIT_SPARE_STEM).odb ECO_START_SPEF=$(PORTRAIT_SPARE_STEM).spef ECO_DIR=$(PORTRAIT_REPAIR))

$(PORTRAIT_REPAIR)/$(PORTRAIT_TOP).def $(PORTRAIT_REPAIR)/$(PORTRAIT_TOP).v $(PORTRAIT_REPAIR)/$(PORTRAIT_TOP).spef: \
  $(PORTRAIT_REPAIR)/$(PORTRAIT_TOP).odb ;

$(PORTRAIT_REPAIR)/$(PORTRAIT_TOP).gds: $(PORTRAIT_REPAIR)/$(PORTRAIT_TOP).odb scripts/merge_gds.py
	$(call portrait_gds,$(PORTRAIT_REPAIR)/$(PORTRAIT_TOP).def,$@,repair_gds)

PORTRAIT_FINAL := $(addprefix $(PORTRAIT_STEM).,odb def v spef gds)

$(PORTRAIT_FINAL_DIR)/$(PORTRAIT_TOP).%: $(PORTRAIT_REPAIR)/$(PORTRAIT_TOP).%
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Checks before routing
# ----------------------------------------------------------------------------

portrait-check-floorplan: $(PORTRAIT_FLOW)/3_place.def
	FLOW_DIR=$(PORTRAIT_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) $(PORTRAIT_ENV) python3 scripts/check_floorplan.py

# sign-off's early checks on the placed database, given as DEF
portrait-early: $(PORTRAIT_FLOW)/3_place.def
	signoff run $(PORTRAIT_SIGNOFF) --early $<

# Worst setup paths of the budgeted groups on a placed database at SS and
# 1.000 ns (PATH_FOLDER: a trial's folder or the flow's)
.PHONY: portrait-path-budgets
PATH_FOLDER ?= $(PORTRAIT_FLOW)
portrait-path-budgets:
	$(call run_layout_in,scripts/path_budgets.tcl,$(PATH_FOLDER),path_budgets,$(PORTRAIT_ENV) \
	  PATH_DB=$(PATH_FOLDER)/3_place.odb PATH_REPORT=$(PATH_FOLDER)/reports/path_budgets.txt)
	cat $(PATH_FOLDER)/reports/path_budgets.txt

# ----------------------------------------------------------------------------
# Checks of the final layout
# ----------------------------------------------------------------------------

.PHONY: portrait-check-final portrait-scan-shift portrait-xprop portrait-timing portrait-clock-report
.PHONY: portrait-spare-check portrait-correlate portrait-checks

PORTRAIT_DFT := $(PORTRAIT_DIR)/dft

# Floorplan targets on the final layout, utilization aside
portrait-check-final: $(PORTRAIT_STEM).def
	FLOW_DIR=$(PORTRAIT_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) $(PORTRAIT_ENV) python3 scripts/check_floorplan.py --routed --def $<

# Every chain of the final netlist flushed, and the reset run from all-X
# state on the final netlist
portrait-scan-shift: $(PORTRAIT_FINAL)
	SIMULATE_GATES='$(SIMULATE_GATES)' NETLIST=$(PORTRAIT_STEM).v CELL_LIBERTY='$(CELL_LIBERTY)' \
	DFT_DIR=$(PORTRAIT_DFT) DUT_MODULE=$(PORTRAIT_TOP) tests/scan/run_scan_shift.sh

portrait-xprop: $(PORTRAIT_FINAL)
	SIMULATE='$(SIMULATE_GATES)' XPROP_NETLIST=$(PORTRAIT_STEM).v CELL_LIBERTY='$(CELL_LIBERTY)' DFT_DIR=$(PORTRAIT_DFT) \
	RTL_FILES='$(PORTRAIT_STEM).v rtl/models/fakeregfile_128x64.sv rtl/models/fakeram_256x128.sv' \
	DUT_MODULE=$(PORTRAIT_TOP) tests/xprop/run_xprop.sh

# Both modes at the three corners, one session each, as sign-off times them
PORTRAIT_TIMING_FILES := $(foreach run,func_eco shift,$(foreach corner,$(CLOCK_CORNERS),$(PORTRAIT_FINAL_DIR)/timing/$(run)_$(corner).slack))

portrait-timing: $(PORTRAIT_TIMING_FILES)

$(PORTRAIT_FINAL_DIR)/timing/%.slack: $(PORTRAIT_STEM).odb $(PORTRAIT_STEM).spef flow/timing.tcl $(PORTRAIT_LATE_FILES)
	$(call run_layout_in,flow/timing.tcl,$(PORTRAIT_FLOW),timing_$*,$(PORTRAIT_ENV) THREADS=$(TIMING_THREADS) \
	  TIMING_MODE=$(if $(filter shift,$(call timing_label,$*)),shift,func) TIMING_CORNER=$(call timing_corner,$*) \
	  TIMING_LABEL=$(call timing_label,$*) TIMING_DIR=$(PORTRAIT_FINAL_DIR)/timing \
	  TIMING_DB=$(PORTRAIT_STEM).odb TIMING_SPEF=$(PORTRAIT_STEM).spef)

# The layout's timer against the derivative's last sign-off run
portrait-correlate: portrait-timing
	python3 scripts/correlate.py --layout $(PORTRAIT_FINAL_DIR)/timing --runs func_eco shift \
	  --signoff build/signoff/$(PORTRAIT_TOP) --report $(PORTRAIT_FINAL_DIR)/timing/correlation.rst

# Clock insertion, skew and clock-pin slew per corner and mode
PORTRAIT_CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,func shift,$(PORTRAIT_FINAL_DIR)/reports/clock_report_$(corner)_$(mode).txt))

portrait-clock-report: $(PORTRAIT_CLOCK_REPORTS)
	cat $(PORTRAIT_CLOCK_REPORTS) | tee $(PORTRAIT_FINAL_DIR)/reports/clock_report.txt

$(PORTRAIT_FINAL_DIR)/reports/clock_report_%.txt: $(PORTRAIT_STEM).odb $(PORTRAIT_STEM).spef scripts/clock_report.tcl
	$(call run_layout_in,scripts/clock_report.tcl,$(PORTRAIT_FLOW),clock_report_$*,$(PORTRAIT_ENV) THREADS=$(TIMING_THREADS) \
	  CLOCK_CORNER=$(firstword $(subst _, ,$*)) CLOCK_MODE=$(lastword $(subst _, ,$*)) \
	  CLOCK_STEM=$(PORTRAIT_STEM) CLOCK_DIR=$(PORTRAIT_FINAL_DIR)/reports)

# The spare plan's bars on the derivative's own grid
PORTRAIT_SPARE_ARGS := $(foreach lef,$(SPARE_LEFS),--lef $(lef)) --settings flow/spare_settings.tcl \
                       --min-share 1 --max-share 2 --max-distance 16 --max-p95 12

portrait-spare-check: $(PORTRAIT_FINAL)
	mkdir -p $(PORTRAIT_FINAL_DIR)/check
	python3 scripts/check_spares.py --def $(PORTRAIT_STEM).def $(PORTRAIT_SPARE_ARGS) \
	  --report $(PORTRAIT_FINAL_DIR)/check/spare_check.txt --list $(PORTRAIT_FINAL_DIR)/check/spares.txt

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

.PHONY: portrait-views handoff-portrait
PORTRAIT_VIEWS   := $(PORTRAIT_FINAL_DIR)/views
PORTRAIT_HANDOFF := $(HANDOFF_DIR)/portrait

portrait-views: $(foreach corner,$(VIEW_CORNERS),$(PORTRAIT_VIEWS)/$(PORTRAIT_TOP)_$(corner).lib)

# One session a corner, so that each view holds its own corner's delays
$(PORTRAIT_VIEWS)/$(PORTRAIT_TOP)_%.lib: $(PORTRAIT_STEM).odb $(PORTRAIT_STEM).spef flow/views.tcl
	$(call run_layout_in,flow/views.tcl,$(PORTRAIT_FLOW),views_$*,$(PORTRAIT_ENV) THREADS=$(TIMING_THREADS) \
	  VIEW_CORNER=$* VIEW_DB=$(PORTRAIT_STEM).odb VIEW_SPEF=$(PORTRAIT_STEM).spef VIEW_DIR=$(PORTRAIT_VIEWS))

# Netlist, DEF, GDS, abstract LEF, Liberty and SPEF per corner (one
# extraction serves the three), the constraints of each mode as timed, the
# database and the spare list, all under the derivative's cell name
handoff-portrait: portrait-views $(PORTRAIT_FINAL) portrait-timing portrait-spare-check
	rm -rf $(PORTRAIT_HANDOFF) && mkdir -p $(PORTRAIT_HANDOFF)
	$(foreach kind,def gds v odb,cp $(PORTRAIT_STEM).$(kind) $(PORTRAIT_HANDOFF)/$(PORTRAIT_TOP).$(kind);)
	$(foreach corner,$(VIEW_CORNERS),cp $(PORTRAIT_STEM).spef $(PORTRAIT_HANDOFF)/$(PORTRAIT_TOP)_$(corner).spef;)
	cp $(PORTRAIT_VIEWS)/$(PORTRAIT_TOP).lef $(PORTRAIT_HANDOFF)/
	$(foreach corner,$(VIEW_CORNERS),cp $(PORTRAIT_VIEWS)/$(PORTRAIT_TOP)_$(corner).lib $(PORTRAIT_HANDOFF)/;)
	cp $(PORTRAIT_FINAL_DIR)/timing/func_eco.sdc $(PORTRAIT_HANDOFF)/$(PORTRAIT_TOP)_func.sdc
	cp $(PORTRAIT_FINAL_DIR)/timing/shift.sdc $(PORTRAIT_HANDOFF)/$(PORTRAIT_TOP)_shift.sdc
	cp $(PORTRAIT_FINAL_DIR)/check/spares.txt $(PORTRAIT_FINAL_DIR)/check/spare_check.txt $(PORTRAIT_HANDOFF)/
	mkdir -p $(PORTRAIT_HANDOFF)/repair
	cp flow/repair.tcl $(PORTRAIT_HANDOFF)/repair/round.tcl
	cp flow/portrait/settings.tcl $(PORTRAIT_HANDOFF)/repair/portrait_settings.tcl
	cp eco/repair.tcl eco/settings.tcl $(PORTRAIT_HANDOFF)/repair/
	cp $(PORTRAIT_REPAIR)/before.rpt $(PORTRAIT_REPAIR)/after.rpt $(PORTRAIT_REPAIR)/changes.rpt $(PORTRAIT_HANDOFF)/repair/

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

# The derivative's layout, netlists and GDS against runs/portrait.digest,
# which portrait-digest-file writes from the layout just built
.PHONY: portrait-digest portrait-digest-file
PORTRAIT_DIGEST := runs/portrait.digest
PORTRAIT_DIGEST_FILES := $(foreach kind,def gds v,portrait.$(kind)=$(PORTRAIT_STEM).$(kind)) \
                         portrait_synth.v=$(PORTRAIT_NETLIST)

portrait-digest:
	python3 scripts/layout_digest.py $(PORTRAIT_DIGEST_FILES) --compare $(PORTRAIT_DIGEST)

portrait-digest-file:
	{ echo "# Digests of the portrait derivative's layout, netlist and synthesized netlist,"; \
	  echo "# written by scripts/layout_digest.py (make portrait-digest-file) from the files that"; \
	  echo "# its sign-off runs judged; GDS digests are taken with the stream's time stamps set to zero."; \
	  python3 scripts/layout_digest.py $(PORTRAIT_DIGEST_FILES); } > $(PORTRAIT_DIGEST).new
	mv $(PORTRAIT_DIGEST).new $(PORTRAIT_DIGEST)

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
	@status=0; for case in $(PORTRAIT_CASES); do \
	  name=$${case%%:*}; pattern=$${case#*:}; folder=$(PORTRAIT_DIR)/case_$$name; \
	  $(MAKE) --no-print-directory portrait-floorplan-case-$$name > $(PORTRAIT_DIR)/case_$$name.log 2>&1 && stage=0 || stage=$$?; \
	  if [ $$stage -ne 0 ] && grep -q "floorplan: .*$$pattern" $$folder/logs/floorplan.log \
	    && [ ! -f $$folder/2_floorplan.odb ]; then \
	    echo "PASS portrait floorplan case $$name: $$(grep -o 'floorplan: .*' $$folder/logs/floorplan.log | grep "$$pattern" | head -1)"; \
	  else echo "FAIL portrait floorplan case $$name: the stage did not stop on it"; status=1; fi; \
	done; exit $$status
