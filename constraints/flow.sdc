# ----------------------------------------------------------------------------
# flow.sdc  Layout constraints, functional clocks with scan_en free
# ----------------------------------------------------------------------------

# scan_en has no case analysis here, so the layout times the chains at the
# functional period and repairs hold on them; sign-off holds it per mode.
set core_period 1041.7
set reg_period  10000.0
source [file join [file dirname [info script]] clocks.tcl]

source [file join [file dirname [info script]] interfaces.tcl]
