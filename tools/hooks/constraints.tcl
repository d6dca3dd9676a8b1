# ----------------------------------------------------------------------------
# constraints.tcl  Timing aimed at sign-off, after each constraint read
# ----------------------------------------------------------------------------

# laypnr only: placement and repairs time paths with sign-off's factors, and
# the virtual clocks of the port budgets follow the clock tree.
set_signoff_aim
