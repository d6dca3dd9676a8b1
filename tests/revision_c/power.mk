# ----------------------------------------------------------------------------
# power.mk  Revision C power estimate and enabled-cycle counts
# ----------------------------------------------------------------------------

.PHONY: revision-c-enable-count revision-c-enable-count-case
.PHONY: revision-c-macro-power revision-c-macro-power-b revision-c-macro-power-c revision-c-macro-power-case

REVC_POWER_DIR    := build/revision_c/power
REVC_POWER_SCRIPT := scripts/macro_power.py
REVC_A_SIGNOFF    := build/signoff/weidenbach_cmp_eco
REVC_B_SIGNOFF    := build/signoff/weidenbach_cmp_metal
REVC_C_SIGNOFF    := build/signoff/weidenbach_cmp_revc

# ----------------------------------------------------------------------------
# Enabled cycles
# ----------------------------------------------------------------------------

# Revision A's RTL and bench on the workload at 1.000 ns, with a counter
# bound to each macro port, in the four-state simulator and in Verilator at
# sign-off's seed. The Verilator counts must match the duty of each enable in
# the activity file of revision A's last sign-off within 2 cycles.
revision-c-enable-count:
	SIMULATE='$(SIMULATE_ONE_THREAD)' RTL_FILES='$(RTL_FILES)' CELL_LIBERTY='$(CELL_LIBERTY)' \
	ENABLE_ACTIVITY=$(REVC_A_SIGNOFF)/activity/activity.tcl ENABLE_LABEL='revision A RTL' \
	ENABLE_OUT=$(REVC_POWER_DIR)/enable_a tests/revision_c/enable_count.sh

# The cross-check must refuse a log with one port missing and an activity
# file with one enable's duty changed
revision-c-enable-count-case:
	ENABLE_OUT=$(REVC_POWER_DIR)/enable_a ENABLE_ACTIVITY=$(REVC_A_SIGNOFF)/activity/activity.tcl \
	ENABLE_CASE_OUT=$(REVC_POWER_DIR)/enable_case tests/revision_c/enable_case.sh

# ----------------------------------------------------------------------------
# Macro power split
# ----------------------------------------------------------------------------

# Arrays, clock pins, data pins and leakage of each macro from sign-off
# folders, one column each. $(1) is the output stem, $(2) the columns, each
# a label, folder and limits file joined by commas, and $(3) more options.
define macro_power
	@mkdir -p $(REVC_POWER_DIR)
	python3 $(REVC_POWER_SCRIPT) $(foreach column,$(2),$(call macro_power_column,$(subst $(REVC_POWER_COMMA), ,$(column)))) $(3) \
	  --rst $(REVC_POWER_DIR)/$(1).rst --csv $(REVC_POWER_DIR)/$(1).csv
endef
REVC_POWER_COMMA := ,
macro_power_column = --label '$(subst _, ,$(word 1,$(1)))' --folder $(word 2,$(1)) --limits $(word 3,$(1))

REVC_POWER_A := revision_A,$(REVC_A_SIGNOFF),signoff/weidenbach_cmp_eco.limits.toml
REVC_POWER_B := revision_B,$(REVC_B_SIGNOFF),signoff/weidenbach_cmp_metal.limits.toml
REVC_POWER_C := revision_C,$(REVC_C_SIGNOFF),signoff/weidenbach_cmp_revc.limits.toml

# Revision A's split, with its clock pins gated by the enabled cycles that
# revision-c-enable-count counted
revision-c-macro-power:
	$(call macro_power,macro_power_a,$(REVC_POWER_A),--enables $(REVC_POWER_DIR)/enable_a/enable.csv)

revision-c-macro-power-b:
	$(call macro_power,macro_power_ab,$(REVC_POWER_A) $(REVC_POWER_B))

# Revision C beside revision A and revision B, once its sign-off folder exists
revision-c-macro-power-c:
	$(call macro_power,macro_power_abc,$(REVC_POWER_A) $(REVC_POWER_B) $(REVC_POWER_C))

# Bad inputs, each a copy of revision A's folder made of links with one
# file changed: no report, table view left out, a table clock pin without
# activity, and sign-off's macro group 1 % higher. Each must be refused.
REVC_POWER_CASE := $(REVC_POWER_DIR)/macro_case
REVC_POWER_CASES := missing view activity sum

revision-c-macro-power-case:
	@rm -rf $(REVC_POWER_CASE)
	@for case in $(REVC_POWER_CASES); do \
	  dir=$(REVC_POWER_CASE)/$$case; mkdir -p $$dir/power $$dir/activity; \
	  ln -s $(abspath $(REVC_A_SIGNOFF))/report.json $$dir/report.json; \
	  ln -s $(abspath $(REVC_A_SIGNOFF))/activity/activity.tcl $$dir/activity/activity.tcl; \
	  for file in power.tcl instances.tsv macro0.lib macro1.lib; do \
	    ln -s $(abspath $(REVC_A_SIGNOFF))/power/$$file $$dir/power/$$file; \
	  done; \
	done
	@rm $(REVC_POWER_CASE)/missing/report.json
	@rm $(REVC_POWER_CASE)/view/power/power.tcl
	@sed 's, "[^"]*/macro1\.lib",,' $(REVC_A_SIGNOFF)/power/power.tcl > $(REVC_POWER_CASE)/view/power/power.tcl
	@rm $(REVC_POWER_CASE)/activity/activity/activity.tcl
	@grep -v 'g_table\\\[2\\\]\.u_ram\.u_macro\.clk)' $(REVC_A_SIGNOFF)/activity/activity.tcl \
	  > $(REVC_POWER_CASE)/activity/activity/activity.tcl
	@rm $(REVC_POWER_CASE)/sum/report.json
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["macro_power_mw"] *= 1.01; \
	  json.dump(report, open(sys.argv[2], "w"))' $(REVC_A_SIGNOFF)/report.json $(REVC_POWER_CASE)/sum/report.json
	@for case in $(REVC_POWER_CASES); do \
	  python3 $(REVC_POWER_SCRIPT) --label "case $$case" --folder $(REVC_POWER_CASE)/$$case \
	    --limits signoff/weidenbach_cmp_eco.limits.toml --rst $(REVC_POWER_CASE)/$$case.rst \
	    > $(REVC_POWER_CASE)/$$case.log 2>&1 && status=0 || status=$$?; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL macro power' $(REVC_POWER_CASE)/$$case.log; then \
	    echo "PASS macro power case $$case: $$(grep -m1 '^FAIL' $(REVC_POWER_CASE)/$$case.log)"; \
	  else echo "FAIL macro power case $$case: exit $$status, not refused"; cat $(REVC_POWER_CASE)/$$case.log; exit 1; fi; \
	done
