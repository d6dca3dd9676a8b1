# ----------------------------------------------------------------------------
# tools.mk  Command lines of the synthesis, layout and check tools
# ----------------------------------------------------------------------------

SYNTHESIS   := gatesyn
ROUTER      := laypnr
SIMULATOR   := poppy
EQUIVALENCE := eqcheck

TOOL_VERSIONS := $(SYNTHESIS) --version; $(ROUTER) -version; $(SIMULATOR) --version; $(EQUIVALENCE) --version

# Stage stamps carry the version of the tool that runs the stage
SYNTHESIS_VERSION   = $(shell $(SYNTHESIS) --version)
ROUTER_VERSION      = $(shell $(ROUTER) -version)
EQUIVALENCE_VERSION = $(shell $(EQUIVALENCE) --version)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOP    ?= weidenbach_cmp

define run_synthesis
	SYNTH_DIR=$(SYNTH_DIR) BLEND_CHANNELS=$(BLEND_CHANNELS) PLATFORM_DIR=$(PLATFORM_DIR) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_TOP=$(SYNTH_TOP) SYNTH_SDC=constraints/func.sdc RTL_FILES="$(SYNTH_RTL)" \
	$(SYNTHESIS) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
endef

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# $(1): stage script, run from the project root
define run_layout
	mkdir -p $(FLOW_DIR)/logs
	FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) \
	$(ROUTER) -exit -no_init $(1) > $(FLOW_DIR)/logs/$(basename $(notdir $(1))).log 2>&1 \
	  || { tail -40 $(FLOW_DIR)/logs/$(basename $(notdir $(1))).log; exit 1; }
endef

# $(1): script, $(2): flow folder, $(3): log name, $(4): settings, for a
# derivative's layout in a folder of its own
define run_layout_in
	mkdir -p $(2)/logs
	FLOW_DIR=$(2) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(LAYOUT_THREADS) $(4) \
	$(ROUTER) -exit -no_init $(1) > $(2)/logs/$(3).log 2>&1 \
	  || { tail -40 $(2)/logs/$(3).log; exit 1; }
endef

# $(1): script, $(2): log name, $(3): settings, for sessions side by side
define run_layout_as
	mkdir -p $(FLOW_DIR)/logs
	FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) THREADS=$(TIMING_THREADS) $(3) \
	$(ROUTER) -exit -no_init $(1) > $(FLOW_DIR)/logs/$(2).log 2>&1 \
	  || { tail -40 $(FLOW_DIR)/logs/$(2).log; exit 1; }
endef

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# The reference is the RTL without the scan outputs, which the chains drive
# only in the netlist. $(1): folder of the check, $(2): netlist to prove.
define run_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp -r $(SYNTH_DIR)/stages $(1)/in/stages
	@echo "equivalence: reference from the RTL, job for $(2)"
	@$(SYNTHESIS) ref --top weidenbach_cmp -G BLEND_CHANNELS=$(BLEND_CHANNELS) \
	  $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --remove-port scan_out \
	  --findings $(1)/in/findings.txt -o $(1)/in/reference.v $(SYNTH_RTL) > $(1)/reference.log 2>&1 \
	  || { tail -30 $(1)/reference.log; exit 1; }
	@python3 tools/equivalence_job.py --netlist $(2) --folder $(1) --clocks clk_core clk_reg \
	  --budget $(EQUIVALENCE_BUDGET) --threads $(EQUIVALENCE_THREADS) $(EQUIVALENCE_LIBS)
	cd -P $(1) && $(EQUIVALENCE) --config job.yaml > check.log 2>&1; status=$$?; \
	  tail -5 check.log; [ $$status -eq 0 ] || { echo "equivalence: exit $$status, not proved"; exit 1; }
endef

# An ECO round against the frozen netlist, register by register, with the
# scan chains in both and the macros compared at their pins. $(1): folder of
# the check, $(2): frozen netlist, $(3): netlist to prove.
define run_netlist_equivalence
	rm -rf $(1) && mkdir -p $(1)/in
	cp $(2) $(1)/in/reference.v
	cp $(3) $(1)/in/netlist.v
	cd -P $(1) && $(EQUIVALENCE) in/reference.v in/netlist.v --top weidenbach_cmp $(if $(4),--top2 $(4)) \
	  $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --paired --clock clk_core --clock clk_reg \
	  --threads $(EQUIVALENCE_THREADS) --wall $(EQUIVALENCE_BUDGET) --report report.json --log eqcheck.log \
	  > check.log 2>&1; status=$$?; tail -4 check.log; \
	  [ $$status -eq 0 ] || { echo "equivalence: exit $$status, not proved"; exit 1; }
endef

# Revision proofs, register by register: $(1): folder, $(2): golden netlist,
# $(3): candidate netlist, $(4): verdict and options of tools/revision_proof.py
define run_revision_proof
	rm -rf $(1) && mkdir -p $(1)
	python3 tools/revision_proof.py --golden $(2) --candidate $(3) --folder $(1) \
	  $(foreach lib,$(EQUIVALENCE_LIBS),--lib $(lib)) --clock clk_core --clock clk_reg \
	  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET) $(4)
endef

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

SIMULATION_VERSION = $(shell $(SIMULATOR) --version)
SIMULATION_SEED   ?= 1

# Four-state runs, called as $SIMULATE -f LIST --top TOP by the test scripts.
# Gate netlists run from all-X state without their specify blocks.
SIMULATE       := $(SIMULATOR) sim --seed $(SIMULATION_SEED) --timescale 1ns/1ps
SIMULATE_GATES := $(SIMULATE) -nospecify
# One thread a run, for sweeps that run many side by side
SIMULATE_ONE_THREAD := $(SIMULATE) --threads 1 --build-threads 1
