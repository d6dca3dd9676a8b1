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
$(eval $(call derivative_folders,SIX))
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
	+@$(call case_make,six-synth-case-run,$(SIX_DIR)/synth_eight.log,exit 0) && stage=0 || stage=$$?; \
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
# Layout
# ----------------------------------------------------------------------------

SIX_SETTINGS   := flow/six/settings.tcl
SIX_ENV        := FLOW_SETTINGS=$(SIX_SETTINGS) CORE_PERIOD=1000
SIX_FLOW_FILES := $(SIX_SETTINGS) flow/six/trim_rows.tcl flow/six/floorplan_check.tcl $(FLOW_FILES)
SIX_STAMP       = LAYOUT_THREADS=$(LAYOUT_THREADS) $(SIX_ENV) $(ROUTER_VERSION)
SIX_SIGNOFF        := signoff/$(SIX_TOP).toml
SIX_VIA_PREFIX     := $(SIX_TOP)_
SIX_SPARE_SETTINGS := flow/six/spare_settings.tcl
SIX_OWN_TREE       := yes

.PHONY: six
six: $(SIX_FINAL) $(SIX_DIR)/tb.applied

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

$(SIX_FLOW)/2_floorplan.odb: $(SIX_FLOW)/floorplan.sha256
	$(call six_floorplan,$(SIX_FLOW),)

# An arrangement trial: floorplan and placement with the overrides of
# flow/six/trials/NAME.tcl, in a folder of its own (make six-trial-NAME)
six-trial-%: $(SIX_FLOW)/1_synth.v flow/six/trials/%.tcl
	rm -rf $(SIX_DIR)/trial_$* && mkdir -p $(SIX_DIR)/trial_$*
	cp $(SIX_FLOW)/1_synth.v $(SIX_DIR)/trial_$*/
	$(call six_floorplan,$(SIX_DIR)/trial_$*,SIX_CASE=flow/six/trials/$*.tcl)
	$(call run_layout_in,flow/place.tcl,$(SIX_DIR)/trial_$*,place,$(SIX_ENV) SIX_CASE=flow/six/trials/$*.tcl)
	cat $(SIX_DIR)/trial_$*/reports/3_place_summary.rpt

# The tree stage builds the tree and hangs the macro clock pins on it as in
# revision C. A second step then brings every gated branch to its lead and
# repairs again, and it stops where a macro lead misses its aim by more
# than 10 ps, so that no early write clock reaches routing.
SIX_LATE_FILES := $(SIX_SETTINGS) $(LATE_FILES)

$(SIX_FLOW)/4_0_tree.odb: $(SIX_FLOW)/cts.sha256
	$(call run_layout_in,flow/cts.tcl,$(SIX_FLOW),cts,$(SIX_ENV))
	mv $(SIX_FLOW)/4_cts.odb $@

$(SIX_FLOW)/leads.sha256: $(SIX_FLOW)/4_0_tree.odb FORCE
	$(call stamp,$(SIX_FLOW)/4_0_tree.odb flow/six/leads.tcl $(SIX_LATE_FILES),$(SIX_STAMP))

$(SIX_FLOW)/4_cts.odb: $(SIX_FLOW)/leads.sha256
	$(call run_layout_in,flow/six/leads.tcl,$(SIX_FLOW),leads,$(SIX_ENV))
	grep '^clock leads:' $(SIX_FLOW)/logs/leads.log | tail -3

$(eval $(call derivative_layout,SIX,six))

.PHONY: six-path-budgets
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
	+$(call floorplan_cases,six,$(SIX_DIR),six,floorplan_check.log,floorplan check:,$(SIX_CASES),the stage did not stop)

# Spare distances of the grids tried, on the routed layout before the spare
# stage, with grid points placed by the spare stage's rule
SIX_SPARE_GRIDS := 17,19,8,12.66 16,19,10.5,12.66 16,18,10.5,12.66 16,19,9,12.66

.PHONY: six-spare-grid
six-spare-grid: $(SIX_FLOW)/6_final.def scripts/spare_grid.py
	python3 scripts/spare_grid.py --def $< $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	  $(foreach grid,$(SIX_SPARE_GRIDS),--grid $(grid))

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The views, the spare list, the repair round and the derivative's sources,
# all under its cell name
.PHONY: handoff-six
handoff-six: six-views $(SIX_FINAL) six-timing six-spare-check $(SIX_DIR)/rtl.applied
	$(call derivative_handoff,SIX)
	$(call derivative_handoff_repair,SIX,sources)

# ----------------------------------------------------------------------------
# Picture and digest
# ----------------------------------------------------------------------------

# The routed layout with the twenty macro gates (red), the leaf buffers of
# the macro pins behind them (orange) and the branches between them
.PHONY: six-picture
six-picture: $(SIX_STEM).def scripts/render_gates.py
	python3 scripts/render_gates.py --def $(SIX_STEM).def $(foreach lef,$(SPARE_LEFS),--lef $(lef)) \
	  --gates 20 --output doc/images/six.png

SIX_DIGEST := runs/six.digest

define SIX_DIGEST_HEADER
# Digests of the six-lane derivative's layout, netlist and synthesized netlist,
# written by scripts/layout_digest.py (make six-digest-file) from the files that
# its sign-off runs judged; GDS digests are taken with the stream's time stamps set to zero.
endef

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
	$(call merge_check,six,$(SIX_HANDOFF)/$(SIX_TOP),$(foreach design,$(SIX_MERGE_DESIGNS),$(design)=$(HANDOFF_DIR)/$(design)/weidenbach_cmp) \
	  portrait=$(PORTRAIT_HANDOFF_DIR)/$(PORTRAIT_TOP),$(SIX_MERGE_DIR))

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

# The placement stage writes its netlist beside the DEF; the rule names it,
# so that a dry run, which makes neither, can list the proof's steps
$(SIX_FLOW)/3_place.v: $(SIX_FLOW)/3_place.def ;

six-equivalence-placed: $(SIX_FLOW)/3_place.def
	$(MAKE) --no-print-directory six-equivalence SIX_EQUIVALENCE_NETLIST=$(SIX_FLOW)/3_place.v
