# ----------------------------------------------------------------------------
# six.mk  Sources, netlist and layout of the six-lane derivative
# ----------------------------------------------------------------------------

# weidenbach_cmp_six is revision C with BLEND_CHANNELS = 6, ID 32'h5736_0200
# and its own cell name, laid out anew in its own outline at 1.000 ns
# (Weidenbach-CMP Block Implementation
# Specification, Section 18). Its sources are revision C's
# copy with eco/six/rtl.patch applied.

SIX_TOP        := weidenbach_cmp_six
SIX_CHANNELS   := 6
SIX_DIR        := build/six
SIX_PATCHES    := eco/six
SIX_RTL        := $(patsubst rtl/%,$(SIX_DIR)/rtl/%,$(SYNTH_RTL))
SIX_SIM_RTL    := $(patsubst rtl/%,$(SIX_DIR)/rtl/%,$(RTL_FILES))
SIX_SYNTH_DIR  := $(SIX_DIR)/synth
SIX_NETLIST    := $(SIX_SYNTH_DIR)/$(SIX_TOP).v

# Registers of trial synthesis S6, the check's reference
SIX_REGISTERS  := 6223

.PHONY: six-sources six-synth six-synth-check six-synth-case

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

six-sources: $(SIX_DIR)/rtl.applied

$(SIX_DIR)/rtl.sha256: $(REVC_DIR)/rtl.applied FORCE
	$(call stamp,$(REVC_RTL) $(REVC_DIR)/rtl/models/fakeregfile_128x64.sv $(REVC_DIR)/rtl/models/fakeram_256x128.sv \
	  $(SIX_PATCHES)/rtl.patch scripts/apply_revision.sh,)

$(SIX_DIR)/rtl.applied: $(SIX_DIR)/rtl.sha256
	cd $(REVC_DIR) && $(CURDIR)/scripts/apply_revision.sh rtl $(CURDIR)/$(SIX_PATCHES)/rtl.patch $(CURDIR)/$(SIX_DIR)
	cp $< $@

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# The lane count and the top go to synthesis from here, not from the RTL's
# default, and the step stops on a netlist with eight blending lanes
six-synth: $(SIX_NETLIST)

$(SIX_SYNTH_DIR)/inputs.sha256: $(SIX_DIR)/rtl.applied FORCE
	$(call stamp,$(SIX_RTL) $(SYNTH_SCRIPT) tools/tools.mk constraints/func.sdc constraints/clocks.tcl constraints/interfaces.tcl \
	  scripts/check_lanes.py,BLEND_CHANNELS=$(SIX_CHANNELS) SYNTH_TOP=$(SIX_TOP) $(SYNTHESIS_VERSION))

$(SIX_NETLIST): SYNTH_DIR      := $(SIX_SYNTH_DIR)
$(SIX_NETLIST): SYNTH_RTL      := $(SIX_RTL)
$(SIX_NETLIST): SYNTH_TOP      := $(SIX_TOP)
$(SIX_NETLIST): BLEND_CHANNELS := $(SIX_CHANNELS)
$(SIX_NETLIST): $(SIX_SYNTH_DIR)/inputs.sha256
	$(run_synthesis)
	python3 scripts/check_lanes.py $@ --registers $(SIX_SYNTH_DIR)/registers.tsv \
	  --blend-channels $(SIX_CHANNELS) --expected-registers $(SIX_REGISTERS) || { rm -f $@; exit 1; }

# The step must stop on the derivative's RTL built with eight lanes, as a
# rule that took the lane count from the block's default would build it. The
# case runs as a make call of its own, whose failure the check expects.
SIX_CASE_DIR := $(SIX_DIR)/synth_eight

.PHONY: six-synth-case-run
six-synth-case-run: SYNTH_DIR      := $(SIX_CASE_DIR)
six-synth-case-run: SYNTH_RTL      := $(SIX_RTL)
six-synth-case-run: SYNTH_TOP      := $(SIX_TOP)
six-synth-case-run: BLEND_CHANNELS := 8
six-synth-case-run: $(SIX_DIR)/rtl.applied
	rm -rf $(SIX_CASE_DIR) && mkdir -p $(SIX_CASE_DIR)
	$(run_synthesis)
	python3 scripts/check_lanes.py $(SIX_CASE_DIR)/$(SIX_TOP).v --registers $(SIX_CASE_DIR)/registers.tsv \
	  --blend-channels $(SIX_CHANNELS) --expected-registers $(SIX_REGISTERS)

six-synth-case: $(SIX_DIR)/rtl.applied scripts/check_lanes.py
	@$(MAKE) --no-print-directory six-synth-case-run > $(SIX_DIR)/synth_eight.log 2>&1 && stage=0 || stage=$$?; \
	  grep 'check_lanes' $(SIX_DIR)/synth_eight.log; \
	  if [ $$stage -ne 0 ] && grep -q '^FAIL check_lanes: lane 6 holds [0-9]* blend registers' $(SIX_DIR)/synth_eight.log; then \
	    echo "PASS six synthesis case: the step stops on eight blending lanes"; \
	  else echo "FAIL six synthesis case: the step did not stop on eight blending lanes"; exit 1; fi

# ----------------------------------------------------------------------------
# Bench and proofs
# ----------------------------------------------------------------------------

include tests/six/bench.mk
include flow/six/proofs.mk

# ----------------------------------------------------------------------------
# Layout through global placement
# ----------------------------------------------------------------------------

SIX_FLOW       := $(SIX_DIR)/flow
SIX_SETTINGS   := flow/six/settings.tcl
SIX_ENV        := FLOW_SETTINGS=$(SIX_SETTINGS) CORE_PERIOD=1000
SIX_FLOW_FILES := $(SIX_SETTINGS) flow/six/trim_rows.tcl flow/six/floorplan_check.tcl $(FLOW_FILES)
SIX_STAMP       = LAYOUT_THREADS=$(LAYOUT_THREADS) $(SIX_ENV) $(ROUTER_VERSION)

.PHONY: six-floorplan six-place

six-floorplan: $(SIX_FLOW)/2_floorplan.odb
six-place: $(SIX_FLOW)/3_place.def

$(SIX_FLOW)/1_synth.v: $(SIX_NETLIST)
	mkdir -p $(@D)
	cp $< $@

# The floorplan stage, the short row pieces cut, then the stops on the
# outline, the keep-out and the tap rule, which write the floorplan only
# where none fails. $(1): flow folder, $(2): settings
define six_floorplan
	rm -f $(1)/2_floorplan.odb $(1)/2_0_floorplan.odb $(1)/2_1_trimmed.odb
	$(call run_layout_in,flow/floorplan.tcl,$(1),floorplan,$(SIX_ENV) $(2))
	mv $(1)/2_floorplan.odb $(1)/2_0_floorplan.odb
	$(call run_layout_in,flow/six/trim_rows.tcl,$(1),trim_rows,$(SIX_ENV) $(2))
	grep '^trim rows:' $(1)/logs/trim_rows.log
	$(call run_layout_in,flow/six/floorplan_check.tcl,$(1),floorplan_check,$(SIX_ENV) $(2))
	grep '^floorplan check:' $(1)/logs/floorplan_check.log
endef

$(SIX_FLOW)/floorplan.sha256: $(SIX_FLOW)/1_synth.v FORCE
	$(call stamp,$(SIX_FLOW)/1_synth.v $(SDC_FILES) $(SIX_FLOW_FILES) tools/tools.mk,$(SIX_STAMP))

$(SIX_FLOW)/2_floorplan.odb: $(SIX_FLOW)/floorplan.sha256
	$(call six_floorplan,$(SIX_FLOW),)

$(SIX_FLOW)/place.sha256: $(SIX_FLOW)/2_floorplan.odb FORCE
	$(call stamp,$(SIX_FLOW)/2_floorplan.odb $(SDC_FILES) $(SIX_FLOW_FILES) tools/tools.mk,$(SIX_STAMP))

$(SIX_FLOW)/3_place.def: $(SIX_FLOW)/place.sha256
	$(call run_layout_in,flow/place.tcl,$(SIX_FLOW),place,$(SIX_ENV))

# An arrangement trial: floorplan and placement with the overrides of
# flow/six/trials/NAME.tcl, in a folder of its own (make six-trial-NAME)
six-trial-%: $(SIX_FLOW)/1_synth.v flow/six/trials/%.tcl
	rm -rf $(SIX_DIR)/trial_$* && mkdir -p $(SIX_DIR)/trial_$*
	cp $(SIX_FLOW)/1_synth.v $(SIX_DIR)/trial_$*/
	$(call six_floorplan,$(SIX_DIR)/trial_$*,SIX_CASE=flow/six/trials/$*.tcl)
	$(call run_layout_in,flow/place.tcl,$(SIX_DIR)/trial_$*,place,$(SIX_ENV) SIX_CASE=flow/six/trials/$*.tcl)
	cat $(SIX_DIR)/trial_$*/reports/3_place_summary.rpt

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

# The tree stage builds the tree and hangs the macro clock pins on it as in
# revision C. A second step then brings every gated branch to its lead and
# repairs again, and it stops where a macro lead misses its aim by more
# than 10 ps, so that no early write clock reaches routing.
SIX_LATE_FILES := $(SIX_SETTINGS) $(LATE_FILES)

.PHONY: six-cts six-route six-final
six-cts: $(SIX_FLOW)/4_cts.odb
six-route: $(SIX_FLOW)/5_route.odb
six-final: $(SIX_FLOW)/6_final.def

$(SIX_FLOW)/cts.sha256: $(SIX_FLOW)/3_place.def FORCE
	$(call stamp,$(SIX_FLOW)/3_place.odb flow/cts.tcl flow/scan_rules.tcl flow/scan_reorder.tcl $(SIX_LATE_FILES),$(SIX_STAMP))

$(SIX_FLOW)/4_0_tree.odb: $(SIX_FLOW)/cts.sha256
	$(call run_layout_in,flow/cts.tcl,$(SIX_FLOW),cts,$(SIX_ENV))
	mv $(SIX_FLOW)/4_cts.odb $@

$(SIX_FLOW)/leads.sha256: $(SIX_FLOW)/4_0_tree.odb FORCE
	$(call stamp,$(SIX_FLOW)/4_0_tree.odb flow/six/leads.tcl $(SIX_LATE_FILES),$(SIX_STAMP))

$(SIX_FLOW)/4_cts.odb: $(SIX_FLOW)/leads.sha256
	$(call run_layout_in,flow/six/leads.tcl,$(SIX_FLOW),leads,$(SIX_ENV))
	grep '^clock leads:' $(SIX_FLOW)/logs/leads.log | tail -3

$(SIX_FLOW)/route.sha256: $(SIX_FLOW)/4_cts.odb FORCE
	$(call stamp,$(SIX_FLOW)/4_cts.odb flow/route.tcl $(SIX_LATE_FILES),$(SIX_STAMP))

$(SIX_FLOW)/5_route.odb: $(SIX_FLOW)/route.sha256
	$(call run_layout_in,flow/route.tcl,$(SIX_FLOW),route,$(SIX_ENV))

$(SIX_FLOW)/final.sha256: $(SIX_FLOW)/5_route.odb FORCE
	$(call stamp,$(SIX_FLOW)/5_route.odb flow/finish.tcl $(SIX_LATE_FILES),$(SIX_STAMP))

$(SIX_FLOW)/6_final.def: $(SIX_FLOW)/final.sha256
	$(call run_layout_in,flow/finish.tcl,$(SIX_FLOW),finish,$(SIX_ENV))

$(SIX_FLOW)/6_final.odb $(SIX_FLOW)/6_final.spef $(SIX_FLOW)/6_final.v: $(SIX_FLOW)/6_final.def ;

# The via cells take the derivative's name as a prefix, as the portrait's
# do, since the other designs' GDS hold via cells of the same names.
# $(1): DEF, $(2): GDS, $(3): log name
define six_gds
	mkdir -p $(SIX_FLOW)/logs
	$(PYTHON_EXE) scripts/merge_gds.py --def $(1) --tech $(GDS_TECH) --top $(SIX_TOP) \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	  --allow-empty '$(GDS_EMPTY)' --via-prefix $(SIX_TOP)_ -o $(2) > $(SIX_FLOW)/logs/$(3).log 2>&1 \
	  || { tail -20 $(SIX_FLOW)/logs/$(3).log; exit 1; }
	tail -1 $(SIX_FLOW)/logs/$(3).log
endef

# ----------------------------------------------------------------------------
# Spare cells and the repair round
# ----------------------------------------------------------------------------

SIX_SPARE       := $(SIX_DIR)/spare
SIX_SPARE_STEM  := $(SIX_SPARE)/$(SIX_TOP)
SIX_REPAIR      := $(SIX_DIR)/repair
SIX_FINAL_DIR   := $(SIX_DIR)/final
SIX_STEM        := $(SIX_FINAL_DIR)/$(SIX_TOP)
SIX_FINAL       := $(addprefix $(SIX_STEM).,odb def v spef gds)
SIX_SIGNOFF     := signoff/$(SIX_TOP).toml

.PHONY: six
six: $(SIX_FINAL) $(SIX_DIR)/tb.applied

$(SIX_SPARE).sha256: $(SIX_FLOW)/6_final.def FORCE
	$(call stamp,$(SIX_FLOW)/6_final.odb $(SIX_FLOW)/6_final.spef flow/spare.tcl flow/six/spare_settings.tcl $(SIX_LATE_FILES),$(SIX_STAMP))

$(SIX_SPARE_STEM).odb: $(SIX_SPARE).sha256
	$(call run_layout_in,flow/spare.tcl,$(SIX_FLOW),spare,$(SIX_ENV) SPARE_DIR=$(SIX_SPARE))

$(SIX_SPARE_STEM).def $(SIX_SPARE_STEM).v $(SIX_SPARE_STEM).spef: $(SIX_SPARE_STEM).odb ;

$(SIX_REPAIR).sha256: $(SIX_SPARE_STEM).odb FORCE
	$(call stamp,$(SIX_SPARE_STEM).odb $(SIX_SPARE_STEM).spef flow/repair.tcl $(ECO_FILES) $(SIX_LATE_FILES),$(SIX_STAMP))

$(SIX_REPAIR)/$(SIX_TOP).odb: $(SIX_REPAIR).sha256
	$(call run_layout_in,flow/repair.tcl,$(SIX_FLOW),repair,$(SIX_ENV) \
	  ECO_START_DB=$(SIX_SPARE_STEM).odb ECO_START_SPEF=$(SIX_SPARE_STEM).spef ECO_DIR=$(SIX_REPAIR))

$(SIX_REPAIR)/$(SIX_TOP).def $(SIX_REPAIR)/$(SIX_TOP).v $(SIX_REPAIR)/$(SIX_TOP).spef: $(SIX_REPAIR)/$(SIX_TOP).odb ;

$(SIX_REPAIR)/$(SIX_TOP).gds: $(SIX_REPAIR)/$(SIX_TOP).odb scripts/merge_gds.py
	$(call six_gds,$(SIX_REPAIR)/$(SIX_TOP).def,$@,repair_gds)

$(SIX_FINAL_DIR)/$(SIX_TOP).%: $(SIX_REPAIR)/$(SIX_TOP).%
	mkdir -p $(@D)
	cp $< $@

# ----------------------------------------------------------------------------
# Checks before routing
# ----------------------------------------------------------------------------

.PHONY: six-check-floorplan six-early six-path-budgets

six-check-floorplan: $(SIX_FLOW)/3_place.def
	FLOW_DIR=$(SIX_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) $(SIX_ENV) python3 scripts/check_floorplan.py

# sign-off's early checks on the placed database, given as DEF
six-early: $(SIX_FLOW)/3_place.def
	signoff run $(SIX_SIGNOFF) --early $<

six-path-budgets: $(SIX_FLOW)/3_place.def
	$(call run_layout_in,scripts/path_budgets.tcl,$(SIX_FLOW),path_budgets,$(SIX_ENV) \
	  PATH_DB=$(SIX_FLOW)/3_place.odb PATH_REPORT=$(SIX_FLOW)/reports/path_budgets.txt)
	cat $(SIX_FLOW)/reports/path_budgets.txt

# ----------------------------------------------------------------------------
# Floorplan stop cases
# ----------------------------------------------------------------------------

# The floorplan stage must stop on each case of flow/six/cases: an outline
# off its aspect, a table row within 1 um of the keep-out, a table channel
# under the tap rule and row pieces under it. Each case runs as a make call
# of its own, whose failure the check expects.
.PHONY: six-floorplan-cases
SIX_CASES := aspect:is.*off keepout:west.of.the.keep-out,.under tap_rule:under.the.tap.rule row_piece:row.pieces.under

six-floorplan-case-%: $(SIX_FLOW)/1_synth.v flow/six/cases/%.tcl
	rm -rf $(SIX_DIR)/case_$* && mkdir -p $(SIX_DIR)/case_$*
	cp $(SIX_FLOW)/1_synth.v $(SIX_DIR)/case_$*/
	$(call six_floorplan,$(SIX_DIR)/case_$*,SIX_CASE=flow/six/cases/$*.tcl)

six-floorplan-cases: $(SIX_FLOW)/1_synth.v $(wildcard flow/six/cases/*.tcl)
	@status=0; for case in $(SIX_CASES); do \
	  name=$${case%%:*}; pattern=$${case#*:}; folder=$(SIX_DIR)/case_$$name; \
	  $(MAKE) --no-print-directory six-floorplan-case-$$name > $(SIX_DIR)/case_$$name.log 2>&1 && stage=0 || stage=$$?; \
	  if [ $$stage -ne 0 ] && grep -q "floorplan check: .*$$pattern" $$folder/logs/floorplan_check.log \
	    && [ ! -f $$folder/2_floorplan.odb ]; then \
	    echo "PASS six floorplan case $$name: $$(grep -o 'floorplan check: .*' $$folder/logs/floorplan_check.log | grep "$$pattern" | head -1)"; \
	  else echo "FAIL six floorplan case $$name: the stage did not stop"; status=1; fi; \
	done; exit $$status

# ----------------------------------------------------------------------------
# Checks of the final layout
# ----------------------------------------------------------------------------

.PHONY: six-check-final six-timing six-correlate six-clock-report six-spare-check six-checks

six-check-final: $(SIX_STEM).def
	FLOW_DIR=$(SIX_FLOW) PLATFORM_DIR=$(PLATFORM_DIR) $(SIX_ENV) python3 scripts/check_floorplan.py --routed --def $<

# Both modes at the three corners, one session each, as sign-off times them
SIX_TIMING_FILES := $(foreach run,func_eco shift,$(foreach corner,$(CLOCK_CORNERS),$(SIX_FINAL_DIR)/timing/$(run)_$(corner).slack))

six-timing: $(SIX_TIMING_FILES)

$(SIX_FINAL_DIR)/timing/%.slack: $(SIX_STEM).odb $(SIX_STEM).spef flow/timing.tcl $(SIX_LATE_FILES)
	$(call run_layout_in,flow/timing.tcl,$(SIX_FLOW),timing_$*,$(SIX_ENV) THREADS=$(TIMING_THREADS) \
	  TIMING_MODE=$(if $(filter shift,$(call timing_label,$*)),shift,func) TIMING_CORNER=$(call timing_corner,$*) \
	  TIMING_LABEL=$(call timing_label,$*) TIMING_DIR=$(SIX_FINAL_DIR)/timing \
	  TIMING_DB=$(SIX_STEM).odb TIMING_SPEF=$(SIX_STEM).spef)

# The layout's timer against the derivative's last sign-off run
six-correlate: six-timing
	python3 scripts/correlate.py --layout $(SIX_FINAL_DIR)/timing --runs func_eco shift \
	  --signoff build/signoff/$(SIX_TOP) --report $(SIX_FINAL_DIR)/timing/correlation.rst

# Clock insertion, skew and clock-pin slew per corner and mode, with every
# macro clock pin and macro gate
SIX_CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,func shift,$(SIX_FINAL_DIR)/reports/clock_report_$(corner)_$(mode).txt))

six-clock-report: $(SIX_CLOCK_REPORTS)
	cat $(SIX_CLOCK_REPORTS) | tee $(SIX_FINAL_DIR)/reports/clock_report.txt

$(SIX_FINAL_DIR)/reports/clock_report_%.txt: $(SIX_STEM).odb $(SIX_STEM).spef scripts/clock_report.tcl
	$(call run_layout_in,scripts/clock_report.tcl,$(SIX_FLOW),clock_report_$*,$(SIX_ENV) THREADS=$(TIMING_THREADS) \
	  CLOCK_CORNER=$(firstword $(subst _, ,$*)) CLOCK_MODE=$(lastword $(subst _, ,$*)) \
	  CLOCK_STEM=$(SIX_STEM) CLOCK_DIR=$(SIX_FINAL_DIR)/reports)

# The spare plan's bars on the derivative's own grid
SIX_SPARE_ARGS := $(foreach lef,$(SPARE_LEFS),--lef $(lef)) --settings flow/spare_settings.tcl \
                  --min-share 1 --max-share 2 --max-distance 16 --max-p95 12

# Spare distances of the grids tried, on the routed layout before the spare
# stage, with grid points placed by the spare stage's rule
SIX_SPARE_GRIDS := 17,19,8,12.66 16,19,10.5,12.66 16,18,10.5,12.66 16,19,9,12.66

.PHONY: six-spare-grid
six-spare-grid: $(SIX_FLOW)/6_final.def scripts/spare_grid.py
	python3 scripts/spare_grid.py --def $< $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	  $(foreach grid,$(SIX_SPARE_GRIDS),--grid $(grid))

six-spare-check: $(SIX_FINAL)
	mkdir -p $(SIX_FINAL_DIR)/check
	python3 scripts/check_spares.py --def $(SIX_STEM).def $(SIX_SPARE_ARGS) \
	  --report $(SIX_FINAL_DIR)/check/spare_check.txt --list $(SIX_FINAL_DIR)/check/spares.txt

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

.PHONY: six-views handoff-six
SIX_VIEWS   := $(SIX_FINAL_DIR)/views
SIX_HANDOFF := $(HANDOFF_DIR)/six

six-views: $(foreach corner,$(VIEW_CORNERS),$(SIX_VIEWS)/$(SIX_TOP)_$(corner).lib)

# One session a corner, so that each view holds its own corner's delays
$(SIX_VIEWS)/$(SIX_TOP)_%.lib: $(SIX_STEM).odb $(SIX_STEM).spef flow/views.tcl
	$(call run_layout_in,flow/views.tcl,$(SIX_FLOW),views_$*,$(SIX_ENV) THREADS=$(TIMING_THREADS) \
	  VIEW_CORNER=$* VIEW_DB=$(SIX_STEM).odb VIEW_SPEF=$(SIX_STEM).spef VIEW_DIR=$(SIX_VIEWS))

# Netlist, DEF, GDS, abstract LEF, Liberty and SPEF per corner, the
# constraints of each mode as timed, the spare list, the repair round and
# the derivative's sources, all under its cell name
handoff-six: six-views $(SIX_FINAL) six-timing six-spare-check $(SIX_DIR)/rtl.applied
	rm -rf $(SIX_HANDOFF) && mkdir -p $(SIX_HANDOFF)
	$(foreach kind,def gds v odb,cp $(SIX_STEM).$(kind) $(SIX_HANDOFF)/$(SIX_TOP).$(kind);)
	$(foreach corner,$(VIEW_CORNERS),cp $(SIX_STEM).spef $(SIX_HANDOFF)/$(SIX_TOP)_$(corner).spef;)
	cp $(SIX_VIEWS)/$(SIX_TOP).lef $(SIX_HANDOFF)/
	$(foreach corner,$(VIEW_CORNERS),cp $(SIX_VIEWS)/$(SIX_TOP)_$(corner).lib $(SIX_HANDOFF)/;)
	cp $(SIX_FINAL_DIR)/timing/func_eco.sdc $(SIX_HANDOFF)/$(SIX_TOP)_func.sdc
	cp $(SIX_FINAL_DIR)/timing/shift.sdc $(SIX_HANDOFF)/$(SIX_TOP)_shift.sdc
	cp $(SIX_FINAL_DIR)/check/spares.txt $(SIX_FINAL_DIR)/check/spare_check.txt $(SIX_HANDOFF)/
	mkdir -p $(SIX_HANDOFF)/repair $(SIX_HANDOFF)/rtl/models
	cp flow/repair.tcl $(SIX_HANDOFF)/repair/round.tcl
	cp flow/six/settings.tcl $(SIX_HANDOFF)/repair/six_settings.tcl
	cp eco/repair.tcl eco/settings.tcl $(SIX_HANDOFF)/repair/
	cp $(SIX_REPAIR)/before.rpt $(SIX_REPAIR)/after.rpt $(SIX_REPAIR)/changes.rpt $(SIX_HANDOFF)/repair/
	cp $(SIX_RTL) $(SIX_HANDOFF)/rtl/
	cp $(filter %/models/fakeregfile_128x64.sv %/models/fakeram_256x128.sv,$(SIX_SIM_RTL)) $(SIX_HANDOFF)/rtl/models/

# ----------------------------------------------------------------------------
# Picture and digest
# ----------------------------------------------------------------------------

# The routed layout with the twenty macro gates (red), the leaf buffers of
# the macro pins behind them (orange) and the branches between them
.PHONY: six-picture six-digest six-digest-file
six-picture: $(SIX_STEM).def scripts/render_gates.py
	python3 scripts/render_gates.py --def $(SIX_STEM).def $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	  --gates 20 --output doc/images/six.png

SIX_DIGEST       := runs/six.digest
SIX_DIGEST_FILES := $(foreach kind,def gds v,six.$(kind)=$(SIX_STEM).$(kind)) six_synth.v=$(SIX_NETLIST)

six-digest:
	python3 scripts/layout_digest.py $(SIX_DIGEST_FILES) --compare $(SIX_DIGEST)

six-digest-file:
	{ echo "# Digests of the six-lane derivative's layout, netlist and synthesized netlist,"; \
	  echo "# written by scripts/layout_digest.py (make six-digest-file) from the files that"; \
	  echo "# its sign-off runs judged; GDS digests are taken with the stream's time stamps set to zero."; \
	  python3 scripts/layout_digest.py $(SIX_DIGEST_FILES); } > $(SIX_DIGEST).new
	mv $(SIX_DIGEST).new $(SIX_DIGEST)

# ----------------------------------------------------------------------------
# Cell names beside the other designs
# ----------------------------------------------------------------------------

# The derivative's LEF and GDS are read with those of each landscape design
# and of the portrait, as integration will read them, and no cell name may
# be defined differently in two of them
SIX_MERGE_DIR      := $(SIX_DIR)/merge
SIX_HANDOFF_VIEWS  := $(addprefix $(SIX_HANDOFF)/$(SIX_TOP).,lef gds)
SIX_MERGE_DESIGNS  := $(LANDSCAPE_DESIGNS) revision_c
SIX_MERGE_VIEWS    := $(foreach design,$(SIX_MERGE_DESIGNS),$(addprefix $(HANDOFF_DIR)/$(design)/weidenbach_cmp.,lef gds)) \
                      $(PORTRAIT_HANDOFF_VIEWS)

.PHONY: six-merge-check six-merge-case

six-merge-check: $(SIX_HANDOFF_VIEWS) $(SIX_MERGE_VIEWS) scripts/check_cell_names.py
	mkdir -p $(SIX_MERGE_DIR)
	status=0; for pair in $(foreach design,$(SIX_MERGE_DESIGNS),$(design)=$(HANDOFF_DIR)/$(design)/weidenbach_cmp) \
	  portrait=$(PORTRAIT_HANDOFF_DIR)/$(PORTRAIT_TOP); do \
	  design=$${pair%%=*}; stem=$${pair#*=}; \
	  $(CHECK_CELL_NAMES) --design $$design=$$stem.lef,$$stem.gds \
	    --design six=$(SIX_HANDOFF)/$(SIX_TOP).lef,$(SIX_HANDOFF)/$(SIX_TOP).gds \
	    --report $(SIX_MERGE_DIR)/$$design.txt > $(SIX_MERGE_DIR)/$$design.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(SIX_MERGE_DIR)/$$design.log || tail -5 $(SIX_MERGE_DIR)/$$design.log; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "PASS six merge check: no name defined differently with $(SIX_MERGE_DESIGNS) portrait"; \
	else echo "FAIL six merge check: see $(SIX_MERGE_DIR)"; exit 1; fi

# The check must refuse a copy of the derivative's views whose top cell is
# named weidenbach_cmp_portrait, read with the portrait's
SIX_MERGE_CASE_DIR := $(SIX_MERGE_DIR)/case

six-merge-case: $(SIX_HANDOFF_VIEWS) $(PORTRAIT_HANDOFF_VIEWS) scripts/check_cell_names.py
	rm -rf $(SIX_MERGE_CASE_DIR) && mkdir -p $(SIX_MERGE_CASE_DIR)
	$(RENAME_GDS_TOP) $(SIX_HANDOFF)/$(SIX_TOP).gds $(SIX_TOP) $(PORTRAIT_TOP) $(SIX_MERGE_CASE_DIR)/$(PORTRAIT_TOP).gds
	sed -E 's/^(MACRO|END) $(SIX_TOP)$$/\1 $(PORTRAIT_TOP)/; s/^(\s*FOREIGN) $(SIX_TOP) /\1 $(PORTRAIT_TOP) /' \
	  $(SIX_HANDOFF)/$(SIX_TOP).lef > $(SIX_MERGE_CASE_DIR)/$(PORTRAIT_TOP).lef
	grep -q '^MACRO $(PORTRAIT_TOP)$$' $(SIX_MERGE_CASE_DIR)/$(PORTRAIT_TOP).lef
	$(CHECK_CELL_NAMES) --design portrait=$(PORTRAIT_HANDOFF_DIR)/$(PORTRAIT_TOP).lef,$(PORTRAIT_HANDOFF_DIR)/$(PORTRAIT_TOP).gds \
	  --design renamed=$(SIX_MERGE_CASE_DIR)/$(PORTRAIT_TOP).lef,$(SIX_MERGE_CASE_DIR)/$(PORTRAIT_TOP).gds \
	  --report $(SIX_MERGE_CASE_DIR)/check.txt > $(SIX_MERGE_CASE_DIR)/check.log 2>&1 && status=0 || status=$$?; \
	  grep '^FAIL' $(SIX_MERGE_CASE_DIR)/check.log || tail -5 $(SIX_MERGE_CASE_DIR)/check.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL cell names: GDS cell $(PORTRAIT_TOP) differs' $(SIX_MERGE_CASE_DIR)/check.log; then \
	    echo "PASS six merge case: the derivative's views under the portrait's name clash with the portrait's"; \
	  else echo "FAIL six merge case: the clash on $(PORTRAIT_TOP) was not found"; exit 1; fi

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Every own check of the derivative, after its sign-off run
.PHONY: six-checks
six-checks: six-synth-case six-floorplan-cases six-check-floorplan six-check-final \
  six-difference six-difference-cases six-gate-proof-final six-gate-proof-case six-equivalence-placed six-equivalence-case \
  six-flush-invariant six-flush-invariant-case six-bench six-paint-case six-bench-netlist \
  six-xprop six-xprop-netlist six-xprop-case six-scan-shift six-scan-shift-case \
  six-clock-report six-spare-check six-correlate

.PHONY: six-gate-proof-final six-equivalence-placed
six-gate-proof-final: $(SIX_FINAL)
	$(MAKE) --no-print-directory six-gate-proof SIX_GATE_NETLIST=$(SIX_STEM).v

six-equivalence-placed: $(SIX_FLOW)/3_place.def
	$(MAKE) --no-print-directory six-equivalence SIX_EQUIVALENCE_NETLIST=$(SIX_FLOW)/3_place.v
