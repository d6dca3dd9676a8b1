# ----------------------------------------------------------------------------
# flow.sdc  Layout constraints, functional clocks with scan_en free
# ----------------------------------------------------------------------------

# scan_en has no case analysis here, so the layout times the chains at the
# functional period and repairs hold on them; sign-off holds it per mode.
set core_period 1041.7

# The ECO rounds read these constraints at 1000 ps from CORE_PERIOD
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
set reg_period  10000.0
source [file join [file dirname [info script]] clocks.tcl]

source [file join [file dirname [info script]] interfaces.tcl]

# ----------------------------------------------------------------------------
# Scan enable into the register domain
# ----------------------------------------------------------------------------

# scan_en is held during functional operation and changes only between shift
# bursts at 100 MHz, so its paths into the clk_reg chain get one clk_reg
# period here, as in shift mode, in place of the one-core-period bound of the
# clock crossing. Sign-off holds scan_en by case analysis in both modes.
set_max_delay -ignore_clock_latency $reg_period -from [get_ports scan_en] -to [get_clocks clk_reg]
