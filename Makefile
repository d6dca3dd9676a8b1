# ----------------------------------------------------------------------------
# Makefile  Build, layout and checks of weidenbach_cmp
# ----------------------------------------------------------------------------

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -ec
.DELETE_ON_ERROR:

# In a checkout without the build link, build/ is a plain folder
$(shell test -e build || mkdir build)

include tools/tools.mk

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
FLOW_FILES := $(addprefix flow/,settings.tcl report.tcl floorplan.tcl pdn.tcl scan_swap.tcl \
                place.tcl scan_rules.tcl scan_stitch.tcl) $(wildcard tools/hooks/*.tcl)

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
LATE_FILES    := flow/settings.tcl flow/report.tcl $(wildcard tools/hooks/*.tcl) $(SDC_FILES) tools/tools.mk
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

# $(1): DEF, $(2): GDS, $(3): log name
define merge_gds
	$(PYTHON_EXE) scripts/merge_gds.py --def $(1) --tech $(GDS_TECH) --top weidenbach_cmp \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	  --allow-empty '$(GDS_EMPTY)' -o $(2) > $(FLOW_DIR)/logs/$(3).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/$(3).log; exit 1; }
	tail -1 $(FLOW_DIR)/logs/$(3).log
endef

$(FLOW_DIR)/6_final.gds: $(FLOW_DIR)/6_final.def scripts/merge_gds.py
	$(call merge_gds,$<,$@,merge_gds)

# One session per corner and mode, so that no corner's libraries stand in
# for another's and each mode's constraints are read once
CLOCK_REPORTS := $(foreach corner,$(CLOCK_CORNERS),$(foreach mode,func shift,$(FLOW_DIR)/reports/clock_report_$(corner)_$(mode).txt))

clock-report: $(CLOCK_REPORTS)
	cat $(CLOCK_REPORTS) | tee $(FLOW_DIR)/reports/clock_report.txt

$(FLOW_DIR)/reports/clock_report_%.txt: $(FLOW_DIR)/6_final.def scripts/clock_report.tcl
	$(call run_layout_as,scripts/clock_report.tcl,clock_report_$*,\
	  CLOCK_CORNER=$(firstword $(subst _, ,$*)) CLOCK_MODE=$(lastword $(subst _, ,$*)))

# ----------------------------------------------------------------------------
# Final timing by mode, period and corner
# ----------------------------------------------------------------------------

# Each session reads one mode's constraints once, as sign-off does. The
# runs are func_base (1.0417 ns), func_eco (1.000 ns) and shift.
.PHONY: timing
TIMING_DIR     := $(FLOW_DIR)/timing
TIMING_THREADS ?= 4
TIMING_RUNS    := func_base func_eco shift
TIMING_FILES   := $(foreach run,$(TIMING_RUNS),$(foreach corner,$(CLOCK_CORNERS),$(TIMING_DIR)/$(run)_$(corner).slack))
empty          :=
space          := $(empty) $(empty)
timing_label    = $(subst $(space),_,$(filter-out $(CLOCK_CORNERS),$(subst _, ,$(1))))
timing_corner   = $(lastword $(subst _, ,$(1)))
timing_period   = $(if $(filter func_eco,$(1)),1000,1041.7)

timing: $(TIMING_DIR)/summary.rpt

$(TIMING_DIR)/%.slack: $(FLOW_DIR)/6_final.def flow/timing.tcl $(LATE_FILES)
	$(call run_layout_as,flow/timing.tcl,timing_$*,\
	  TIMING_MODE=$(if $(filter shift,$(call timing_label,$*)),shift,func) TIMING_CORNER=$(call timing_corner,$*) \
	  TIMING_LABEL=$(call timing_label,$*) TIMING_DIR=$(TIMING_DIR) CORE_PERIOD=$(call timing_period,$(call timing_label,$*)) \
	  TIMING_DB=$(FLOW_DIR)/6_final.odb TIMING_SPEF=$(FLOW_DIR)/6_final.spef)

$(TIMING_DIR)/summary.rpt: $(TIMING_FILES) scripts/correlate.py
	python3 scripts/correlate.py --layout $(TIMING_DIR) --report $@

# The layout's timer against the last sign-off run of each revision, worst
# endpoints within 10 ps at SS setup and FF hold
.PHONY: correlate
correlate: timing eco-timing grade-timing
	python3 scripts/correlate.py --layout $(TIMING_DIR) --runs func_base shift \
	  --signoff build/signoff/weidenbach_cmp --report $(TIMING_DIR)/correlation.rst
	python3 scripts/correlate.py --layout $(ECO_DIR)/timing --runs func_eco shift \
	  --signoff build/signoff/weidenbach_cmp_eco --report $(ECO_DIR)/timing/correlation.rst
	python3 scripts/correlate.py --layout $(GRADE_DIR)/timing --runs func_grade shift \
	  --signoff build/signoff/weidenbach_cmp_1100 --report $(GRADE_DIR)/timing/correlation.rst

# Worst path of each path group at SS, timed by the open timer on sign-off's
# parasitics: the layout's timer reads some complex-gate arcs up to 15 ps
# slower, and the record gives sign-off's figures.
.PHONY: path-groups
path-groups: $(FLOW_DIR)/6_final.def
	$(foreach period,1041.7 1000,FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PATH_DEF=$(FLOW_DIR)/6_final.def \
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
check-final: $(FLOW_DIR)/6_final.def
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
SCAN_NETLIST := $(FLOW_DIR)/6_final.v
CELL_LIBERTY := $(filter-out %/fakeregfile_128x64.lib %/fakeram_256x128.lib,$(EQUIVALENCE_LIBS))

scan-shift: $(DFT_DIR)/scan_shift.passed
xprop: $(DFT_DIR)/xprop.passed

$(DFT_DIR)/scan_shift.sha256: $(FLOW_DIR)/6_final.def FORCE
	$(call stamp,$(SCAN_NETLIST) $(wildcard tests/scan/*.*) rtl/models/fakeregfile_128x64.sv rtl/models/fakeram_256x128.sv tools/tools.mk,$(SIMULATION_VERSION))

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
# clk_core periods of both revisions, in the four-state simulator and in
# Verilator; not part of CI or sign-off
SEEDS         ?= 1-20
SWEEP_PERIODS := 1.0417 1.000
SWEEP_JOBS    ?= 12
SWEEP_DIR     ?= build/sweep
.PHONY: seed-sweep
seed-sweep:
	SIMULATE='$(SIMULATE_ONE_THREAD)' RTL_FILES='$(RTL_FILES)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	PERIODS='$(SWEEP_PERIODS)' SEEDS='$(SEEDS)' SWEEP_JOBS=$(SWEEP_JOBS) SWEEP_DIR=$(SWEEP_DIR) \
	$(if $(SWEEP_TESTS),SWEEP_TESTS='$(SWEEP_TESTS)') tb/run_seed_sweep.sh

# The reset run on a final netlist in place of the RTL, from all-X state
.PHONY: netlist-xprop
netlist-xprop:
	SIMULATE='$(SIMULATE_GATES)' XPROP_NETLIST=$(XPROP_NETLIST) CELL_LIBERTY='$(CELL_LIBERTY)' DFT_DIR=$(DFT_DIR) \
	RTL_FILES='$(XPROP_NETLIST) rtl/models/fakeregfile_128x64.sv rtl/models/fakeram_256x128.sv' \
	tests/xprop/run_xprop.sh

$(DFT_DIR)/xprop.sha256: FORCE
	$(call stamp,$(RTL_FILES) $(wildcard tests/xprop/*.*) tests/scan/cell_models.py tools/tools.mk,$(SIMULATION_VERSION))

$(DFT_DIR)/xprop.passed: $(DFT_DIR)/xprop.sha256
	SIMULATE='$(SIMULATE)' RTL_FILES='$(RTL_FILES)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	DFT_DIR=$(DFT_DIR) tests/xprop/run_xprop.sh
	cp $< $@

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

.PHONY: ci clean versions

ci: bench mutants coverage bound-checks eco-change-cases synth place check-place equivalence early check-floorplan

# ----------------------------------------------------------------------------
# ECO revision at 1.0 GHz
# ----------------------------------------------------------------------------

# Each round starts from the one before it, round 1 from the frozen base
# layout, and the last round is the revision's final layout.
.PHONY: eco eco-equivalence eco-change eco-timing
ECO_DIR        := build/eco
ECO_ROUNDS     := 1
ECO_LAST       := $(ECO_DIR)/round$(lastword $(ECO_ROUNDS))
ECO_FILES      := eco/repair.tcl eco/settings.tcl
ECO_SIGNOFF    := signoff/weidenbach_cmp_eco.toml

eco_start_db    = $(if $(filter 1,$(1)),$(FLOW_DIR)/6_final.odb,$(ECO_DIR)/round$(shell echo $$(($(1) - 1)))/weidenbach_cmp.odb)
eco_start_spef  = $(if $(filter 1,$(1)),$(FLOW_DIR)/6_final.spef,$(ECO_DIR)/round$(shell echo $$(($(1) - 1)))/weidenbach_cmp.spef)

define eco_round_rule
$(ECO_DIR)/round$(1).sha256: $(call eco_start_db,$(1)) FORCE
	$$(call stamp,$(call eco_start_db,$(1)) $(call eco_start_spef,$(1)) eco/round$(1).tcl $(ECO_FILES) $(LATE_FILES),$(LATE_SETTINGS))

$(ECO_DIR)/round$(1)/weidenbach_cmp.odb: $(ECO_DIR)/round$(1).sha256
	$$(call run_layout_as,eco/round$(1).tcl,eco_round$(1),\
	  ECO_START_DB=$(call eco_start_db,$(1)) ECO_START_SPEF=$(call eco_start_spef,$(1)) ECO_DIR=$(ECO_DIR)/round$(1))

$(ECO_DIR)/round$(1)/weidenbach_cmp.gds: $(ECO_DIR)/round$(1)/weidenbach_cmp.odb scripts/merge_gds.py
	$$(call merge_gds,$(ECO_DIR)/round$(1)/weidenbach_cmp.def,$$@,eco_round$(1)_gds)
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round_rule,$(round))))

ECO_FINAL := $(addprefix $(ECO_DIR)/final/weidenbach_cmp.,odb def v spef gds)

eco: $(ECO_FINAL)

$(ECO_DIR)/final/weidenbach_cmp.%: $(ECO_LAST)/weidenbach_cmp.%
	mkdir -p $(@D)
	cp $< $@

# Every round against the frozen netlist, with the scan chains in both
$(ECO_DIR)/round%/proved: $(ECO_DIR)/round%/weidenbach_cmp.odb $(FLOW_DIR)/6_final.def tools/tools.mk
	$(call run_netlist_equivalence,$(ECO_DIR)/round$*/equivalence,$(FLOW_DIR)/6_final.v,$(ECO_DIR)/round$*/weidenbach_cmp.v)
	touch $@

eco-equivalence: $(foreach round,$(ECO_ROUNDS),$(ECO_DIR)/round$(round)/proved)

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
	python3 scripts/eco_change.py --frozen $(FLOW_DIR)/6_final.def \
	  $(foreach round,$(ECO_ROUNDS),--round $(ECO_DIR)/round$(round)/weidenbach_cmp.def) \
	  --max-share 4 --max-slvt 32 --report $(ECO_DIR)/eco_change.rst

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

# The grade's rounds run like the revision's, round 1 on the frozen base
# layout, at the grade's period. Each round is a stage of its own, and the
# last round is the grade's final layout.
.PHONY: grade grade-equivalence grade-change grade-timing grade-scan-shift grade-xprop
GRADE_DIR      := build/grade
GRADE_ROUNDS   := 1 2
GRADE_LAST     := $(GRADE_DIR)/round$(lastword $(GRADE_ROUNDS))
GRADE_FILES    := eco/repair.tcl eco/settings.tcl eco/grade_settings.tcl eco/grade_open.tcl eco/grade_close.tcl
GRADE_SIGNOFF  := signoff/weidenbach_cmp_1100.toml
GRADE_PERIOD   := 909

grade_start     = $(if $(filter 1,$(1)),$(FLOW_DIR)/6_final,$(GRADE_DIR)/round$(shell echo $$(($(1) - 1)))/weidenbach_cmp)

define grade_round_rule
$(GRADE_DIR)/round$(1).sha256: $(call grade_start,$(1)).odb FORCE
	$$(call stamp,$(call grade_start,$(1)).odb $(call grade_start,$(1)).spef eco/grade_round$(1).tcl $(GRADE_FILES) $(LATE_FILES),$(LATE_SETTINGS))

$(GRADE_DIR)/round$(1)/weidenbach_cmp.odb: $(GRADE_DIR)/round$(1).sha256
	$$(call run_layout_as,eco/grade_round$(1).tcl,grade_round$(1),\
	  ECO_START_DB=$(call grade_start,$(1)).odb ECO_START_SPEF=$(call grade_start,$(1)).spef ECO_DIR=$(GRADE_DIR)/round$(1))

$(GRADE_DIR)/round$(1)/weidenbach_cmp.gds: $(GRADE_DIR)/round$(1)/weidenbach_cmp.odb scripts/merge_gds.py
	$$(call merge_gds,$(GRADE_DIR)/round$(1)/weidenbach_cmp.def,$$@,grade_round$(1)_gds)
endef
$(foreach round,$(GRADE_ROUNDS),$(eval $(call grade_round_rule,$(round))))

GRADE_FINAL := $(addprefix $(GRADE_DIR)/final/weidenbach_cmp.,odb def v spef gds)

grade: $(GRADE_FINAL)

$(GRADE_DIR)/final/weidenbach_cmp.%: $(GRADE_LAST)/weidenbach_cmp.%
	mkdir -p $(@D)
	cp $< $@

# Every round against the frozen netlist, with the scan chains in both
$(GRADE_DIR)/round%/proved: $(GRADE_DIR)/round%/weidenbach_cmp.odb $(FLOW_DIR)/6_final.def tools/tools.mk
	$(call run_netlist_equivalence,$(GRADE_DIR)/round$*/equivalence,$(FLOW_DIR)/6_final.v,$(GRADE_DIR)/round$*/weidenbach_cmp.v)
	touch $@

grade-equivalence: $(foreach round,$(GRADE_ROUNDS),$(GRADE_DIR)/round$(round)/proved)

# The chains and the reset run on the grade's final netlist
grade-scan-shift: $(GRADE_FINAL)
	$(MAKE) scan-shift SCAN_NETLIST=$(GRADE_DIR)/final/weidenbach_cmp.v DFT_DIR=$(GRADE_DIR)/dft

grade-xprop: $(GRADE_FINAL)
	$(MAKE) netlist-xprop XPROP_NETLIST=$(GRADE_DIR)/final/weidenbach_cmp.v DFT_DIR=$(GRADE_DIR)/dft

# Instances changed against the frozen layout, and the SLVT share, within
# the grade's budget of 25 %
grade-change: $(GRADE_FINAL)
	python3 scripts/eco_change.py --frozen $(FLOW_DIR)/6_final.def \
	  $(foreach round,$(GRADE_ROUNDS),--round $(GRADE_DIR)/round$(round)/weidenbach_cmp.def) \
	  --max-share 25 --max-slvt 32 --report $(GRADE_DIR)/eco_change.rst --list $(GRADE_DIR)/changed.txt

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

$(GRADE_DIR)/reports/clock_report_%.txt: $(GRADE_DIR)/final/weidenbach_cmp.odb scripts/clock_report.tcl
	$(call run_layout_as,scripts/clock_report.tcl,grade_clock_report_$*,\
	  CLOCK_CORNER=$(firstword $(subst _, ,$*)) CLOCK_MODE=$(lastword $(subst _, ,$*)) CORE_PERIOD=$(GRADE_PERIOD) \
	  CLOCK_STEM=$(GRADE_DIR)/final/weidenbach_cmp CLOCK_DIR=$(GRADE_DIR)/reports)

# Worst and total negative slack and failing ends of the frozen base and of
# each round at the grade's period, as the rounds time themselves
.PHONY: grade-figures
GRADE_FIGURES := $(GRADE_DIR)/reports/figures_base.txt $(foreach round,$(GRADE_ROUNDS),$(GRADE_DIR)/reports/figures_round$(round).txt)

grade-figures: $(GRADE_FIGURES)
	tail -n +1 $(GRADE_FIGURES)

$(GRADE_DIR)/reports/figures_base.txt: $(FLOW_DIR)/6_final.def scripts/round_figures.tcl
	mkdir -p $(@D)
	$(call run_layout_as,scripts/round_figures.tcl,grade_figures_base,\
	  ROUND_DB=$(FLOW_DIR)/6_final.odb ROUND_SPEF=$(FLOW_DIR)/6_final.spef CORE_PERIOD=$(GRADE_PERIOD) ROUND_REPORT=$@)

$(GRADE_DIR)/reports/figures_round%.txt: $(GRADE_DIR)/round%/weidenbach_cmp.odb scripts/round_figures.tcl
	mkdir -p $(@D)
	$(call run_layout_as,scripts/round_figures.tcl,grade_figures_round$*,\
	  ROUND_DB=$(GRADE_DIR)/round$*/weidenbach_cmp.odb ROUND_SPEF=$(GRADE_DIR)/round$*/weidenbach_cmp.spef \
	  CORE_PERIOD=$(GRADE_PERIOD) ROUND_REPORT=$@)

# Leakage of the 1.0 GHz revision and of the grade at SS and TT
.PHONY: grade-leakage
GRADE_LEAKAGE := $(foreach design,eco grade,$(foreach corner,SS TT,$(GRADE_DIR)/reports/leakage_$(design)_$(corner).txt))

grade-leakage: $(GRADE_LEAKAGE)
	cat $(GRADE_LEAKAGE)

$(GRADE_DIR)/reports/leakage_%.txt: $(ECO_FINAL) $(GRADE_FINAL) scripts/leakage.tcl
	mkdir -p $(@D)
	$(call run_layout_as,scripts/leakage.tcl,leakage_$*,\
	  LEAK_DB=build/$(firstword $(subst _, ,$*))/final/weidenbach_cmp.odb \
	  LEAK_SPEF=build/$(firstword $(subst _, ,$*))/final/weidenbach_cmp.spef \
	  LEAK_CORNER=$(lastword $(subst _, ,$*)) CORE_PERIOD=$(GRADE_PERIOD) LEAK_REPORT=$@)

# What limits each failing path group at SS, on a database and sign-off's
# parasitics: the frozen base at the grade's period before round 1, and
# the grade's final layout after its sign-off run
.PHONY: path-causes
path-causes:
	mkdir -p $(GRADE_DIR)/reports
	$(call run_layout_as,scripts/path_causes.tcl,path_causes_base,\
	  PATH_DB=$(FLOW_DIR)/6_final.odb PATH_SPEF=build/signoff/weidenbach_cmp/parasitics/SS.spef \
	  PATH_CORNER=SS PATH_SIDE=max PATH_SLACK=0 CORE_PERIOD=$(GRADE_PERIOD) \
	  PATH_REPORT=$(GRADE_DIR)/reports/path_causes_base.txt)
	$(call run_layout_as,scripts/path_causes.tcl,path_causes_grade,\
	  PATH_DB=$(GRADE_DIR)/final/weidenbach_cmp.odb PATH_SPEF=build/signoff/weidenbach_cmp_1100/parasitics/SS.spef \
	  PATH_CORNER=SS PATH_SIDE=max PATH_SLACK=40 CORE_PERIOD=$(GRADE_PERIOD) \
	  PATH_REPORT=$(GRADE_DIR)/reports/path_causes_grade.txt)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

VIEW_CORNERS := SS TT FF
HANDOFF_DIR  := build/handoff

.PHONY: views handoff handoff-base handoff-eco handoff-grade
views: $(foreach corner,$(VIEW_CORNERS),$(FLOW_DIR)/views/weidenbach_cmp_$(corner).lib)

# One session a corner, so that each view holds its own corner's delays
$(FLOW_DIR)/views/weidenbach_cmp_%.lib: $(FLOW_DIR)/6_final.def flow/views.tcl
	$(call run_layout_as,flow/views.tcl,views_$*,\
	  VIEW_CORNER=$* VIEW_DB=$(FLOW_DIR)/6_final.odb VIEW_SPEF=$(FLOW_DIR)/6_final.spef VIEW_DIR=$(FLOW_DIR)/views)

$(ECO_DIR)/views/weidenbach_cmp_%.lib: $(ECO_DIR)/final/weidenbach_cmp.odb flow/views.tcl
	$(call run_layout_as,flow/views.tcl,eco_views_$*,\
	  VIEW_CORNER=$* VIEW_DB=$(ECO_DIR)/final/weidenbach_cmp.odb VIEW_SPEF=$(ECO_DIR)/final/weidenbach_cmp.spef \
	  VIEW_DIR=$(ECO_DIR)/views CORE_PERIOD=1000)

$(GRADE_DIR)/views/weidenbach_cmp_%.lib: $(GRADE_DIR)/final/weidenbach_cmp.odb flow/views.tcl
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

handoff: handoff-base handoff-eco handoff-grade

handoff-base: views gds timing
	$(call handoff_set,$(HANDOFF_DIR)/base,$(FLOW_DIR)/6_final,$(FLOW_DIR)/views,$(TIMING_DIR),func_base)
	cp $(FLOW_DIR)/6_final.odb $(HANDOFF_DIR)/base/weidenbach_cmp.odb

handoff-eco: $(foreach corner,$(VIEW_CORNERS),$(ECO_DIR)/views/weidenbach_cmp_$(corner).lib) eco eco-timing eco-change
	$(call handoff_set,$(HANDOFF_DIR)/eco,$(ECO_DIR)/final/weidenbach_cmp,$(ECO_DIR)/views,$(ECO_DIR)/timing,func_eco)
	cp $(ECO_DIR)/final/weidenbach_cmp.odb $(HANDOFF_DIR)/eco/weidenbach_cmp.odb
	mkdir -p $(HANDOFF_DIR)/eco/rounds
	cp eco/round*.tcl eco/repair.tcl eco/settings.tcl $(ECO_DIR)/eco_change.rst $(HANDOFF_DIR)/eco/rounds/
	$(foreach round,$(ECO_ROUNDS),cp $(ECO_DIR)/round$(round)/before.rpt $(HANDOFF_DIR)/eco/rounds/round$(round)_before.rpt; \
	  cp $(ECO_DIR)/round$(round)/after.rpt $(HANDOFF_DIR)/eco/rounds/round$(round)_after.rpt; \
	  cp $(ECO_DIR)/round$(round)/changes.rpt $(HANDOFF_DIR)/eco/rounds/round$(round)_changes.rpt;)

handoff-grade: $(foreach corner,$(VIEW_CORNERS),$(GRADE_DIR)/views/weidenbach_cmp_$(corner).lib) grade grade-timing grade-change
	$(call handoff_set,$(HANDOFF_DIR)/grade,$(GRADE_DIR)/final/weidenbach_cmp,$(GRADE_DIR)/views,$(GRADE_DIR)/timing,func_grade)
	cp $(GRADE_DIR)/final/weidenbach_cmp.odb $(HANDOFF_DIR)/grade/weidenbach_cmp.odb
	mkdir -p $(HANDOFF_DIR)/grade/rounds
	cp eco/grade_*.tcl eco/repair.tcl eco/settings.tcl $(GRADE_DIR)/eco_change.rst $(HANDOFF_DIR)/grade/rounds/
	$(foreach round,$(GRADE_ROUNDS),cp $(GRADE_DIR)/round$(round)/before.rpt $(HANDOFF_DIR)/grade/rounds/round$(round)_before.rpt; \
	  cp $(GRADE_DIR)/round$(round)/after.rpt $(HANDOFF_DIR)/grade/rounds/round$(round)_after.rpt; \
	  cp $(GRADE_DIR)/round$(round)/changes.rpt $(HANDOFF_DIR)/grade/rounds/round$(round)_changes.rpt;)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole sign-off command, then the project's own checks of what it does
# not measure: scan shift on the final netlist, unknowns after reset, clock
# slew and skew per corner, and the floorplan, keep-out and SLVT targets.
.PHONY: signoff signoff-base signoff-eco
signoff: final gds eco grade
	signoff run $(SIGNOFF_CONFIG)
	signoff run $(ECO_SIGNOFF)
	signoff run $(GRADE_SIGNOFF)
	$(MAKE) clock-report scan-shift xprop bound-checks check-floorplan check-final
	$(MAKE) eco-equivalence eco-change eco-scan-shift correlate layout-digest
	$(MAKE) grade-clock-report grade-equivalence grade-change grade-scan-shift grade-xprop grade-check-final

# The floorplan targets on the grade's final layout
.PHONY: grade-check-final
grade-check-final: $(GRADE_DIR)/final/weidenbach_cmp.def
	FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) python3 scripts/check_floorplan.py --routed --def $<

# The layouts and netlists of both revisions against the digests of
# release 1.0 (runs/release-1.0.digest), since later releases change the
# testbench only; a GDS is compared with its time stamps set to zero
LAYOUT_FILES := base.def=$(FLOW_DIR)/6_final.def base.gds=$(FLOW_DIR)/6_final.gds base.v=$(FLOW_DIR)/6_final.v \
  eco.def=$(ECO_DIR)/final/weidenbach_cmp.def eco.gds=$(ECO_DIR)/final/weidenbach_cmp.gds \
  eco.v=$(ECO_DIR)/final/weidenbach_cmp.v
.PHONY: layout-digest
layout-digest:
	python3 scripts/layout_digest.py $(LAYOUT_FILES) --compare runs/release-1.0.digest

versions:
	$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIVALENCE_DIR) $(EQUIVALENCE_DIR).sha256
