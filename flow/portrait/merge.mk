# ----------------------------------------------------------------------------
# merge.mk  Derivative views read with each landscape design
# ----------------------------------------------------------------------------

PORTRAIT_TOP         ?= weidenbach_cmp_portrait
PORTRAIT_DIR         ?= build/portrait
HANDOFF_DIR          ?= build/handoff
PORTRAIT_HANDOFF_DIR ?= $(HANDOFF_DIR)/portrait
PORTRAIT_MERGE_DIR   ?= $(PORTRAIT_DIR)/merge
PORTRAIT_CASE_DIR    := $(PORTRAIT_MERGE_DIR)/case

LANDSCAPE_DESIGNS := base eco grade metal
LANDSCAPE_VIEWS   := $(foreach design,$(LANDSCAPE_DESIGNS),$(addprefix $(HANDOFF_DIR)/$(design)/weidenbach_cmp.,lef gds))
PORTRAIT_HANDOFF_VIEWS    := $(addprefix $(PORTRAIT_HANDOFF_DIR)/$(PORTRAIT_TOP).,lef gds)
CHECK_CELL_NAMES   = $(PYTHON_EXE) scripts/check_cell_names.py

.PHONY: portrait-merge-check portrait-merge-case

# ----------------------------------------------------------------------------
# One landscape design at a time
# ----------------------------------------------------------------------------

# The derivative's views read with each design's, one pair at a time. Every
# pair runs even after one fails, so the reports show them all.
# $(1): label, $(2): the derivative's stem, $(3): design=stem pairs,
# $(4): folder of the reports
define merge_check
	mkdir -p $(4)
	status=0; for pair in $(3); do \
	  design=$${pair%%=*}; stem=$${pair#*=}; \
	  $(CHECK_CELL_NAMES) --design $$design=$$stem.lef,$$stem.gds \
	    --design $(1)=$(2).lef,$(2).gds \
	    --report $(4)/$$design.txt > $(4)/$$design.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL)' $(4)/$$design.log || tail -5 $(4)/$$design.log; \
	done; \
	if [ $$status -eq 0 ]; then \
	  echo "PASS $(1) merge check: no name defined differently with $(foreach pair,$(3),$(firstword $(subst =, ,$(pair))))"; \
	else echo "FAIL $(1) merge check: see $(4)"; exit 1; fi
endef

portrait-merge-check: $(PORTRAIT_HANDOFF_VIEWS) $(LANDSCAPE_VIEWS) scripts/check_cell_names.py
	$(call merge_check,portrait,$(PORTRAIT_HANDOFF_DIR)/$(PORTRAIT_TOP),$(foreach design,$(LANDSCAPE_DESIGNS),$(design)=$(HANDOFF_DIR)/$(design)/weidenbach_cmp),$(PORTRAIT_MERGE_DIR))

# ----------------------------------------------------------------------------
# Views without the rename
# ----------------------------------------------------------------------------

RENAME_GDS_TOP = $(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  layout.cell(sys.argv[2]).name = sys.argv[3]; layout.write(sys.argv[4])'

# The check must refuse a copy of the derivative's views whose top cell is
# named weidenbach_cmp again, read with eco
portrait-merge-case: $(PORTRAIT_HANDOFF_VIEWS) $(addprefix $(HANDOFF_DIR)/eco/weidenbach_cmp.,lef gds) scripts/check_cell_names.py
	rm -rf $(PORTRAIT_CASE_DIR) && mkdir -p $(PORTRAIT_CASE_DIR)
	$(RENAME_GDS_TOP) $(PORTRAIT_HANDOFF_DIR)/$(PORTRAIT_TOP).gds $(PORTRAIT_TOP) weidenbach_cmp $(PORTRAIT_CASE_DIR)/weidenbach_cmp.gds
	sed -E 's/^(MACRO|END) $(PORTRAIT_TOP)$$/\1 weidenbach_cmp/; s/^(\s*FOREIGN) $(PORTRAIT_TOP) /\1 weidenbach_cmp /' \
	  $(PORTRAIT_HANDOFF_DIR)/$(PORTRAIT_TOP).lef > $(PORTRAIT_CASE_DIR)/weidenbach_cmp.lef
	grep -q '^MACRO weidenbach_cmp$$' $(PORTRAIT_CASE_DIR)/weidenbach_cmp.lef
	$(CHECK_CELL_NAMES) --design eco=$(HANDOFF_DIR)/eco/weidenbach_cmp.lef,$(HANDOFF_DIR)/eco/weidenbach_cmp.gds \
	  --design unrenamed=$(PORTRAIT_CASE_DIR)/weidenbach_cmp.lef,$(PORTRAIT_CASE_DIR)/weidenbach_cmp.gds \
	  --report $(PORTRAIT_CASE_DIR)/check.txt > $(PORTRAIT_CASE_DIR)/check.log 2>&1 && status=0 || status=$$?; \
	  grep '^FAIL' $(PORTRAIT_CASE_DIR)/check.log || tail -5 $(PORTRAIT_CASE_DIR)/check.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL cell names: GDS cell weidenbach_cmp differs' $(PORTRAIT_CASE_DIR)/check.log \
	    && grep -q '^FAIL cell names: LEF macro weidenbach_cmp differs' $(PORTRAIT_CASE_DIR)/check.log; then \
	    echo "PASS portrait merge case: views without the rename clash with eco on weidenbach_cmp"; \
	  else echo "FAIL portrait merge case: the clash on weidenbach_cmp was not found"; exit 1; fi

# ----------------------------------------------------------------------------
# Via cells without the derivative's prefix
# ----------------------------------------------------------------------------

# The check must also refuse the derivative's GDS merged without its via
# prefix, whose generated via cells share names with eco's but not shapes
.PHONY: portrait-merge-via-case
PORTRAIT_VIA_CASE_DIR := $(PORTRAIT_MERGE_DIR)/via_case

portrait-merge-via-case: $(PORTRAIT_HANDOFF_VIEWS) $(addprefix $(HANDOFF_DIR)/eco/weidenbach_cmp.,lef gds) scripts/check_cell_names.py
	rm -rf $(PORTRAIT_VIA_CASE_DIR) && mkdir -p $(PORTRAIT_VIA_CASE_DIR)
	$(PYTHON_EXE) scripts/merge_gds.py --def $(PORTRAIT_HANDOFF_DIR)/$(PORTRAIT_TOP).def --tech $(GDS_TECH) --top $(PORTRAIT_TOP) \
	  $(foreach lef,$(GDS_LEFS),--lef $(lef)) $(foreach gds,$(GDS_CELLS),--gds $(gds)) \
	  --allow-empty '$(GDS_EMPTY)' -o $(PORTRAIT_VIA_CASE_DIR)/$(PORTRAIT_TOP).gds > $(PORTRAIT_VIA_CASE_DIR)/merge.log 2>&1
	$(CHECK_CELL_NAMES) --design eco=$(HANDOFF_DIR)/eco/weidenbach_cmp.lef,$(HANDOFF_DIR)/eco/weidenbach_cmp.gds \
	  --design unprefixed=$(PORTRAIT_HANDOFF_DIR)/$(PORTRAIT_TOP).lef,$(PORTRAIT_VIA_CASE_DIR)/$(PORTRAIT_TOP).gds \
	  --report $(PORTRAIT_VIA_CASE_DIR)/check.txt > $(PORTRAIT_VIA_CASE_DIR)/check.log 2>&1 && status=0 || status=$$?; \
	  grep '^FAIL' $(PORTRAIT_VIA_CASE_DIR)/check.log || tail -5 $(PORTRAIT_VIA_CASE_DIR)/check.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL cell names: GDS cell VIA_' $(PORTRAIT_VIA_CASE_DIR)/check.log; then \
	    echo "PASS portrait merge via case: via cells without the prefix clash with eco"; \
	  else echo "FAIL portrait merge via case: no via cell clash was found"; exit 1; fi
