# ----------------------------------------------------------------------------
# shift.sdc  Scan-shift constraints, both clocks at 100 MHz
# ----------------------------------------------------------------------------

set core_period 10000.0
set reg_period  10000.0
source [file join [file dirname [info script]] clocks.tcl]

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# Shift mode: every scan flop takes its scan input, so only the chains are timed
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] interfaces.tcl]
