# ----------------------------------------------------------------------------
# Makefile  Build, layout and checks of weidenbach_cmp
# ----------------------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -ec
.DELETE_ON_ERROR:

# In a checkout without the build link, build/ is a plain folder
$(shell test -e build || mkdir build)

include tools/tools.mk
include tools/derivative.mk

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

BLEND_CHANNELS      ?= 8
SYNTH_THREADS       := 4
LAYOUT_THREADS      ?= 8
EQUIVALENCE_THREADS := 4
EQUIVALENCE_BUDGET  := 1800

# The machine's install locations, where the environment does not name them
FLOW_HOME      ?= /opt/orfs/flow
PYTHON_EXE     ?= /opt/eda/bin/python3

PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
LIB_DIR        := $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_CONFIG := signoff/weidenbach_cmp.toml

SYNTH_DIR       := build/synth
FLOW_DIR        := build/flow
EQUIVALENCE_DIR := build/equivalence

RTL_FILES  := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SYNTH_RTL  := $(filter-out rtl/models/%,$(RTL_FILES))
SDC_FILES  := $(wildcard constraints/*.sdc constraints/*.tcl)
FLOW_FILES := $(addprefix flow/,settings.tcl session.tcl stage.tcl report.tcl floorplan.tcl floorplan_steps.tcl \
                pdn.tcl scan_swap.tcl place.tcl scan_rules.tcl scan_stitch.tcl) $(wildcard tools/hooks/*.tcl)

# Every flavour that placement may use, and the macros' typical views
EQUIVALENCE_LIBS := $(foreach vt,LVT RVT SLVT,\
    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz) \
    $(LIB_DIR)/fakeregfile_128x64.lib $(LIB_DIR)/fakeram_256x128.lib

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the sums of a stage's inputs and settings, and is rewritten
# only when they change, so a stage reruns on new content and not on new dates.
# $(1): input files, $(2): settings
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# A stop case runs its steps as a make call of its own, with a log and a
# verdict around it. In a dry run (make -n) the call runs as a dry run that
# lists the case's steps, and the line ends there with $(3) (exit 0, or
# continue in a loop), so that no log is written and no verdict is read.
# $(1): target and settings of the call, $(2): its log
DRY_RUN    = $(findstring n,$(firstword -$(MAKEFLAGS)))
case_make  = $(MAKE) --no-print-directory $(1)$(if $(DRY_RUN),; $(3), > $(2) 2>&1)

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH_DIR)/weidenbach_cmp.v

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call stamp,$(SYNTH_RTL) $(SYNTH_SCRIPT) tools/tools.mk constraints/func.sdc constraints/clocks.tcl constraints/interfaces.tcl,BLEND_CHANNELS=$(BLEND_CHANNELS) $(SYNTHESIS_VERSION))

$(SYNTH_DIR)/weidenbach_cmp.v: $(SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

# ----------------------------------------------------------------------------
# Layout through global placement
# ----------------------------------------------------------------------------

.PHONY: floorplan place
floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(FLOW_DIR)/3_place.def

$(FLOW_DIR)/1_synth.v: $(SYNTH_DIR)/weidenbach_cmp.v
	mkdir -p $(@D)
	cp $< $@

$(FLOW_DIR)/floorplan.sha256: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$(FLOW_DIR)/1_synth.v $(SDC_FILES) $(FLOW_FILES) tools/tools.mk,LAYOUT_THREADS=$(LAYOUT_THREADS) $(ROUTER_VERSION))

$(FLOW_DIR)/2_floorplan.odb: $(FLOW_DIR)/floorplan.sha256
	$(call run_layout,flow/floorplan.tcl)

$(FLOW_DIR)/place.sha256: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/2_floorplan.odb $(SDC_FILES) $(FLOW_FILES) tools/tools.mk,LAYOUT_THREADS=$(LAYOUT_THREADS) $(ROUTER_VERSION))

$(FLOW_DIR)/3_place.def: $(FLOW_DIR)/place.sha256
	$(call run_layout,flow/place.tcl)

# ----------------------------------------------------------------------------
# Clock tree, routing and finishing
# ----------------------------------------------------------------------------

.PHONY: cts route final gds clock-report
cts:   $(FLOW_DIR)/4_cts.odb
route: $(FLOW_DIR)/5_route.odb
final: $(FLOW_DIR)/6_final.def
gds:   $(FLOW_DIR)/6_final.gds

PYTHON_EXE    ?= python3
LATE_FILES    := flow/settings.tcl flow/session.tcl flow/stage.tcl flow/report.tcl flow/tree.tcl $(wildcard tools/hooks/*.tcl) $(SDC_FILES) tools/tools.mk
LATE_SETTINGS  = LAYOUT_THREADS=$(LAYOUT_THREADS) $(ROUTER_VERSION)

GDS_LEFS       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
GDS_CELLS      := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_TECH       := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Neither macro has a layout in the kit, so both stream as empty cells
GDS_EMPTY      := fake.*

CLOCK_CORNERS  := SS TT FF

$(FLOW_DIR)/cts.sha256: $(FLOW_DIR)/3_place.def FORCE
	$(call stamp,$(FLOW_DIR)/3_place.odb flow/cts.tcl flow/scan_rules.tcl flow/scan_reorder.tcl $(LATE_FILES),$(LATE_SETTINGS))

$(FLOW_DIR)/4_cts.odb: $(FLOW_DIR)/cts.sha256
	$(call run_layout,flow/cts.tcl)

$(FLOW_DIR)/route.sha256: $(FLOW_DIR)/4_cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/4_cts.odb flow/route.tcl $(LATE_FILES),$(LATE_SETTINGS))

$(FLOW_DIR)/5_route.odb: $(FLOW_DIR)/route.sha256
	$(call run_layout,flow/route.tcl)

$(FLOW_DIR)/final.sha256: $(FLOW_DIR)/5_route.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_route.odb flow/finish.tcl $(LATE_FILES),$(LATE_SETTINGS))

$(FLOW_DIR)/6_final.def: $(FLOW_DIR)/final.sha256
	$(call run_layout,flow/finish.tcl)

# $(1): DEF, $(2): GDS, $(3): log name, $(4): flow folder, $(5): top cell,
# $(6): prefix of the via cells. A derivative under its own cell name gives
# its via cells that name as a prefix, since the other designs' GDS hold via
# cells of the same names with other shapes.
define merge_gds
	$(PYTHON_EXE) scripts/merge_gds.py --def $(1) --tech $(GDS_TECH) --top $(or $(5),weidenbach_cmp) \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	  --allow-empty '$(GDS_EMPTY)'$(if $(6), --via-prefix $(6)) -o $(2) > $(or $(4),$(FLOW_DIR))/logs/$(3).log 2>&1 \
	  || { tail -20 $(or $(4),$(FLOW_DIR))/logs/$(3).log; exit 1; }
	tail -1 $(or $(4),$(FLOW_DIR))/logs/$(3).log
endef

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def scripts/merge_gds.py
	$(call merge_gds,$<,$@,merge_gds)

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spare modules go onto free sites of the routed base, and the result
# is the base's tapeout database and the start of every timing round.
.PHONY: spare
SPARE_DIR   := build/spare
SPARE_STEM  := $(SPARE_DIR)/weidenbach_cmp
SPARE_FINAL := $(addprefix $(SPARE_STEM).,odb def v spef gds)

spare: $(SPARE_FINAL)

$(SPARE_DIR).sha256: $(FLOW_DIR)/6_final.def FORCE
	$(call stamp,$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.spef flow/spare.tcl flow/spare_settings.tcl $(LATE_FILES),$(LATE_SETTINGS))

$(SPARE_STEM).odb: $(SPARE_DIR).sha256
	$(call run_layout_as,flow/spare.tcl,spare,SPARE_DIR=$(SPARE_DIR) THREADS=$(LAYOUT_THREADS))

$(SPARE_STEM).def $(SPARE_STEM).v $(SPARE_STEM).spef: $(SPARE_STEM).odb ;

$(SPARE_STEM).gds: $(SPARE_STEM).odb scripts/merge_gds.py
	$(call merge_gds,$(SPARE_STEM).def,$@,spare_gds)

# One session per corner and mode, so that no corner's libraries stand in
# for another's and each mode's constraints are read once, on the layout
# of the base's tapeout database
CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,func shift,$(SPARE_DIR)/reports/clock_report_$(corner)_$(mode).txt))

clock-report: $(CLOCK_REPORTS)
	cat $(CLOCK_REPORTS) | tee $(SPARE_DIR)/reports/clock_report.txt

$(SPARE_DIR)/reports/clock_report_%.txt: $(SPARE_STEM).odb $(SPARE_STEM).spef scripts/clock_report.tcl
	$(call run_layout_as,scripts/clock_report.tcl,clock_report_$*,\
	  CLOCK_CORNER=$(firstword $(subst _, ,$*)) CLOCK_MODE=$(lastword $(subst _, ,$*)) \
	  CLOCK_STEM=$(SPARE_STEM) CLOCK_DIR=$(SPARE_DIR)/reports)

# ----------------------------------------------------------------------------
# Final timing by mode, period and corner
# ----------------------------------------------------------------------------

# Each session reads one mode's constraints once, as sign-off does. The
# runs are func_base (1.0417 ns), func_eco (1.000 ns) and shift, on the
# base's tapeout database.
.PHONY: timing
TIMING_DIR     := $(SPARE_DIR)/timing
TIMING_THREADS ?= 4
TIMING_RUNS    := func_base func_eco shift
TIMING_FILES   := $(foreach run,$(TIMING_RUNS),$(foreach corner,$(CLOCK_CORNERS),$(TIMING_DIR)/$(run)_$(corner).slack))
empty          :=
space          := $(empty) $(empty)
timing_label    = $(subst $(space),_,$(filter-out $(CLOCK_CORNERS),$(subst _, ,$(1))))
timing_corner   = $(lastword $(subst _, ,$(1)))
timing_period   = $(if $(filter func_eco,$(1)),1000,1041.7)

timing: $(TIMING_DIR)/summary.rpt

$(TIMING_DIR)/%.slack: $(SPARE_STEM).odb flow/timing.tcl $(LATE_FILES)
	$(call run_layout_as,flow/timing.tcl,timing_$*,\
	  TIMING_MODE=$(if $(filter shift,$(call timing_label,$*)),shift,func) TIMING_CORNER=$(call timing_corner,$*) \
	  TIMING_LABEL=$(call timing_label,$*) TIMING_DIR=$(TIMING_DIR) CORE_PERIOD=$(call timing_period,$(call timing_label,$*)) \
	  TIMING_DB=$(SPARE_STEM).odb TIMING_SPEF=$(SPARE_STEM).spef)

$(TIMING_DIR)/summary.rpt: $(TIMING_FILES) scripts/correlate.py
	python3 scripts/correlate.py --layout $(TIMING_DIR) --report $@

# The layout's timer against the last sign-off run of each revision, worst
# endpoints within 10 ps at SS setup and FF hold
.PHONY: correlate
correlate: timing eco-timing grade-timing metal-timing
	python3 scripts/correlate.py --layout $(TIMING_DIR) --runs func_base shift \
	  --signoff build/signoff/weidenbach_cmp --report $(TIMING_DIR)/correlation.rst
	python3 scripts/correlate.py --layout $(ECO_DIR)/timing --runs func_eco shift \
	  --signoff build/signoff/weidenbach_cmp_eco --report $(ECO_DIR)/timing/correlation.rst
	python3 scripts/correlate.py --layout $(GRADE_DIR)/timing --runs func_grade shift \
	  --signoff build/signoff/weidenbach_cmp_1100 --report $(GRADE_DIR)/timing/correlation.rst
	python3 scripts/correlate.py --layout $(METAL_DIR)/timing --runs func_eco shift \
	  --signoff build/signoff/weidenbach_cmp_metal --report $(METAL_DIR)/timing/correlation.rst

# Worst path of each path group at SS, timed by the open timer on sign-off's
# parasitics: the layout's timer reads some complex-gate arcs up to 15 ps
# slower, and the record gives sign-off's figures.
.PHONY: path-groups
path-groups: $(SPARE_STEM).def
	$(foreach period,1041.7 1000,FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PATH_DEF=$(SPARE_STEM).def \
	  PATH_SPEF=build/signoff/weidenbach_cmp/parasitics/SS.spef CORE_PERIOD=$(period) \
	  PATH_REPORT=$(FLOW_DIR)/reports/path_groups_$(period).txt \
	  openroad -exit -no_init scripts/path_groups.tcl > $(FLOW_DIR)/logs/path_groups_$(period).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/path_groups_$(period).log; exit 1; };)
	cat $(FLOW_DIR)/reports/path_groups_*.txt

# Hold endpoints at FF before repair, on the tree checkpoint, and the hold
# cells of the final layout, by class
.PHONY: hold-report
hold-report: $(FLOW_DIR)/6_final.def
	$(call run_layout_as,scripts/hold_report.tcl,hold_tree,\
	  HOLD_DB=$(FLOW_DIR)/4_1_tree.odb HOLD_REPORT=$(FLOW_DIR)/reports/hold_tree.txt)
	$(call run_layout_as,scripts/hold_report.tcl,hold_final,\
	  HOLD_DB=$(FLOW_DIR)/6_final.odb HOLD_SPEF=$(FLOW_DIR)/6_final.spef HOLD_MARGIN=0 HOLD_REPORT=$(FLOW_DIR)/reports/hold_final.txt)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

.PHONY: check-place check-floorplan check-final equivalence early bench mutants coverage

check-place: $(FLOW_DIR)/3_place.def
	$(call run_layout,scripts/check_place.tcl)
	cat $(FLOW_DIR)/reports/check_place.txt

check-floorplan: $(FLOW_DIR)/3_place.def
	FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py

# The same targets on the final layout, utilization aside
check-final: $(SPARE_STEM).def
	FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --routed --def $<

$(EQUIVALENCE_DIR).sha256: $(FLOW_DIR)/3_place.def FORCE
	$(call stamp,$(FLOW_DIR)/3_place.v $(SYNTH_DIR)/weidenbach_cmp.v $(RTL_FILES) tools/equivalence_job.py tools/tools.mk,BLEND_CHANNELS=$(BLEND_CHANNELS) $(EQUIVALENCE_VERSION))

$(EQUIVALENCE_DIR)/proved: $(EQUIVALENCE_DIR).sha256
	$(call run_equivalence,$(EQUIVALENCE_DIR),$(FLOW_DIR)/3_place.v)
	cp $< $@

equivalence: $(EQUIVALENCE_DIR)/proved

early: $(FLOW_DIR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# The README's placement picture, generated from the placed DEF
.PHONY: picture
picture: $(FLOW_DIR)/3_place.def
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=doc/images/placement.png \
	  openroad -no_init -exit scripts/render_layout.tcl > $(FLOW_DIR)/logs/render_layout.log 2>&1

# The README's routed picture, signal layers only
.PHONY: picture-routed
picture-routed: $(FLOW_DIR)/6_final.def
	QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) IMAGE=doc/images/routed.png \
	  LAYOUT_DEF=$< LAYOUT_LAYERS="M2 M3 M4 M5 M6 M7" \
	  openroad -no_init -exit scripts/render_layout.tcl > $(FLOW_DIR)/logs/render_routed.log 2>&1

# Each partial run gets its own folder, since a run empties the one it writes
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff/bench

mutants:
	signoff run $(SIGNOFF_CONFIG) --only mutants --out build/signoff/mutants

coverage:
	signoff run $(SIGNOFF_CONFIG) --only coverage --out build/signoff/coverage

# ----------------------------------------------------------------------------
# Scan shift and unknown-state checks
# ----------------------------------------------------------------------------

.PHONY: scan-shift xprop

DFT_DIR      := build/dft
SCAN_NETLIST := $(SPARE_STEM).v
CELL_LIBERTY := $(filter-out %/fakeregfile_128x64.lib %/fakeram_256x128.lib,$(EQUIVALENCE_LIBS))

scan-shift: $(DFT_DIR)/scan_shift.passed
xprop: $(DFT_DIR)/xprop.passed

$(DFT_DIR)/scan_shift.sha256: $(SPARE_STEM).odb FORCE
	$(call stamp,$(SCAN_NETLIST) $(wildcard tests/scan/*.*) tests/simulation.sh rtl/models/fakeregfile_128x64.sv rtl/models/fakeram_256x128.sv tools/tools.mk,$(SIMULATION_VERSION))

$(DFT_DIR)/scan_shift.passed: $(DFT_DIR)/scan_shift.sha256
	SIMULATE_GATES='$(SIMULATE_GATES)' NETLIST=$(SCAN_NETLIST) CELL_LIBERTY='$(CELL_LIBERTY)' \
	DFT_DIR=$(DFT_DIR) tests/scan/run_scan_shift.sh
	cp $< $@

# The testbench runs again with RTL assertions bound inside the design,
# which the sign-off bench may not hold
.PHONY: bound-checks
bound-checks:
	SIMULATE='$(SIMULATE)' RTL_FILES='$(RTL_FILES)' CELL_LIBERTY='$(CELL_LIBERTY)' BOUND_DIR=build/bound \
	tb/run_bound_checks.sh

# Every test of the bench list over seeds SEEDS (1-20, or a list) at the
# clk_core periods of both timing revisions, in the four-state simulator and
# in Verilator, then revision B's bench on its RTL at 1.000 ns; not part of
# CI or sign-off
SEEDS         ?= 1-20
SWEEP_PERIODS := 1.0417 1.000
SWEEP_JOBS    ?= 12
SWEEP_DIR     ?= build/sweep
.PHONY: seed-sweep
seed-sweep:
	SIMULATE='$(SIMULATE_ONE_THREAD)' RTL_FILES='$(RTL_FILES)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	PERIODS='$(SWEEP_PERIODS)' SEEDS='$(SEEDS)' SWEEP_JOBS=$(SWEEP_JOBS) SWEEP_DIR=$(SWEEP_DIR) \
	$(if $(SWEEP_TESTS),SWEEP_TESTS='$(SWEEP_TESTS)') tb/run_seed_sweep.sh
	$(MAKE) seed-sweep-revision-b
	$(MAKE) seed-sweep-revision-c

# The reset run on a final netlist in place of the RTL, from all-X state
.PHONY: netlist-xprop
netlist-xprop:
	SIMULATE='$(SIMULATE_GATES)' XPROP_NETLIST=$(XPROP_NETLIST) CELL_LIBERTY='$(CELL_LIBERTY)' DFT_DIR=$(DFT_DIR) \
	RTL_FILES='$(XPROP_NETLIST) rtl/models/fakeregfile_128x64.sv rtl/models/fakeram_256x128.sv' \
	tests/xprop/run_xprop.sh

# The reset runs also read the cell models, the block's instance and the
# simulation steps shared with the scan run
XPROP_SHARED := tests/scan/cell_models.py tests/scan/block_instance.svh tests/simulation.sh

$(DFT_DIR)/xprop.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tests/xprop/*.*) $(XPROP_SHARED) tools/tools.mk,$(SIMULATION_VERSION))

$(DFT_DIR)/xprop.passed: $(DFT_DIR)/xprop.sha256
	SIMULATE='$(SIMULATE)' RTL_FILES='$(RTL_FILES)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	DFT_DIR=$(DFT_DIR) tests/xprop/run_xprop.sh
	cp $< $@

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci clean versions

ci: citation-check citation-cases bench mutants coverage bound-checks eco-change-cases synth place check-place equivalence early check-floorplan \
  portrait-sources-case portrait-proof portrait-proof-case portrait-start-check portrait-floorplan-cases portrait-place \
  portrait-check-floorplan portrait-early \
  revision-c-bench revision-c-clock-check-cases revision-c-difference revision-c-difference-case \
  revision-c-gate-proof revision-c-gate-proof-case revision-c-floorplan-case revision-c-place \
  revision-c-check-floorplan revision-c-early \
  six-synth-case six-bench six-paint-case six-difference six-difference-cases six-gate-proof six-gate-proof-case \
  six-flush-invariant six-flush-invariant-case six-floorplan-cases six-place six-check-floorplan \
  six-equivalence-placed six-early

# ----------------------------------------------------------------------------
# Citations of the documents
# ----------------------------------------------------------------------------

.PHONY: citation-check citation-cases

citation-check:
	python3 scripts/check_citations.py

citation-cases:
	python3 tests/cases/citations.py --folder build/citation_cases

# ----------------------------------------------------------------------------
# ECO revision at 1.0 GHz
# ----------------------------------------------------------------------------

# Each round starts from the one before it, round 1 from the base's spare
# database, and the last round is the revision's final layout.
.PHONY: eco eco-equivalence eco-change eco-timing
ECO_DIR        := build/eco
ECO_ROUNDS     := 1
ECO_LAST       := $(ECO_DIR)/round$(lastword $(ECO_ROUNDS))
ECO_FILES      := eco/repair.tcl eco/settings.tcl eco/round_open.tcl
ECO_SIGNOFF    := signoff/weidenbach_cmp_eco.toml

# A round starts from the round before it, and round 1 from $(3), the
# stem of a released database. $(1): folder of the rounds, $(2): round
round_start = $(if $(filter 1,$(2)),$(3),$(1)/round$(shell echo $$(($(2) - 1)))/weidenbach_cmp)

# $(1): folder of the rounds, $(2): round, $(3): stem it starts from,
# $(4): label of its logs, $(5): round script, $(6): files of the stage
define round_rule
$(1)/round$(2).sha256: $(3).odb $(3).spef FORCE
	$$(call stamp,$(3).odb $(3).spef $(5) $(6) $(LATE_FILES),$(LATE_SETTINGS))

$(1)/round$(2)/weidenbach_cmp.odb: $(1)/round$(2).sha256
	$$(call run_layout_as,$(5),$(4)_round$(2),\
	  ECO_START_DB=$(3).odb ECO_START_SPEF=$(3).spef ECO_DIR=$(1)/round$(2))

$(1)/round$(2)/weidenbach_cmp.def $(1)/round$(2)/weidenbach_cmp.v \
$(1)/round$(2)/weidenbach_cmp.spef: $(1)/round$(2)/weidenbach_cmp.odb ;

$(1)/round$(2)/weidenbach_cmp.gds: $(1)/round$(2)/weidenbach_cmp.odb scripts/merge_gds.py
	$$(call merge_gds,$(1)/round$(2)/weidenbach_cmp.def,$$@,$(4)_round$(2)_gds)
endef

# The last round is the final layout. $(1): folder of the rounds, $(2): last round
define final_round
$(1)/final/weidenbach_cmp.%: $(2)/weidenbach_cmp.%
	mkdir -p $$(@D)
	cp $$< $$@
endef

# Every round against the spare database's netlist, with the scan chains
# and the spares in both. $(1): folder of the rounds, $(2): rounds,
# $(3): target prefix
define round_proofs
$(1)/round%/proved: $(1)/round%/weidenbach_cmp.odb $(SPARE_STEM).odb tools/tools.mk
	$$(call run_netlist_equivalence,$(1)/round$$*/equivalence,$(SPARE_STEM).v,$(1)/round$$*/weidenbach_cmp.v)
	touch $$@

$(3)-equivalence: $(foreach round,$(2),$(1)/round$(round)/proved)
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call round_rule,$(ECO_DIR),$(round),$(call round_start,$(ECO_DIR),$(round),$(SPARE_STEM)),eco,eco/round$(round).tcl,$(ECO_FILES))))
$(eval $(call final_round,$(ECO_DIR),$(ECO_LAST)))
$(eval $(call round_proofs,$(ECO_DIR),$(ECO_ROUNDS),eco))

ECO_FINAL := $(addprefix $(ECO_DIR)/final/weidenbach_cmp.,odb def v spef gds)

eco: $(ECO_FINAL)

# The chains of the revision's final netlist, flushed as on the base
.PHONY: eco-scan-shift
eco-scan-shift: $(ECO_FINAL)
	$(MAKE) scan-shift SCAN_NETLIST=$(ECO_DIR)/final/weidenbach_cmp.v DFT_DIR=$(ECO_DIR)/dft

# The change measure passes good rounds and fails bad ones
.PHONY: eco-change-cases
eco-change-cases:
	python3 tests/cases/eco_change.py

# Instances changed against the frozen layout, and the SLVT share
eco-change: $(ECO_FINAL)
	python3 scripts/eco_change.py --frozen $(SPARE_STEM).def \
	  $(foreach round,$(ECO_ROUNDS),--round $(ECO_DIR)/round$(round)/weidenbach_cmp.def) \
	  --spares spare_ --max-share 4 --max-slvt 32 --report $(ECO_DIR)/eco_change.rst

# The revision's final layout in both modes at the sign-off corners
ECO_TIMING_FILES := $(foreach run,func_eco shift,$(foreach corner,$(CLOCK_CORNERS),$(ECO_DIR)/timing/$(run)_$(corner).slack))

eco-timing: $(ECO_TIMING_FILES)

$(ECO_DIR)/timing/%.slack: $(ECO_DIR)/final/weidenbach_cmp.odb $(ECO_DIR)/final/weidenbach_cmp.spef flow/timing.tcl $(LATE_FILES)
	$(call run_layout_as,flow/timing.tcl,eco_timing_$*,\
	  TIMING_MODE=$(if $(filter shift,$(call timing_label,$*)),shift,func) TIMING_CORNER=$(call timing_corner,$*) \
	  TIMING_LABEL=$(call timing_label,$*) TIMING_DIR=$(ECO_DIR)/timing CORE_PERIOD=1000 \
	  TIMING_DB=$(ECO_DIR)/final/weidenbach_cmp.odb TIMING_SPEF=$(ECO_DIR)/final/weidenbach_cmp.spef)

# ----------------------------------------------------------------------------
# 1.1 GHz grade
# ----------------------------------------------------------------------------

# The grade's rounds run like the revision's, round 1 on the base's spare
# database, at the grade's period. Each round is a stage of its own, and the
# last round is the grade's final layout.
.PHONY: grade grade-equivalence grade-change grade-timing grade-scan-shift grade-xprop
GRADE_DIR      := build/grade
GRADE_ROUNDS   := 1 2
GRADE_LAST     := $(GRADE_DIR)/round$(lastword $(GRADE_ROUNDS))
GRADE_FILES    := eco/repair.tcl eco/settings.tcl eco/round_open.tcl eco/grade_settings.tcl eco/grade_open.tcl eco/grade_close.tcl
GRADE_SIGNOFF  := signoff/weidenbach_cmp_1100.toml
GRADE_PERIOD   := 909

$(foreach round,$(GRADE_ROUNDS),$(eval $(call round_rule,$(GRADE_DIR),$(round),$(call round_start,$(GRADE_DIR),$(round),$(SPARE_STEM)),grade,eco/grade_round$(round).tcl,$(GRADE_FILES))))
$(eval $(call final_round,$(GRADE_DIR),$(GRADE_LAST)))
$(eval $(call round_proofs,$(GRADE_DIR),$(GRADE_ROUNDS),grade))

GRADE_FINAL := $(addprefix $(GRADE_DIR)/final/weidenbach_cmp.,odb def v spef gds)

grade: $(GRADE_FINAL)

# The chains and the reset run on the grade's final netlist
grade-scan-shift: $(GRADE_FINAL)
	$(MAKE) scan-shift SCAN_NETLIST=$(GRADE_DIR)/final/weidenbach_cmp.v DFT_DIR=$(GRADE_DIR)/dft

grade-xprop: $(GRADE_FINAL)
	$(MAKE) netlist-xprop XPROP_NETLIST=$(GRADE_DIR)/final/weidenbach_cmp.v DFT_DIR=$(GRADE_DIR)/dft

# Instances changed against the frozen layout, and the SLVT share, within
# the grade's budget of 25 %
grade-change: $(GRADE_FINAL)
	python3 scripts/eco_change.py --frozen $(SPARE_STEM).def \
	  $(foreach round,$(GRADE_ROUNDS),--round $(GRADE_DIR)/round$(round)/weidenbach_cmp.def) \
	  --spares spare_ --max-share 25 --max-slvt 32 --report $(GRADE_DIR)/eco_change.rst --list $(GRADE_DIR)/changed.txt

# The README's picture of the grade, its changed cells marked by kind
.PHONY: grade-picture
grade-picture: grade-change
	python3 scripts/render_changes.py --def $(GRADE_DIR)/final/weidenbach_cmp.def \
	  $(foreach lef,$(filter-out %/asap7_tech_1x_201209.lef,$(GDS_LEFS)),--lef $(lef)) \
	  --changes $(GRADE_DIR)/changed.txt --output doc/images/grade_changes.png

# The grade's final layout in both modes at the sign-off corners
GRADE_TIMING_FILES := $(foreach run,func_grade shift,$(foreach corner,$(CLOCK_CORNERS),$(GRADE_DIR)/timing/$(run)_$(corner).slack))

grade-timing: $(GRADE_TIMING_FILES)

$(GRADE_DIR)/timing/%.slack: $(GRADE_DIR)/final/weidenbach_cmp.odb $(GRADE_DIR)/final/weidenbach_cmp.spef flow/timing.tcl $(LATE_FILES)
	$(call run_layout_as,flow/timing.tcl,grade_timing_$*,\
	  TIMING_MODE=$(if $(filter shift,$(call timing_label,$*)),shift,func) TIMING_CORNER=$(call timing_corner,$*) \
	  TIMING_LABEL=$(call timing_label,$*) TIMING_DIR=$(GRADE_DIR)/timing CORE_PERIOD=$(GRADE_PERIOD) \
	  TIMING_DB=$(GRADE_DIR)/final/weidenbach_cmp.odb TIMING_SPEF=$(GRADE_DIR)/final/weidenbach_cmp.spef)

# Clock insertion and skew of the grade's final layout per corner and mode
.PHONY: grade-clock-report
GRADE_CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,func shift,$(GRADE_DIR)/reports/clock_report_$(corner)_$(mode).txt))

grade-clock-report: $(GRADE_CLOCK_REPORTS)
	cat $(GRADE_CLOCK_REPORTS) | tee $(GRADE_DIR)/reports/clock_report.txt

$(GRADE_DIR)/reports/clock_report_%.txt: $(GRADE_DIR)/final/weidenbach_cmp.odb $(GRADE_DIR)/final/weidenbach_cmp.spef scripts/clock_report.tcl
	$(call run_layout_as,scripts/clock_report.tcl,grade_clock_report_$*,\
	  CLOCK_CORNER=$(firstword $(subst _, ,$*)) CLOCK_MODE=$(lastword $(subst _, ,$*)) CORE_PERIOD=$(GRADE_PERIOD) \
	  CLOCK_STEM=$(GRADE_DIR)/final/weidenbach_cmp CLOCK_DIR=$(GRADE_DIR)/reports)

# Worst and total negative slack and failing ends of the frozen base and of
# each round at the grade's period, as the rounds time themselves
.PHONY: grade-figures
GRADE_FIGURES := $(GRADE_DIR)/reports/figures_base.txt $(foreach round,$(GRADE_ROUNDS),$(GRADE_DIR)/reports/figures_round$(round).txt)

grade-figures: $(GRADE_FIGURES)
	tail -n +1 $(GRADE_FIGURES)

$(GRADE_DIR)/reports/figures_base.txt: $(SPARE_STEM).odb scripts/round_figures.tcl flow/session.tcl
	mkdir -p $(@D)
	$(call run_layout_as,scripts/round_figures.tcl,grade_figures_base,\
	  ROUND_DB=$(SPARE_STEM).odb ROUND_SPEF=$(SPARE_STEM).spef CORE_PERIOD=$(GRADE_PERIOD) ROUND_REPORT=$@)

$(GRADE_DIR)/reports/figures_round%.txt: $(GRADE_DIR)/round%/weidenbach_cmp.odb scripts/round_figures.tcl flow/session.tcl
	mkdir -p $(@D)
	$(call run_layout_as,scripts/round_figures.tcl,grade_figures_round$*,\
	  ROUND_DB=$(GRADE_DIR)/round$*/weidenbach_cmp.odb ROUND_SPEF=$(GRADE_DIR)/round$*/weidenbach_cmp.spef \
	  CORE_PERIOD=$(GRADE_PERIOD) ROUND_REPORT=$@)

# Leakage of the 1.0 GHz revision and of the grade at SS and TT
.PHONY: grade-leakage
GRADE_LEAKAGE := $(foreach design,eco grade,$(foreach corner,SS TT,$(GRADE_DIR)/reports/leakage_$(design)_$(corner).txt))

grade-leakage: $(GRADE_LEAKAGE)
	cat $(GRADE_LEAKAGE)

$(GRADE_DIR)/reports/leakage_%.txt: $(ECO_FINAL) $(GRADE_FINAL) scripts/leakage.tcl flow/session.tcl
	mkdir -p $(@D)
	$(call run_layout_as,scripts/leakage.tcl,leakage_$*,\
	  LEAK_DB=build/$(firstword $(subst _, ,$*))/final/weidenbach_cmp.odb \
	  LEAK_SPEF=build/$(firstword $(subst _, ,$*))/final/weidenbach_cmp.spef \
	  LEAK_CORNER=$(lastword $(subst _, ,$*)) CORE_PERIOD=$(GRADE_PERIOD) LEAK_REPORT=$@)

# Leakage of the four designs at SS and TT, for the release record
.PHONY: leakage
LEAKAGE_DIR   := build/leakage
LEAKAGE_FILES := $(foreach design,base eco grade metal,$(foreach corner,SS TT,$(LEAKAGE_DIR)/leakage_$(design)_$(corner).txt))

leakage: $(LEAKAGE_FILES)
	cat $(LEAKAGE_FILES)

$(LEAKAGE_DIR)/leakage_%.txt: $(SPARE_FINAL) $(ECO_FINAL) $(GRADE_FINAL) $(METAL_FINAL) scripts/leakage.tcl flow/session.tcl
	mkdir -p $(@D)
	$(call run_layout_as,scripts/leakage.tcl,leakage_$*,\
	  LEAK_DB=$(call design_stem,$(firstword $(subst _, ,$*))).odb \
	  LEAK_SPEF=$(call design_stem,$(firstword $(subst _, ,$*))).spef \
	  LEAK_CORNER=$(lastword $(subst _, ,$*)) LEAK_REPORT=$@)

# What limits each failing path group at SS, on a database and sign-off's
# parasitics: the frozen base at the grade's period before round 1, and
# the grade's final layout after its sign-off run
.PHONY: path-causes
path-causes:
	mkdir -p $(GRADE_DIR)/reports
	$(call run_layout_as,scripts/path_causes.tcl,path_causes_base,\
	  PATH_DB=$(SPARE_STEM).odb PATH_SPEF=build/signoff/weidenbach_cmp/parasitics/SS.spef \
	  PATH_CORNER=SS PATH_SIDE=max PATH_SLACK=0 CORE_PERIOD=$(GRADE_PERIOD) \
	  PATH_REPORT=$(GRADE_DIR)/reports/path_causes_base.txt)
	$(call run_layout_as,scripts/path_causes.tcl,path_causes_grade,\
	  PATH_DB=$(GRADE_DIR)/final/weidenbach_cmp.odb PATH_SPEF=build/signoff/weidenbach_cmp_1100/parasitics/SS.spef \
	  PATH_CORNER=SS PATH_SIDE=max PATH_SLACK=40 CORE_PERIOD=$(GRADE_PERIOD) \
	  PATH_REPORT=$(GRADE_DIR)/reports/path_causes_grade.txt)

# ----------------------------------------------------------------------------
# Revision B sources and netlist
# ----------------------------------------------------------------------------

# Revision B's RTL and bench are revision A's with the patches under
# eco/revision_b applied to copies, which eco/revision_b/design.json names.
# Its netlist comes from the same synthesis script and settings.
.PHONY: revision-b-sources revision-b-synth revision-b-patch-case
REVB_DIR       := build/revision_b
REVB_PATCHES   := eco/revision_b
REVB_RTL       := $(patsubst rtl/%,$(REVB_DIR)/rtl/%,$(SYNTH_RTL))
REVB_SYNTH_DIR := $(REVB_DIR)/synth
TB_FILES       := $(wildcard tb/*)

revision-b-sources: $(REVB_DIR)/rtl.applied $(REVB_DIR)/tb.applied
revision-b-synth: $(REVB_SYNTH_DIR)/weidenbach_cmp.v

$(REVB_DIR)/rtl.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(REVB_PATCHES)/rtl.patch scripts/apply_revision.sh,)

$(REVB_DIR)/rtl.applied: $(REVB_DIR)/rtl.sha256
	scripts/apply_revision.sh rtl $(REVB_PATCHES)/rtl.patch $(REVB_DIR)
	cp $< $@

$(REVB_DIR)/tb.sha256: FORCE
	$(call stamp,$(TB_FILES) $(REVB_PATCHES)/tb.patch scripts/apply_revision.sh,)

$(REVB_DIR)/tb.applied: $(REVB_DIR)/tb.sha256
	scripts/apply_revision.sh tb $(REVB_PATCHES)/tb.patch $(REVB_DIR)
	cp $< $@

$(REVB_SYNTH_DIR)/inputs.sha256: $(REVB_DIR)/rtl.applied FORCE
	$(call stamp,$(REVB_RTL) $(SYNTH_SCRIPT) tools/tools.mk constraints/func.sdc constraints/clocks.tcl constraints/interfaces.tcl,BLEND_CHANNELS=$(BLEND_CHANNELS) $(SYNTHESIS_VERSION))

$(REVB_SYNTH_DIR)/weidenbach_cmp.v: SYNTH_DIR := $(REVB_SYNTH_DIR)
$(REVB_SYNTH_DIR)/weidenbach_cmp.v: SYNTH_RTL := $(REVB_RTL)
$(REVB_SYNTH_DIR)/weidenbach_cmp.v: $(REVB_SYNTH_DIR)/inputs.sha256
	$(run_synthesis)

# The registers whose next state differs between revision A's netlist and
# revision B's, named by a proof of one against the other; the metal patch
# must change exactly these
.PHONY: revision-b-difference
REVB_REGISTERS := $(REVB_DIR)/difference/registers.txt

revision-b-difference: $(REVB_REGISTERS)

$(REVB_REGISTERS): $(SYNTH_DIR)/weidenbach_cmp.v $(REVB_SYNTH_DIR)/weidenbach_cmp.v tools/revision_proof.py tools/tools.mk
	$(call run_revision_proof,$(REVB_DIR)/difference/proof,$(SYNTH_DIR)/weidenbach_cmp.v,$(REVB_SYNTH_DIR)/weidenbach_cmp.v,\
	  --expect differ --registers $@.new)
	mv $@.new $@

# The apply step must refuse a patch whose context has moved
revision-b-patch-case:
	rm -rf $(REVB_DIR)/case && mkdir -p $(REVB_DIR)/case/source
	cp -r rtl $(REVB_DIR)/case/source/
	sed -i 's/2.d2:    action = paint_mask/2'"'"'d2: action = paint_mask/' $(REVB_DIR)/case/source/rtl/cmp_decoder.sv
	cd $(REVB_DIR)/case/source && $(CURDIR)/scripts/apply_revision.sh rtl $(CURDIR)/$(REVB_PATCHES)/rtl.patch ../out \
	  > ../apply.log 2>&1 && status=0 || status=$$?; cat ../apply.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL' ../apply.log; then echo "PASS revision B patch case: a moved context is refused"; \
	  else echo "FAIL revision B patch case: the moved context was not refused"; exit 1; fi

# Revision B's model self-test and reset runs, and its bench runs
include tests/revision_b/model.mk
include tests/revision_b/bench.mk

# Revision B's bench with the bound RTL assertions on revision B's RTL. The
# patched copy of the script takes its root from its own folder, so that
# folder gets the design file and the cell-model script beside it.
.PHONY: bound-checks-revision-b
bound-checks-revision-b: $(REVB_DIR)/rtl.applied $(REVB_DIR)/tb.applied
	cp eco/revision_b/design.json $(REVB_DIR)/design.json
	mkdir -p $(REVB_DIR)/tests && ln -sfn $(CURDIR)/tests/scan $(REVB_DIR)/tests/scan
	SIMULATE='$(SIMULATE)' RTL_FILES='$(abspath $(patsubst rtl/%,$(REVB_DIR)/rtl/%,$(RTL_FILES)))' \
	CELL_LIBERTY='$(CELL_LIBERTY)' BOUND_DIR=$(abspath $(REVB_DIR)/bound) $(REVB_DIR)/tb/run_bound_checks.sh

# ----------------------------------------------------------------------------
# Metal-only revision
# ----------------------------------------------------------------------------

# The metal rounds start from the 1.0 GHz revision's final layout and change
# wires and vias only. Round 1 is the qualification patch, a spare inverter
# pair taken into one net.
.PHONY: metal metal-equivalence metal-scan-shift metal-timing metal-clock-report metal-frozen-case metal-wires
METAL_DIR      := build/metal
METAL_ROUNDS   := 1
METAL_LAST     := $(METAL_DIR)/round$(lastword $(METAL_ROUNDS))
METAL_FILES    := eco/metal_settings.tcl eco/round_open.tcl
METAL_SIGNOFF  := signoff/weidenbach_cmp_metal.toml
METAL_USED     := $(shell grep -o 'spare_m[0-9]*_[a-z0-9]*' eco/metal_settings.tcl | sort -u)

$(foreach round,$(METAL_ROUNDS),$(eval $(call round_rule,$(METAL_DIR),$(round),$(call round_start,$(METAL_DIR),$(round),$(ECO_DIR)/final/weidenbach_cmp),metal,eco/metal_round$(round).tcl,$(METAL_FILES))))

$(eval $(call final_round,$(METAL_DIR),$(METAL_LAST)))

METAL_FINAL := $(addprefix $(METAL_DIR)/final/weidenbach_cmp.,odb def v spef gds)

metal: $(METAL_FINAL)

# Revision B's final netlist against revision B's synthesized netlist,
# whole, and against revision A's final netlist: the two differ in exactly
# the registers of the difference proof, and agree once their data pins are
# cut. The round rebuilds logic, so no proof against revision A may pass.
METAL_PROOF_DIR := $(METAL_DIR)/proofs

$(METAL_PROOF_DIR)/whole.passed: $(METAL_FINAL) $(REVB_SYNTH_DIR)/weidenbach_cmp.v tools/revision_proof.py tools/tools.mk
	$(call run_revision_proof,$(METAL_PROOF_DIR)/whole,$(REVB_SYNTH_DIR)/weidenbach_cmp.v,$(METAL_DIR)/final/weidenbach_cmp.v,\
	  --strip-scan --expect equal)
	touch $@

$(METAL_PROOF_DIR)/difference.passed: $(METAL_FINAL) $(ECO_FINAL) $(REVB_REGISTERS) tools/revision_proof.py tools/tools.mk
	$(call run_revision_proof,$(METAL_PROOF_DIR)/difference,$(ECO_DIR)/final/weidenbach_cmp.v,$(METAL_DIR)/final/weidenbach_cmp.v,\
	  --expect differ-list --registers $(REVB_REGISTERS))
	$(call run_revision_proof,$(METAL_PROOF_DIR)/cut,$(ECO_DIR)/final/weidenbach_cmp.v,$(METAL_DIR)/final/weidenbach_cmp.v,\
	  --cut $(REVB_REGISTERS) --expect equal)
	touch $@

metal-equivalence: $(METAL_PROOF_DIR)/whole.passed $(METAL_PROOF_DIR)/difference.passed

# The cut proof must fail when one register of the list is left off
.PHONY: metal-difference-case
metal-difference-case: $(METAL_FINAL) $(REVB_REGISTERS)
	mkdir -p $(METAL_PROOF_DIR)
	head -n -1 $(REVB_REGISTERS) > $(METAL_PROOF_DIR)/short_list.txt
	@echo "left off: $$(tail -n 1 $(REVB_REGISTERS))"
	$(call run_revision_proof,$(METAL_PROOF_DIR)/short,$(ECO_DIR)/final/weidenbach_cmp.v,$(METAL_DIR)/final/weidenbach_cmp.v,\
	  --cut $(METAL_PROOF_DIR)/short_list.txt --expect equal) > $(METAL_PROOF_DIR)/short.log 2>&1 && status=0 || status=$$?; \
	  cat $(METAL_PROOF_DIR)/short.log; \
	  if [ $$status -ne 0 ] && grep -q 'NOT-EQUIVALENT' $(METAL_PROOF_DIR)/short.log; then \
	    echo "PASS metal difference case: the cut proof fails with a register left off"; \
	  else echo "FAIL metal difference case: the cut proof did not fail"; exit 1; fi

metal-scan-shift: $(METAL_FINAL)
	$(MAKE) scan-shift SCAN_NETLIST=$(METAL_DIR)/final/weidenbach_cmp.v DFT_DIR=$(METAL_DIR)/dft

# Wires and vias that the rounds changed, by net and layer
metal-wires: $(METAL_FINAL) scripts/wire_changes.py
	python3 scripts/wire_changes.py --before $(ECO_DIR)/final/weidenbach_cmp.def \
	  --after $(METAL_DIR)/final/weidenbach_cmp.def --report $(METAL_DIR)/wire_changes.txt \
	  --layers M1 M2 M3 M4 M5 M6 M7

# The wire report must refuse the same patch when only M1 to M4 may change
.PHONY: metal-wires-case
metal-wires-case: $(METAL_FINAL) scripts/wire_changes.py
	python3 scripts/wire_changes.py --before $(ECO_DIR)/final/weidenbach_cmp.def \
	  --after $(METAL_DIR)/final/weidenbach_cmp.def --report $(METAL_DIR)/wire_changes_case.txt \
	  --layers M1 M2 M3 M4 > /dev/null && status=0 || status=$$?; grep '^FAIL' $(METAL_DIR)/wire_changes_case.txt || true; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL wire changes: layers outside' $(METAL_DIR)/wire_changes_case.txt; then \
	    echo "PASS metal wires case: a change above M4 is refused"; \
	  else echo "FAIL metal wires case: the change above M4 was not refused"; exit 1; fi

METAL_TIMING_FILES := $(foreach run,func_eco shift,$(foreach corner,$(CLOCK_CORNERS),$(METAL_DIR)/timing/$(run)_$(corner).slack))

metal-timing: $(METAL_TIMING_FILES)

$(METAL_DIR)/timing/%.slack: $(METAL_DIR)/final/weidenbach_cmp.odb $(METAL_DIR)/final/weidenbach_cmp.spef flow/timing.tcl $(LATE_FILES)
	$(call run_layout_as,flow/timing.tcl,metal_timing_$*,\
	  TIMING_MODE=$(if $(filter shift,$(call timing_label,$*)),shift,func) TIMING_CORNER=$(call timing_corner,$*) \
	  TIMING_LABEL=$(call timing_label,$*) TIMING_DIR=$(METAL_DIR)/timing CORE_PERIOD=1000 \
	  TIMING_DB=$(METAL_DIR)/final/weidenbach_cmp.odb TIMING_SPEF=$(METAL_DIR)/final/weidenbach_cmp.spef)

METAL_CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,func shift,$(METAL_DIR)/reports/clock_report_$(corner)_$(mode).txt))

metal-clock-report: $(METAL_CLOCK_REPORTS)
	cat $(METAL_CLOCK_REPORTS) | tee $(METAL_DIR)/reports/clock_report.txt

$(METAL_DIR)/reports/clock_report_%.txt: $(METAL_DIR)/final/weidenbach_cmp.odb $(METAL_DIR)/final/weidenbach_cmp.spef scripts/clock_report.tcl
	$(call run_layout_as,scripts/clock_report.tcl,metal_clock_report_$*,\
	  CLOCK_CORNER=$(firstword $(subst _, ,$*)) CLOCK_MODE=$(lastword $(subst _, ,$*)) CORE_PERIOD=1000 \
	  CLOCK_STEM=$(METAL_DIR)/final/weidenbach_cmp CLOCK_DIR=$(METAL_DIR)/reports)

# The frozen check must refuse a copy of round 1 that also removes a filler
METAL_CASE_DIR := build/metal_case

metal-frozen-case: $(ECO_FINAL)
	$(call run_layout_as,eco/metal_case.tcl,metal_case,\
	  ECO_START_DB=$(ECO_DIR)/final/weidenbach_cmp.odb ECO_START_SPEF=$(ECO_DIR)/final/weidenbach_cmp.spef \
	  ECO_DIR=$(METAL_CASE_DIR))
	$(call merge_gds,$(METAL_CASE_DIR)/weidenbach_cmp.def,$(METAL_CASE_DIR)/weidenbach_cmp.gds,metal_case_gds)
	signoff run $(METAL_SIGNOFF) -D metal_dir=$(METAL_CASE_DIR) --only frozen --out build/signoff/metal_case \
	  > $(METAL_CASE_DIR)/frozen.log 2>&1 && status=0 || status=$$?; cat $(METAL_CASE_DIR)/frozen.log; \
	  if [ $$status -ne 0 ] && grep -q 'fail base_layers' $(METAL_CASE_DIR)/frozen.log; then \
	    echo "PASS metal frozen case: the frozen check fails on base_layers"; \
	  else echo "FAIL metal frozen case: the frozen check did not fail on base_layers"; exit 1; fi

# ----------------------------------------------------------------------------
# Spare-cell checks
# ----------------------------------------------------------------------------

# Count, share and spread of the modules, nothing in the keep-out or a halo,
# every free spare tied and unloaded, and no spare on a clock or scan net
.PHONY: spare-check spare-check-cases spare-equivalence
SPARE_LEFS       := $(filter-out %/asap7_tech_1x_201209.lef,$(GDS_LEFS))
SPARE_CHECK_ARGS := $(foreach lef,$(SPARE_LEFS),--lef $(lef)) --settings flow/spare_settings.tcl \
                    --min-share 1 --max-share 2 --max-distance 16 --max-p95 12

# $(1): DEF, $(2): folder of the report and the spare list, $(3): used spares
define check_spares
	mkdir -p $(2)
	python3 scripts/check_spares.py --def $(1) $(SPARE_CHECK_ARGS) $(foreach name,$(3),--used $(name)) \
	  --report $(2)/spare_check.txt --list $(2)/spares.txt
endef

spare-check: $(SPARE_FINAL) $(ECO_FINAL) $(GRADE_FINAL) $(METAL_FINAL)
	$(call check_spares,$(SPARE_STEM).def,$(SPARE_DIR)/check)
	$(call check_spares,$(ECO_DIR)/final/weidenbach_cmp.def,$(ECO_DIR)/check)
	$(call check_spares,$(GRADE_DIR)/final/weidenbach_cmp.def,$(GRADE_DIR)/check)
	$(call check_spares,$(METAL_DIR)/final/weidenbach_cmp.def,$(METAL_DIR)/check,$(METAL_USED))

# The check passes the spare layout and fails a spare in the keep-out and
# a spare input left open
spare-check-cases: $(SPARE_FINAL)
	python3 tests/cases/check_spares.py $(SPARE_STEM).def -- $(SPARE_CHECK_ARGS)

# The base's spare netlist against the signed-off one: only the spares differ
$(SPARE_DIR)/proved: $(SPARE_FINAL) tools/tools.mk
	$(call run_netlist_equivalence,$(SPARE_DIR)/equivalence,$(FLOW_DIR)/6_final.v,$(SPARE_STEM).v)
	touch $@

spare-equivalence: $(SPARE_DIR)/proved

# The picture of revision B's patch: the spare modules, the used spares and
# the rerouted nets. doc/images/spares.png is release 1.2's picture of its
# qualification patch, made by this target at release 1.2 (commit 22d582b).
.PHONY: spare-picture
spare-picture: spare-check metal-wires
	python3 scripts/render_spares.py --def $(METAL_DIR)/final/weidenbach_cmp.def \
	  $(foreach lef,$(SPARE_LEFS),--lef $(lef)) --zoom 64 \
	  --spares $(METAL_DIR)/check/spares.txt --nets $(METAL_DIR)/wire_changes.txt --output doc/images/revision_b.png

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEW_CORNERS := SS TT FF
HANDOFF_DIR  := build/handoff

.PHONY: views handoff handoff-base handoff-eco handoff-grade handoff-metal
views: $(foreach corner,$(VIEW_CORNERS),$(SPARE_DIR)/views/weidenbach_cmp_$(corner).lib)

# One session a corner, so that each view holds its own corner's delays
$(SPARE_DIR)/views/weidenbach_cmp_%.lib: $(SPARE_STEM).odb $(SPARE_STEM).spef flow/views.tcl flow/session.tcl
	$(call run_layout_as,flow/views.tcl,views_$*,\
	  VIEW_CORNER=$* VIEW_DB=$(SPARE_STEM).odb VIEW_SPEF=$(SPARE_STEM).spef VIEW_DIR=$(SPARE_DIR)/views)

$(ECO_DIR)/views/weidenbach_cmp_%.lib: $(ECO_DIR)/final/weidenbach_cmp.odb $(ECO_DIR)/final/weidenbach_cmp.spef flow/views.tcl flow/session.tcl
	$(call run_layout_as,flow/views.tcl,eco_views_$*,\
	  VIEW_CORNER=$* VIEW_DB=$(ECO_DIR)/final/weidenbach_cmp.odb VIEW_SPEF=$(ECO_DIR)/final/weidenbach_cmp.spef \
	  VIEW_DIR=$(ECO_DIR)/views CORE_PERIOD=1000)

$(GRADE_DIR)/views/weidenbach_cmp_%.lib: $(GRADE_DIR)/final/weidenbach_cmp.odb $(GRADE_DIR)/final/weidenbach_cmp.spef flow/views.tcl flow/session.tcl
	$(call run_layout_as,flow/views.tcl,grade_views_$*,\
	  VIEW_CORNER=$* VIEW_DB=$(GRADE_DIR)/final/weidenbach_cmp.odb VIEW_SPEF=$(GRADE_DIR)/final/weidenbach_cmp.spef \
	  VIEW_DIR=$(GRADE_DIR)/views CORE_PERIOD=$(GRADE_PERIOD))

# Each revision gets its GDS, abstract LEF, Liberty per corner, netlist,
# SPEF per corner (ASAP7 has one set of extraction rules, so the three are
# one extraction) and the constraints of each mode as timed. The ECO
# revision also carries its round scripts and their figures.
# $(1): folder, $(2): DEF, GDS, netlist and SPEF stem, $(3): views, $(4): timing,
# $(5): label of the func timing run
define handoff_set
	rm -rf $(1) && mkdir -p $(1)
	cp $(2).def $(1)/weidenbach_cmp.def
	cp $(2).gds $(1)/weidenbach_cmp.gds
	cp $(2).v $(1)/weidenbach_cmp.v
	$(foreach corner,$(VIEW_CORNERS),cp $(2).spef $(1)/weidenbach_cmp_$(corner).spef;)
	cp $(3)/weidenbach_cmp.lef $(1)/
	$(foreach corner,$(VIEW_CORNERS),cp $(3)/weidenbach_cmp_$(corner).lib $(1)/;)
	cp $(4)/$(5).sdc $(1)/weidenbach_cmp_func.sdc
	cp $(4)/shift.sdc $(1)/weidenbach_cmp_shift.sdc
endef

handoff: handoff-base handoff-eco handoff-grade handoff-metal

handoff-base: views spare timing spare-check
	$(call handoff_set,$(HANDOFF_DIR)/base,$(SPARE_STEM),$(SPARE_DIR)/views,$(TIMING_DIR),func_base)
	cp $(SPARE_STEM).odb $(HANDOFF_DIR)/base/weidenbach_cmp.odb
	cp $(SPARE_DIR)/check/spares.txt $(SPARE_DIR)/check/spare_check.txt $(HANDOFF_DIR)/base/

handoff-eco: $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/views/weidenbach_cmp_$(corner).lib) eco eco-timing eco-change spare-check
	$(call handoff_set,$(HANDOFF_DIR)/eco,$(ECO_DIR)/final/weidenbach_cmp,$(ECO_DIR)/views,$(ECO_DIR)/timing,func_eco)
	cp $(ECO_DIR)/final/weidenbach_cmp.odb $(HANDOFF_DIR)/eco/weidenbach_cmp.odb
	cp $(ECO_DIR)/check/spares.txt $(ECO_DIR)/check/spare_check.txt $(HANDOFF_DIR)/eco/
	mkdir -p $(HANDOFF_DIR)/eco/rounds
	cp eco/round*.tcl eco/repair.tcl eco/settings.tcl $(ECO_DIR)/eco_change.rst $(HANDOFF_DIR)/eco/rounds/
	$(foreach round,$(ECO_ROUNDS),cp $(ECO_DIR)/round$(round)/before.rpt $(HANDOFF_DIR)/eco/rounds/round$(round)_before.rpt; \
	  cp $(ECO_DIR)/round$(round)/after.rpt $(HANDOFF_DIR)/eco/rounds/round$(round)_after.rpt; \
	  cp $(ECO_DIR)/round$(round)/changes.rpt $(HANDOFF_DIR)/eco/rounds/round$(round)_changes.rpt;)

handoff-grade: $(foreach corner,$(VIEW_CORNERS),$(GRADE_DIR)/views/weidenbach_cmp_$(corner).lib) grade grade-timing grade-change spare-check
	$(call handoff_set,$(HANDOFF_DIR)/grade,$(GRADE_DIR)/final/weidenbach_cmp,$(GRADE_DIR)/views,$(GRADE_DIR)/timing,func_grade)
	cp $(GRADE_DIR)/final/weidenbach_cmp.odb $(HANDOFF_DIR)/grade/weidenbach_cmp.odb
	cp $(GRADE_DIR)/check/spares.txt $(GRADE_DIR)/check/spare_check.txt $(HANDOFF_DIR)/grade/
	mkdir -p $(HANDOFF_DIR)/grade/rounds
	cp eco/grade_*.tcl eco/round_open.tcl eco/repair.tcl eco/settings.tcl $(GRADE_DIR)/eco_change.rst $(HANDOFF_DIR)/grade/rounds/
	$(foreach round,$(GRADE_ROUNDS),cp $(GRADE_DIR)/round$(round)/before.rpt $(HANDOFF_DIR)/grade/rounds/round$(round)_before.rpt; \
	  cp $(GRADE_DIR)/round$(round)/after.rpt $(HANDOFF_DIR)/grade/rounds/round$(round)_after.rpt; \
	  cp $(GRADE_DIR)/round$(round)/changes.rpt $(HANDOFF_DIR)/grade/rounds/round$(round)_changes.rpt;)

$(METAL_DIR)/views/weidenbach_cmp_%.lib: $(METAL_DIR)/final/weidenbach_cmp.odb $(METAL_DIR)/final/weidenbach_cmp.spef flow/views.tcl flow/session.tcl
	$(call run_layout_as,flow/views.tcl,metal_views_$*,\
	  VIEW_CORNER=$* VIEW_DB=$(METAL_DIR)/final/weidenbach_cmp.odb VIEW_SPEF=$(METAL_DIR)/final/weidenbach_cmp.spef \
	  VIEW_DIR=$(METAL_DIR)/views CORE_PERIOD=1000)

handoff-metal: $(foreach corner,$(VIEW_CORNERS),$(METAL_DIR)/views/weidenbach_cmp_$(corner).lib) metal metal-timing metal-wires spare-check \
  $(REVB_REGISTERS)
	$(call handoff_set,$(HANDOFF_DIR)/metal,$(METAL_DIR)/final/weidenbach_cmp,$(METAL_DIR)/views,$(METAL_DIR)/timing,func_eco)
	cp $(METAL_DIR)/final/weidenbach_cmp.odb $(HANDOFF_DIR)/metal/weidenbach_cmp.odb
	cp $(METAL_DIR)/check/spares.txt $(METAL_DIR)/check/spare_check.txt $(HANDOFF_DIR)/metal/
	mkdir -p $(HANDOFF_DIR)/metal/rounds
	cp eco/metal_round*.tcl eco/round_open.tcl eco/metal_settings.tcl $(METAL_DIR)/wire_changes.txt $(REVB_REGISTERS) $(HANDOFF_DIR)/metal/rounds/
	$(foreach round,$(METAL_ROUNDS),cp $(METAL_DIR)/round$(round)/changes.rpt $(HANDOFF_DIR)/metal/rounds/round$(round)_changes.rpt;)

# ----------------------------------------------------------------------------
# Portrait derivative
# ----------------------------------------------------------------------------

include flow/derivative.mk
include flow/portrait/portrait.mk
include flow/portrait/merge.mk
include flow/revision_c/revision_c.mk
include tests/revision_c/power.mk
include flow/six/six.mk

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off command on the seven designs, then the project's own
# checks of what it does not measure: scan shift on the final netlists,
# unknowns after reset, clock slew and skew per corner, the floorplan,
# keep-out and SLVT targets, the spare cells, the round proofs, the
# portrait's hand-off merge check, revision C's proofs and clock checks,
# the six-lane derivative's proofs, cases and merge check, and the layout
# digests.
.PHONY: signoff
signoff: final gds spare eco grade metal revision-b-sources revision-b-synth revision-b-difference portrait \
  revision-c revision-c-tb six
	signoff run $(SIGNOFF_CONFIG)
	signoff run $(ECO_SIGNOFF)
	signoff run $(GRADE_SIGNOFF)
	signoff run $(METAL_SIGNOFF)
	$(MAKE) clock-report scan-shift xprop bound-checks check-floorplan check-final
	$(MAKE) spare-equivalence spare-check spare-check-cases
	$(MAKE) eco-equivalence eco-change eco-scan-shift correlate layout-digest
	$(MAKE) grade-clock-report grade-equivalence grade-change grade-scan-shift grade-xprop grade-check-final
	$(MAKE) metal-clock-report metal-equivalence metal-difference-case metal-scan-shift metal-wires metal-wires-case metal-check-final metal-frozen-case
	$(MAKE) revision-b-patch-case model-test model-revision-b-case xprop-revision-b xprop-revision-b-case netlist-xprop-revision-b
	$(MAKE) bound-checks-revision-b revision-b-bench revision-b-bench-on-a revision-b-judge-case
	signoff run $(PORTRAIT_SIGNOFF)
	$(MAKE) portrait-checks handoff handoff-portrait portrait-merge-check portrait-merge-case portrait-merge-via-case portrait-digest
	signoff run $(REVC_SIGNOFF)
	$(MAKE) revision-c-checks handoff-revision-c revision-c-digest
	signoff run $(SIX_SIGNOFF)
	$(MAKE) six-checks handoff-six six-merge-check six-merge-case six-digest
	$(MAKE) view-names view-names-case

# ----------------------------------------------------------------------------
# Names in the hand-off views
# ----------------------------------------------------------------------------

# Every view that the hand-off targets write must name the configuration's
# own cell, read after those targets as make signoff runs them. The
# database's block name is read in a layout session of its own.
VIEW_NAME_DESIGNS := base:weidenbach_cmp eco:weidenbach_cmp grade:weidenbach_cmp metal:weidenbach_cmp \
                     portrait:$(PORTRAIT_TOP) revision_c:$(REVC_TOP) six:$(SIX_TOP)
VIEW_NAMES_DIR    := build/view_names
VIEW_CASE_DIR     := $(VIEW_NAMES_DIR)/case
view_label         = $(firstword $(subst :, ,$(1)))
view_cell          = $(lastword $(subst :, ,$(filter $(1):%,$(VIEW_NAME_DESIGNS))))

.PHONY: view-names view-names-case
view-names: $(foreach design,$(VIEW_NAME_DESIGNS),$(VIEW_NAMES_DIR)/$(call view_label,$(design)).odb_name) \
  scripts/check_view_names.py
	$(PYTHON_EXE) scripts/check_view_names.py --report $(VIEW_NAMES_DIR)/report.txt \
	  $(foreach design,$(VIEW_NAME_DESIGNS),--design $(call view_label,$(design))=$(call view_cell,$(call view_label,$(design))),$(HANDOFF_DIR)/$(call view_label,$(design)),$(VIEW_NAMES_DIR)/$(call view_label,$(design)).odb_name)

$(VIEW_NAMES_DIR)/%.odb_name: FORCE
	@mkdir -p $(@D) && rm -f $@
	$(call run_layout_as,scripts/odb_name.tcl,odb_name_$*,\
	  ODB_FILE=$(HANDOFF_DIR)/$*/$(call view_cell,$*).odb ODB_NAME_FILE=$@)

# The portrait's views with its Liberty and SPEF copied from a rename that
# missed them, so that they still name weidenbach_cmp. The check must fail
# on exactly those six views, on the library, cell and design names.
VIEW_CASE_LINE := ^FAIL view names case: $(PORTRAIT_TOP)_(SS|TT|FF)\.(lib: (library weidenbach_cmp_(SS|TT|FF)|cell weidenbach_cmp)|spef: design weidenbach_cmp), expected

view-names-case: $(VIEW_NAMES_DIR)/portrait.odb_name scripts/check_view_names.py
	rm -rf $(VIEW_CASE_DIR) && mkdir -p $(VIEW_CASE_DIR)
	ln -s $(foreach kind,def gds lef v odb,$(abspath $(PORTRAIT_HANDOFF)/$(PORTRAIT_TOP).$(kind))) \
	  $(foreach mode,func shift,$(abspath $(PORTRAIT_HANDOFF)/$(PORTRAIT_TOP)_$(mode).sdc)) $(VIEW_CASE_DIR)/
	$(foreach corner,$(VIEW_CORNERS),$(foreach kind,lib spef,\
	  sed 's/$(PORTRAIT_TOP)/weidenbach_cmp/g' $(PORTRAIT_HANDOFF)/$(PORTRAIT_TOP)_$(corner).$(kind) > $(VIEW_CASE_DIR)/$(PORTRAIT_TOP)_$(corner).$(kind);))
	@$(PYTHON_EXE) scripts/check_view_names.py --report $(VIEW_CASE_DIR).txt \
	  --design case=$(PORTRAIT_TOP),$(VIEW_CASE_DIR),$(VIEW_NAMES_DIR)/portrait.odb_name > $(VIEW_CASE_DIR).log && status=0 || status=$$?; \
	  cat $(VIEW_CASE_DIR).log; \
	  expected=$$(grep -cE '$(VIEW_CASE_LINE)' $(VIEW_CASE_DIR).log || true); \
	  views=$$(grep -c '^FAIL view names case: [^ ]*: ' $(VIEW_CASE_DIR).log || true); \
	  if [ $$status -eq 1 ] && [ $$expected -eq 9 ] && [ $$views -eq 9 ]; then \
	    echo "PASS view names case: the Liberty and SPEF that name weidenbach_cmp fail, 9 of 9 names"; \
	  else echo "FAIL view names case: exit $$status, $$expected of 9 expected failures, $$views in all"; exit 1; fi

# The floorplan targets on the final layouts of the grade and of the
# metal-only revision
.PHONY: grade-check-final metal-check-final
grade-check-final: $(GRADE_DIR)/final/weidenbach_cmp.def
	FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --routed --def $<

metal-check-final: $(METAL_DIR)/final/weidenbach_cmp.def
	FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --routed --def $<

# Revision A's layouts and netlists, of the three designs and of the frozen
# base that the spare stage starts from, against the digests of release 1.2
# (runs/release-1.2.digest, which also holds the qualification patch that
# revision B replaced). Revision B's layout, netlist and synthesized netlist
# have their own file, runs/revision-b.digest. A GDS is compared with its
# time stamps set to zero. Release 1.0's digests stay in
# runs/release-1.0.digest as its record.
design_stem     = $(if $(filter base,$(1)),$(SPARE_STEM),build/$(1)/final/weidenbach_cmp)
LAYOUT_FILES    := frozen.def=$(FLOW_DIR)/6_final.def frozen.gds=$(FLOW_DIR)/6_final.gds frozen.v=$(FLOW_DIR)/6_final.v \
  $(foreach design,base eco grade,$(foreach kind,def gds v,$(design).$(kind)=$(call design_stem,$(design)).$(kind)))
LAYOUT_DIGEST   := runs/release-1.2.digest
REVB_FILES      := $(foreach kind,def gds v,metal.$(kind)=$(call design_stem,metal).$(kind)) \
                   revision_b_synth.v=$(REVB_SYNTH_DIR)/weidenbach_cmp.v
REVB_DIGEST     := runs/revision-b.digest

.PHONY: layout-digest layout-digest-file
layout-digest:
	python3 scripts/layout_digest.py $(LAYOUT_FILES) --compare $(LAYOUT_DIGEST) --subset
	python3 scripts/layout_digest.py $(REVB_FILES) --compare $(REVB_DIGEST)

define newline


endef

# $(1): digest file, $(2): NAME=PATH pairs, $(3): comment lines at its head
define write_digest
	{ echo "$(subst $(newline),"; echo ",$(3))"; python3 scripts/layout_digest.py $(2); } > $(1).new
	mv $(1).new $(1)
endef

define REVB_DIGEST_HEADER
# Digests of revision B's layout, netlist and synthesized netlist, written by
# scripts/layout_digest.py (make layout-digest-file) from the files that its sign-off
# runs judged; GDS digests are taken with the stream's time stamps set to zero.
endef

# Writes revision B's digest file from the layout just built
layout-digest-file:
	$(call write_digest,$(REVB_DIGEST),$(REVB_FILES),$(REVB_DIGEST_HEADER))

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIVALENCE_DIR) $(EQUIVALENCE_DIR).sha256
