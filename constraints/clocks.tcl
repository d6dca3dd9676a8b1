# ----------------------------------------------------------------------------
# clocks.tcl  Clocks of both domains, set per mode
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_reg  -period $reg_period  [get_ports clk_reg]

# The clocks are asynchronous, but -allow_paths keeps the crossings timed so
# that the bounds set on them below still hold
set_clock_groups -asynchronous -allow_paths -group clk_core -group clk_reg

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

set_clock_uncertainty -setup [expr {0.03 * $core_period}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {0.03 * $reg_period}]  [get_clocks clk_reg]
set_clock_uncertainty -hold  10                           [get_clocks {clk_core clk_reg}]
