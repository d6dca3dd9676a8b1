# ----------------------------------------------------------------------------
# revision_c.mk  Sources, netlist and layout of revision C
# ----------------------------------------------------------------------------

# Revision C is revision B's function with a clock gate in front of each
# macro clock pin and ID 32'h5743_0200, laid out anew in revision A's slot
# (Weidenbach-CMP Block Implementation
# Specification, Section 17). Its sources are revision B's
# copy with eco/revision_c/rtl.patch applied.

REVC_DIR      := build/revision_c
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
REVC_FLOW       := $(REVC_DIR)/flow
REVC_SPARE      := $(REVC_DIR)/spare
REVC_FINAL_DIR  := $(REVC_DIR)/final
REVC_STEM       := $(REVC_FINAL_DIR)/weidenbach_cmp
REVC_SPARE_STEM := $(REVC_SPARE)/weidenbach_cmp
REVC_SIGNOFF    := signoff/weidenbach_cmp_revc.toml
REVC_SETTINGS   := flow/revision_c/settings.tcl
REVC_ENV        := FLOW_SETTINGS=$(REVC_SETTINGS) CORE_PERIOD=1000
REVC_FLOW_FILES := $(REVC_SETTINGS) flow/outline.tcl $(FLOW_FILES)
REVC_LATE_FILES := $(REVC_SETTINGS) $(LATE_FILES)
REVC_STAMP       = LAYOUT_THREADS=$(LAYOUT_THREADS) $(REVC_ENV) $(ROUTER_VERSION)
REVC_FINAL      := $(addprefix $(REVC_STEM).,odb def v spef gds)

.PHONY: revision-c revision-c-floorplan revision-c-place revision-c-route revision-c-final

revision-c: $(REVC_FINAL)
revision-c-floorplan: $(REVC_FLOW)/2_floorplan.odb
revision-c-place: $(REVC_FLOW)/3_place.def
revision-c-route: $(REVC_FLOW)/5_route.odb

$(REVC_FLOW)/1_synth.v: $(REVC_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# Outline, pins and upper grid of the released base database
$(REVC_FLOW)/base_outline.sha256: $(SPARE_STEM).odb FORCE
	$(call stamp,$(SPARE_STEM).odb scripts/base_outline.tcl flow/outline.tcl,$(REVC_STAMP))

$(REVC_FLOW)/base_outline.tcl: $(REVC_FLOW)/base_outline.sha256
	$(call run_layout_in,scripts/base_outline.tcl,$(REVC_FLOW),base_outline,$(REVC_ENV) \
	  OUTLINE_DB=$(SPARE_STEM).odb OUTLINE_FILE=$@)

$(REVC_FLOW)/floorplan.sha256: $(REVC_FLOW)/1_synth.v $(REVC_FLOW)/base_outline.tcl FORCE
	$(call stamp,$(REVC_FLOW)/1_synth.v $(REVC_FLOW)/base_outline.tcl $(SDC_FILES) $(REVC_FLOW_FILES) tools/tools.mk,$(REVC_STAMP))

$(REVC_FLOW)/2_floorplan.odb: $(REVC_FLOW)/floorplan.sha256
	$(call run_layout_in,flow/floorplan.tcl,$(REVC_FLOW),floorplan,$(REVC_ENV))

$(REVC_FLOW)/place.sha256: $(REVC_FLOW)/2_floorplan.odb FORCE
	$(call stamp,$(REVC_FLOW)/2_floorplan.odb $(SDC_FILES) $(REVC_FLOW_FILES) tools/tools.mk,$(REVC_STAMP))

$(REVC_FLOW)/3_place.def: $(REVC_FLOW)/place.sha256
	$(call run_layout_in,flow/place.tcl,$(REVC_FLOW),place,$(REVC_ENV))

$(REVC_FLOW)/cts.sha256: $(REVC_FLOW)/3_place.def FORCE
	$(call stamp,$(REVC_FLOW)/3_place.odb flow/cts.tcl flow/scan_rules.tcl flow/scan_reorder.tcl $(REVC_LATE_FILES),$(REVC_STAMP))

$(REVC_FLOW)/4_cts.odb: $(REVC_FLOW)/cts.sha256
	$(call run_layout_in,flow/cts.tcl,$(REVC_FLOW),cts,$(REVC_ENV))

$(REVC_FLOW)/route.sha256: $(REVC_FLOW)/4_cts.odb FORCE
	$(call stamp,$(REVC_FLOW)/4_cts.odb flow/route.tcl $(REVC_LATE_FILES),$(REVC_STAMP))

$(REVC_FLOW)/5_route.odb: $(REVC_FLOW)/route.sha256
	$(call run_layout_in,flow/route.tcl,$(REVC_FLOW),route,$(REVC_ENV))

$(REVC_FLOW)/final.sha256: $(REVC_FLOW)/5_route.odb FORCE
	$(call stamp,$(REVC_FLOW)/5_route.odb flow/finish.tcl $(REVC_LATE_FILES),$(REVC_STAMP))

$(REVC_FLOW)/6_final.def: $(REVC_FLOW)/final.sha256
	$(call run_layout_in,flow/finish.tcl,$(REVC_FLOW),finish,$(REVC_ENV))

# $(1): DEF, $(2): GDS, $(3): log name
define revision_c_gds
	mkdir -p $(REVC_FLOW)/logs
	$(PYTHON_EXE) scripts/merge_gds.py --def $(1) --tech $(GDS_TECH) --top weidenbach_cmp \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	  --allow-empty '$(GDS_EMPTY)' -o $(2) > $(REVC_FLOW)/logs/$(3).log 2>&1 \
	  || { tail -20 $(REVC_FLOW)/logs/$(3).log; exit 1; }
	tail -1 $(REVC_FLOW)/logs/$(3).log
endef

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

$(REVC_SPARE).sha256: $(REVC_FLOW)/6_final.def FORCE
	$(call stamp,$(REVC_FLOW)/6_final.odb $(REVC_FLOW)/6_final.spef flow/spare.tcl flow/spare_settings.tcl $(REVC_LATE_FILES),$(REVC_STAMP))

$(REVC_SPARE_STEM).odb: $(REVC_SPARE).sha256
	$(call run_layout_in,flow/spare.tcl,$(REVC_FLOW),spare,$(REVC_ENV) SPARE_DIR=$(REVC_SPARE))

$(REVC_SPARE_STEM).def $(REVC_SPARE_STEM).v $(REVC_SPARE_STEM).spef: $(REVC_SPARE_STEM).odb ;

# A repair round on the spare stage's database, as the portrait's, writes
# the final layout
REVC_REPAIR := $(REVC_DIR)/repair

$(REVC_REPAIR).sha256: $(REVC_SPARE_STEM).odb FORCE
	$(call stamp,$(REVC_SPARE_STEM).odb $(REVC_SPARE_STEM).spef flow/repair.tcl $(ECO_FILES) $(REVC_LATE_FILES),$(REVC_STAMP))

$(REVC_REPAIR)/weidenbach_cmp.odb: $(REVC_REPAIR).sha256
	$(call run_layout_in,flow/repair.tcl,$(REVC_FLOW),repair,$(REVC_ENV) \
	  ECO_START_DB=$(REVC_SPARE_STEM).odb ECO_START_SPEF=$(REVC_SPARE_STEM).spef ECO_DIR=$(REVC_REPAIR))

$(REVC_REPAIR)/weidenbach_cmp.def $(REVC_REPAIR)/weidenbach_cmp.v $(REVC_REPAIR)/weidenbach_cmp.spef: \
  $(REVC_REPAIR)/weidenbach_cmp.odb ;

$(REVC_REPAIR)/weidenbach_cmp.gds: $(REVC_REPAIR)/weidenbach_cmp.odb scripts/merge_gds.py
	$(call revision_c_gds,$(REVC_REPAIR)/weidenbach_cmp.def,$@,repair_gds)

$(REVC_FINAL_DIR)/weidenbach_cmp.%: $(REVC_REPAIR)/weidenbach_cmp.%
	mkdir -p $(@D)
	cp $< $@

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
	@folder=$(REVC_DIR)/case_one_site; \
	  $(MAKE) --no-print-directory revision-c-floorplan-case-run > $(REVC_DIR)/case_one_site.log 2>&1 && stage=0 || stage=$$?; \
	  if [ $$stage -ne 0 ] && grep -q 'floorplan: die differs from the slot' $$folder/logs/floorplan.log \
	    && [ ! -f $$folder/2_floorplan.odb ]; then \
	    echo "PASS revision C floorplan case: $$(grep -o 'floorplan: die differs.*' $$folder/logs/floorplan.log | head -1)"; \
	  else echo "FAIL revision C floorplan case: the stage did not stop on a core one site wider"; exit 1; fi

# ----------------------------------------------------------------------------
# Checks of the final layout
# ----------------------------------------------------------------------------

.PHONY: revision-c-check-floorplan revision-c-check-final revision-c-timing revision-c-clock-report
.PHONY: revision-c-spare-check revision-c-correlate revision-c-early

revision-c-check-floorplan: $(REVC_FLOW)/3_place.def
	FLOW_DIR=$(REVC_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) $(REVC_ENV) python3 scripts/check_floorplan.py

revision-c-check-final: $(REVC_STEM).def
	FLOW_DIR=$(REVC_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) $(REVC_ENV) python3 scripts/check_floorplan.py --routed --def $<

# sign-off's early checks on the placed database, given as DEF
revision-c-early: $(REVC_FLOW)/3_place.def
	signoff run $(REVC_SIGNOFF) --early $<

# Both modes at the three corners, one session each, as sign-off times them
REVC_TIMING_FILES := $(foreach run,func_eco shift,$(foreach corner,$(CLOCK_CORNERS),$(REVC_FINAL_DIR)/timing/$(run)_$(corner).slack))

revision-c-timing: $(REVC_TIMING_FILES)

$(REVC_FINAL_DIR)/timing/%.slack: $(REVC_STEM).odb $(REVC_STEM).spef flow/timing.tcl $(REVC_LATE_FILES)
	$(call run_layout_in,flow/timing.tcl,$(REVC_FLOW),timing_$*,$(REVC_ENV) THREADS=$(TIMING_THREADS) \
	  TIMING_MODE=$(if $(filter shift,$(call timing_label,$*)),shift,func) TIMING_CORNER=$(call timing_corner,$*) \
	  TIMING_LABEL=$(call timing_label,$*) TIMING_DIR=$(REVC_FINAL_DIR)/timing \
	  TIMING_DB=$(REVC_STEM).odb TIMING_SPEF=$(REVC_STEM).spef)

# The layout's timer against revision C's last sign-off run
revision-c-correlate: revision-c-timing
	python3 scripts/correlate.py --layout $(REVC_FINAL_DIR)/timing --runs func_eco shift \
	  --signoff build/signoff/weidenbach_cmp_revc --report $(REVC_FINAL_DIR)/timing/correlation.rst

# Clock insertion, skew and clock-pin slew per corner and mode, with every
# macro clock pin and macro gate
REVC_CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,func shift,$(REVC_FINAL_DIR)/reports/clock_report_$(corner)_$(mode).txt))

revision-c-clock-report: $(REVC_CLOCK_REPORTS)
	cat $(REVC_CLOCK_REPORTS) | tee $(REVC_FINAL_DIR)/reports/clock_report.txt

$(REVC_FINAL_DIR)/reports/clock_report_%.txt: $(REVC_STEM).odb $(REVC_STEM).spef scripts/clock_report.tcl
	$(call run_layout_in,scripts/clock_report.tcl,$(REVC_FLOW),clock_report_$*,$(REVC_ENV) THREADS=$(TIMING_THREADS) \
	  CLOCK_CORNER=$(firstword $(subst _, ,$*)) CLOCK_MODE=$(lastword $(subst _, ,$*)) \
	  CLOCK_STEM=$(REVC_STEM) CLOCK_DIR=$(REVC_FINAL_DIR)/reports)

# The spare plan's bars, as on the base
revision-c-spare-check: $(REVC_FINAL)
	mkdir -p $(REVC_FINAL_DIR)/check
	python3 scripts/check_spares.py --def $(REVC_STEM).def $(SPARE_CHECK_ARGS) \
	  --report $(REVC_FINAL_DIR)/check/spare_check.txt --list $(REVC_FINAL_DIR)/check/spares.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: revision-c-views handoff-revision-c
REVC_VIEWS   := $(REVC_FINAL_DIR)/views
REVC_HANDOFF := $(HANDOFF_DIR)/revision_c

revision-c-views: $(foreach corner,$(VIEW_CORNERS),$(REVC_VIEWS)/weidenbach_cmp_$(corner).lib)

# One session a corner, so that each view holds its own corner's delays
$(REVC_VIEWS)/weidenbach_cmp_%.lib: $(REVC_STEM).odb $(REVC_STEM).spef flow/views.tcl
	$(call run_layout_in,flow/views.tcl,$(REVC_FLOW),views_$*,$(REVC_ENV) THREADS=$(TIMING_THREADS) \
	  VIEW_CORNER=$* VIEW_DB=$(REVC_STEM).odb VIEW_SPEF=$(REVC_STEM).spef VIEW_DIR=$(REVC_VIEWS))

# The views of revision A's slot under the block's cell name, the spare
# list, the repair round and revision C's sources as plain files
handoff-revision-c: revision-c-views $(REVC_FINAL) revision-c-timing revision-c-spare-check $(REVC_DIR)/rtl.applied
	$(call handoff_set,$(REVC_HANDOFF),$(REVC_STEM),$(REVC_VIEWS),$(REVC_FINAL_DIR)/timing,func_eco)
	cp $(REVC_STEM).odb $(REVC_HANDOFF)/weidenbach_cmp.odb
	cp $(REVC_FINAL_DIR)/check/spares.txt $(REVC_FINAL_DIR)/check/spare_check.txt $(REVC_HANDOFF)/
	mkdir -p $(REVC_HANDOFF)/repair $(REVC_HANDOFF)/rtl/models
	cp flow/repair.tcl $(REVC_HANDOFF)/repair/round.tcl
	cp flow/revision_c/settings.tcl $(REVC_HANDOFF)/repair/revision_c_settings.tcl
	cp eco/repair.tcl eco/settings.tcl $(REVC_HANDOFF)/repair/
	cp $(REVC_REPAIR)/before.rpt $(REVC_REPAIR)/after.rpt $(REVC_REPAIR)/changes.rpt $(REVC_HANDOFF)/repair/
	cp $(REVC_RTL) $(REVC_HANDOFF)/rtl/
	cp $(filter %/models/fakeregfile_128x64.sv %/models/fakeram_256x128.sv,$(REVC_SIM_RTL)) $(REVC_HANDOFF)/rtl/models/

# ----------------------------------------------------------------------------
# Picture and digest
# ----------------------------------------------------------------------------

# The routed layout with the twenty macro gates (red), the leaf buffers of
# the macro pins behind them (orange) and the branches between them
.PHONY: revision-c-picture revision-c-digest revision-c-digest-file
revision-c-picture: $(REVC_STEM).def scripts/render_gates.py
	python3 scripts/render_gates.py --def $(REVC_STEM).def $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	  --gates 20 --output doc/images/revision_c.png

# Revision C's layout, netlist and synthesized netlist against
# runs/revision-c.digest, which revision-c-digest-file writes
REVC_DIGEST       := runs/revision-c.digest
REVC_DIGEST_FILES := $(foreach kind,def gds v,revision_c.$(kind)=$(REVC_STEM).$(kind)) \
                     revision_c_synth.v=$(REVC_NETLIST)

revision-c-digest:
	python3 scripts/layout_digest.py $(REVC_DIGEST_FILES) --compare $(REVC_DIGEST)

revision-c-digest-file:
	{ echo "# Digests of revision C's layout, netlist and synthesized netlist, written by"; \
	  echo "# scripts/layout_digest.py (make revision-c-digest-file) from the files that its sign-off"; \
	  echo "# runs judged; GDS digests are taken with the stream's time stamps set to zero."; \
	  python3 scripts/layout_digest.py $(REVC_DIGEST_FILES); } > $(REVC_DIGEST).new
	mv $(REVC_DIGEST).new $(REVC_DIGEST)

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

$(REVC_FINAL_DIR)/reports/gate_timing_%.txt: $(REVC_STEM).odb $(REVC_STEM).spef scripts/gate_timing.tcl
	mkdir -p $(@D)
	$(call run_layout_in,scripts/gate_timing.tcl,$(REVC_FLOW),gate_timing_$*,$(REVC_ENV) THREADS=$(TIMING_THREADS) \
	  GATE_CORNER=$* GATE_DB=$(REVC_STEM).odb GATE_SPEF=$(REVC_STEM).spef GATE_REPORT=$@)
