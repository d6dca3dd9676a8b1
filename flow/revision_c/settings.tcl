# ----------------------------------------------------------------------------
# settings.tcl  Settings of revision C
# ----------------------------------------------------------------------------

# Read last by flow/settings.tcl when FLOW_SETTINGS names this file.
# Revision C is laid out anew in revision A's slot (Weidenbach-CMP
# Block Implementation Specification, Section 17), so every other value is the base's.

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The die, core and pin shapes are those of the released base database, read
# from it by scripts/base_outline.tcl. Sized again from this netlist's cell
# area, the die would move by a site or a row, and with it the keep-out,
# macros, pins and straps. The floorplan stage stops where the outline, rows,
# pins or the grid from M7 up differ from the base's.
set outline_source      $flow_dir/base_outline.tcl
set outline_extra_sites 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Each macro clock pin stands behind a clock gate of its own and the leaf
# buffer that drives the pin. Both stand ahead of the macro's lead, so a
# tree net that feeds a gate arrives a gate stage before the buffer's input
# would.
#                      ps
set macro_gate_delay   30.0

# ----------------------------------------------------------------------------
# Repair round
# ----------------------------------------------------------------------------

# The block's setup margin of its ECO rounds. On the first routed layout
# the router's timer read hold at FF 1.9 ps above zero where sign-off found
# a path from scan_in[3] 0.1 ps short, since the two time the port budgets
# from different reference registers (layout run RC1), about 2 ps apart.
# The round therefore keeps 4 ps of hold on the paths from the input ports.
#                      ps
set repair_setup_margin     5.0
set repair_port_hold_margin 4.0

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# A stop case names a file of overrides in REVISION_C_CASE
# (flow/revision_c/cases), read after these.
if {[info exists ::env(REVISION_C_CASE)]} {
  source $::env(REVISION_C_CASE)
}
