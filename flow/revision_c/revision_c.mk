# ----------------------------------------------------------------------------
# revision_c.mk  Sources, netlist and layout of revision C
# ----------------------------------------------------------------------------

# Revision C is revision B's function with a clock gate in front of each
# macro clock pin and ID 32'h5743_0200, laid out anew in revision A's slot
# (Weidenbach-CMP Architecture, Section 16). Its sources are revision B's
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
