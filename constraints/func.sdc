# ----------------------------------------------------------------------------
# func.sdc  Functional-mode constraints
# ----------------------------------------------------------------------------

set core_period 1041.7

# The ECO revision's period, 1000 ps, is read from CORE_PERIOD where it is set
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set reg_period  10000.0
source [file join [file dirname [info script]] clocks.tcl]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Scan is idle in functional mode: every scan flop takes its functional input
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.tcl]
