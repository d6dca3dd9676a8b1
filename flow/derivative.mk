# ----------------------------------------------------------------------------
# derivative.mk  Layout stages and checks shared by the derivatives
# ----------------------------------------------------------------------------

# Each derivative is laid out with the block's stages in a folder of its
# own, under its own cell name and settings. Its .mk file writes the
# floorplan rule, and the tree rule too where PREFIX_OWN_TREE is set.
# $(1): variable prefix, $(2): target prefix

# ----------------------------------------------------------------------------
# Folders
# ----------------------------------------------------------------------------

define derivative_folders
$(1)_FLOW       := $$($(1)_DIR)/flow
$(1)_SPARE      := $$($(1)_DIR)/spare
$(1)_SPARE_STEM := $$($(1)_DIR)/spare/$$($(1)_TOP)
$(1)_REPAIR     := $$($(1)_DIR)/repair
$(1)_FINAL_DIR  := $$($(1)_DIR)/final
$(1)_STEM       := $$($(1)_DIR)/final/$$($(1)_TOP)
$(1)_FINAL      := $$(addprefix $$($(1)_DIR)/final/$$($(1)_TOP).,odb def v spef gds)
$(1)_VIEWS      := $$($(1)_DIR)/final/views
$(1)_HANDOFF    := $$(HANDOFF_DIR)/$$(notdir $$($(1)_DIR))
endef

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

define derivative_layout
.PHONY: $(2)-floorplan $(2)-place $(2)-cts $(2)-route $(2)-final
$(2)-floorplan: $$($(1)_FLOW)/2_floorplan.odb
$(2)-place: $$($(1)_FLOW)/3_place.def
$(2)-cts: $$($(1)_FLOW)/4_cts.odb
$(2)-route: $$($(1)_FLOW)/5_route.odb
$(2)-final: $$($(1)_FLOW)/6_final.def

$(1)_FLOORPLAN_INPUTS ?= $$($(1)_FLOW)/1_synth.v

$$($(1)_FLOW)/1_synth.v: $$($(1)_NETLIST)
	mkdir -p $$(@D)
	cp $$< $$@

$$($(1)_FLOW)/floorplan.sha256: $$($(1)_FLOORPLAN_INPUTS) FORCE
	$$(call stamp,$$($(1)_FLOORPLAN_INPUTS) $$(SDC_FILES) $$($(1)_FLOW_FILES) tools/tools.mk,$$($(1)_STAMP))

$$($(1)_FLOW)/place.sha256: $$($(1)_FLOW)/2_floorplan.odb FORCE
	$$(call stamp,$$($(1)_FLOW)/2_floorplan.odb $$(SDC_FILES) $$($(1)_FLOW_FILES) tools/tools.mk,$$($(1)_STAMP))

$$($(1)_FLOW)/3_place.def: $$($(1)_FLOW)/place.sha256
	$$(call run_layout_in,flow/place.tcl,$$($(1)_FLOW),place,$$($(1)_ENV))

$$($(1)_FLOW)/cts.sha256: $$($(1)_FLOW)/3_place.def FORCE
	$$(call stamp,$$($(1)_FLOW)/3_place.odb flow/cts.tcl flow/scan_rules.tcl flow/scan_reorder.tcl $$($(1)_LATE_FILES),$$($(1)_STAMP))

ifndef $(1)_OWN_TREE
$$($(1)_FLOW)/4_cts.odb: $$($(1)_FLOW)/cts.sha256
	$$(call run_layout_in,flow/cts.tcl,$$($(1)_FLOW),cts,$$($(1)_ENV))
endif

$$($(1)_FLOW)/route.sha256: $$($(1)_FLOW)/4_cts.odb FORCE
	$$(call stamp,$$($(1)_FLOW)/4_cts.odb flow/route.tcl $$($(1)_LATE_FILES),$$($(1)_STAMP))

$$($(1)_FLOW)/5_route.odb: $$($(1)_FLOW)/route.sha256
	$$(call run_layout_in,flow/route.tcl,$$($(1)_FLOW),route,$$($(1)_ENV))

$$($(1)_FLOW)/final.sha256: $$($(1)_FLOW)/5_route.odb FORCE
	$$(call stamp,$$($(1)_FLOW)/5_route.odb flow/finish.tcl $$($(1)_LATE_FILES),$$($(1)_STAMP))

$$($(1)_FLOW)/6_final.def: $$($(1)_FLOW)/final.sha256
	$$(call run_layout_in,flow/finish.tcl,$$($(1)_FLOW),finish,$$($(1)_ENV))

$$($(1)_FLOW)/6_final.odb $$($(1)_FLOW)/6_final.spef $$($(1)_FLOW)/6_final.v: $$($(1)_FLOW)/6_final.def ;

# Spare modules on free sites of the routed layout, then a repair round on
# that database, as the block's ECO rounds run, writes the final layout
$$($(1)_SPARE).sha256: $$($(1)_FLOW)/6_final.def FORCE
	$$(call stamp,$$($(1)_FLOW)/6_final.odb $$($(1)_FLOW)/6_final.spef flow/spare.tcl $$($(1)_SPARE_SETTINGS) $$($(1)_LATE_FILES),$$($(1)_STAMP))

$$($(1)_SPARE_STEM).odb: $$($(1)_SPARE).sha256
	$$(call run_layout_in,flow/spare.tcl,$$($(1)_FLOW),spare,$$($(1)_ENV) SPARE_DIR=$$($(1)_SPARE))

$$($(1)_SPARE_STEM).def $$($(1)_SPARE_STEM).v $$($(1)_SPARE_STEM).spef: $$($(1)_SPARE_STEM).odb ;

$$($(1)_REPAIR).sha256: $$($(1)_SPARE_STEM).odb FORCE
	$$(call stamp,$$($(1)_SPARE_STEM).odb $$($(1)_SPARE_STEM).spef flow/repair.tcl $$(ECO_FILES) $$($(1)_LATE_FILES),$$($(1)_STAMP))

$$($(1)_REPAIR)/$$($(1)_TOP).odb: $$($(1)_REPAIR).sha256
	$$(call run_layout_in,flow/repair.tcl,$$($(1)_FLOW),repair,$$($(1)_ENV) \
	  ECO_START_DB=$$($(1)_SPARE_STEM).odb ECO_START_SPEF=$$($(1)_SPARE_STEM).spef ECO_DIR=$$($(1)_REPAIR))

$$($(1)_REPAIR)/$$($(1)_TOP).def $$($(1)_REPAIR)/$$($(1)_TOP).v $$($(1)_REPAIR)/$$($(1)_TOP).spef: \
  $$($(1)_REPAIR)/$$($(1)_TOP).odb ;

$$($(1)_REPAIR)/$$($(1)_TOP).gds: $$($(1)_REPAIR)/$$($(1)_TOP).odb scripts/merge_gds.py
	mkdir -p $$($(1)_FLOW)/logs
	$$(call merge_gds,$$($(1)_REPAIR)/$$($(1)_TOP).def,$$@,repair_gds,$$($(1)_FLOW),$$($(1)_TOP),$$($(1)_VIA_PREFIX))

$$($(1)_FINAL_DIR)/$$($(1)_TOP).%: $$($(1)_REPAIR)/$$($(1)_TOP).%
	mkdir -p $$(@D)
	cp $$< $$@

# ----------------------------------------------------------------------------
# Checks of the placed and the final layout
# ----------------------------------------------------------------------------

.PHONY: $(2)-check-floorplan $(2)-check-final $(2)-early $(2)-timing $(2)-correlate
.PHONY: $(2)-clock-report $(2)-spare-check $(2)-views $(2)-digest $(2)-digest-file

$(2)-check-floorplan: $$($(1)_FLOW)/3_place.def
	FLOW_DIR=$$($(1)_FLOW) PLATFORM_DIR=$$(PLATFORM_DIR) $$($(1)_ENV) python3 scripts/check_floorplan.py

# Utilization aside
$(2)-check-final: $$($(1)_STEM).def
	FLOW_DIR=$$($(1)_FLOW) PLATFORM_DIR=$$(PLATFORM_DIR) $$($(1)_ENV) python3 scripts/check_floorplan.py --routed --def $$<

# sign-off's early checks on the placed database, given as DEF
$(2)-early: $$($(1)_FLOW)/3_place.def
	signoff run $$($(1)_SIGNOFF) --early $$<

# Both modes at the three corners, one session each, as sign-off times them
$(1)_TIMING_FILES := $$(foreach run,func_eco shift,$$(foreach corner,$$(CLOCK_CORNERS),$$($(1)_FINAL_DIR)/timing/$$(run)_$$(corner).slack))

$(2)-timing: $$($(1)_TIMING_FILES)

$$($(1)_FINAL_DIR)/timing/%.slack: $$($(1)_STEM).odb $$($(1)_STEM).spef flow/timing.tcl $$($(1)_LATE_FILES)
	$$(call run_layout_in,flow/timing.tcl,$$($(1)_FLOW),timing_$$*,$$($(1)_ENV) THREADS=$$(TIMING_THREADS) \
	  TIMING_MODE=$$(if $$(filter shift,$$(call timing_label,$$*)),shift,func) TIMING_CORNER=$$(call timing_corner,$$*) \
	  TIMING_LABEL=$$(call timing_label,$$*) TIMING_DIR=$$($(1)_FINAL_DIR)/timing \
	  TIMING_DB=$$($(1)_STEM).odb TIMING_SPEF=$$($(1)_STEM).spef)

# The layout's timer against the derivative's last sign-off run
$(2)-correlate: $(2)-timing
	python3 scripts/correlate.py --layout $$($(1)_FINAL_DIR)/timing --runs func_eco shift \
	  --signoff build/signoff/$$(basename $$(notdir $$($(1)_SIGNOFF))) --report $$($(1)_FINAL_DIR)/timing/correlation.rst

# Clock insertion, skew and clock-pin slew per corner and mode
$(1)_CLOCK_REPORTS := $$(foreach corner,$$(CLOCK_CORNERS),$$(foreach mode,func shift,$$($(1)_FINAL_DIR)/reports/clock_report_$$(corner)_$$(mode).txt))

$(2)-clock-report: $$($(1)_CLOCK_REPORTS)
	cat $$($(1)_CLOCK_REPORTS) | tee $$($(1)_FINAL_DIR)/reports/clock_report.txt

$$($(1)_FINAL_DIR)/reports/clock_report_%.txt: $$($(1)_STEM).odb $$($(1)_STEM).spef scripts/clock_report.tcl
	$$(call run_layout_in,scripts/clock_report.tcl,$$($(1)_FLOW),clock_report_$$*,$$($(1)_ENV) THREADS=$$(TIMING_THREADS) \
	  CLOCK_CORNER=$$(firstword $$(subst _, ,$$*)) CLOCK_MODE=$$(lastword $$(subst _, ,$$*)) \
	  CLOCK_STEM=$$($(1)_STEM) CLOCK_DIR=$$($(1)_FINAL_DIR)/reports)

# The spare plan's bars, as on the base
$(2)-spare-check: $$($(1)_FINAL)
	$$(call check_spares,$$($(1)_STEM).def,$$($(1)_FINAL_DIR)/check)

# One session a corner, so that each view holds its own corner's delays
$(2)-views: $$(foreach corner,$$(VIEW_CORNERS),$$($(1)_VIEWS)/$$($(1)_TOP)_$$(corner).lib)

$$($(1)_VIEWS)/$$($(1)_TOP)_%.lib: $$($(1)_STEM).odb $$($(1)_STEM).spef flow/views.tcl flow/session.tcl
	$$(call run_layout_in,flow/views.tcl,$$($(1)_FLOW),views_$$*,$$($(1)_ENV) THREADS=$$(TIMING_THREADS) \
	  VIEW_CORNER=$$* VIEW_DB=$$($(1)_STEM).odb VIEW_SPEF=$$($(1)_STEM).spef VIEW_DIR=$$($(1)_VIEWS))

# The layout, netlist and synthesized netlist against the derivative's
# digest file, which the second target writes from the layout just built
$(1)_DIGEST_FILES := $$(foreach kind,def gds v,$$(notdir $$($(1)_DIR)).$$(kind)=$$($(1)_STEM).$$(kind)) \
                     $$(notdir $$($(1)_DIR))_synth.v=$$($(1)_NETLIST)

$(2)-digest:
	python3 scripts/layout_digest.py $$($(1)_DIGEST_FILES) --compare $$($(1)_DIGEST)

$(2)-digest-file:
	$$(call write_digest,$$($(1)_DIGEST),$$($(1)_DIGEST_FILES),$$($(1)_DIGEST_HEADER))
endef

# ----------------------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------------------

# Netlist, DEF, GDS, database, abstract LEF, Liberty and SPEF per corner (one
# extraction serves the three), the constraints of each mode as timed and
# the spare list, under the derivative's cell name. $(1): variable prefix
define derivative_handoff
	rm -rf $($(1)_HANDOFF) && mkdir -p $($(1)_HANDOFF)
	$(foreach kind,def gds v odb,cp $($(1)_STEM).$(kind) $($(1)_HANDOFF)/$($(1)_TOP).$(kind);)
	$(foreach corner,$(VIEW_CORNERS),cp $($(1)_STEM).spef $($(1)_HANDOFF)/$($(1)_TOP)_$(corner).spef;)
	cp $($(1)_VIEWS)/$($(1)_TOP).lef $($(1)_HANDOFF)/
	$(foreach corner,$(VIEW_CORNERS),cp $($(1)_VIEWS)/$($(1)_TOP)_$(corner).lib $($(1)_HANDOFF)/;)
	cp $($(1)_FINAL_DIR)/timing/func_eco.sdc $($(1)_HANDOFF)/$($(1)_TOP)_func.sdc
	cp $($(1)_FINAL_DIR)/timing/shift.sdc $($(1)_HANDOFF)/$($(1)_TOP)_shift.sdc
	cp $($(1)_FINAL_DIR)/check/spares.txt $($(1)_FINAL_DIR)/check/spare_check.txt $($(1)_HANDOFF)/
endef

# The repair round with the derivative's settings, and its sources as plain
# files where $(2) is given. $(1): variable prefix
define derivative_handoff_repair
	mkdir -p $($(1)_HANDOFF)/repair$(if $(2), $($(1)_HANDOFF)/rtl/models)
	cp flow/repair.tcl $($(1)_HANDOFF)/repair/round.tcl
	cp $($(1)_SETTINGS) $($(1)_HANDOFF)/repair/$(notdir $($(1)_DIR))_settings.tcl
	cp eco/repair.tcl eco/settings.tcl $($(1)_HANDOFF)/repair/
	cp $($(1)_REPAIR)/before.rpt $($(1)_REPAIR)/after.rpt $($(1)_REPAIR)/changes.rpt $($(1)_HANDOFF)/repair/
	$(if $(2),cp $($(1)_RTL) $($(1)_HANDOFF)/rtl/)
	$(if $(2),cp $(filter %/models/fakeregfile_128x64.sv %/models/fakeram_256x128.sv,$($(1)_SIM_RTL)) $($(1)_HANDOFF)/rtl/models/)
endef

# ----------------------------------------------------------------------------
# Floorplan stop cases
# ----------------------------------------------------------------------------

# Each case, name:pattern, runs as the make call $(1)-floorplan-case-NAME in
# folder $(2)/case_NAME, whose failure the check expects, and its log $(4)
# must hold a line that starts with $(5) and matches the pattern. $(3): label,
# $(6): cases, $(7): what a case that did not stop is told. The caller
# marks the line with + so that make treats it as a recursive call.
define floorplan_cases
	@status=0; for case in $(6); do \
	  name=$${case%%:*}; pattern=$${case#*:}; folder=$(2)/case_$$name; \
	  $(call case_make,$(1)-floorplan-case-$$name,$(2)/case_$$name.log,continue) && stage=0 || stage=$$?; \
	  if [ $$stage -ne 0 ] && grep -q "$(5) .*$$pattern" $$folder/logs/$(4) \
	    && [ ! -f $$folder/2_floorplan.odb ]; then \
	    echo "PASS $(3) floorplan case $$name: $$(grep -o '$(5) .*' $$folder/logs/$(4) | grep "$$pattern" | head -1)"; \
	  else echo "FAIL $(3) floorplan case $$name: $(7)"; status=1; fi; \
	done; exit $$status
endef
