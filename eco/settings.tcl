# ----------------------------------------------------------------------------
# settings.tcl  Margins of the ECO rounds
# ----------------------------------------------------------------------------

# The layout's timer reads within a few picoseconds of sign-off, and its
# extraction a little slower, so setup repair aims 5 ps past the limit. Hold
# repair mends misses only: with any margin over zero the router also pads
# ends that meet hold narrowly, which would change cells for nothing.
#                          ps
set eco_setup_margin       5.0
set eco_hold_margin       -0.1
