# ----------------------------------------------------------------------------
# settings.tcl  Margins of the ECO rounds
# ----------------------------------------------------------------------------

# The layout's timer reads within a few picoseconds of sign-off, and its
# extraction a little slower, so the rounds aim at the limits themselves
# plus a small margin.
#                          ps
set eco_setup_margin       5.0
set eco_hold_margin        2.0
