# ----------------------------------------------------------------------------
# constraints.tcl  Timing aimed at sign-off, after each constraint read
# ----------------------------------------------------------------------------

# laypnr only: without options its aim adds a 1.15 factor on late data (the
# block has clock gates), crosstalk on late and early edges and input
# stacking. Sign-off times by the Liberty tables on one extraction, with none
# of these, so the aim takes the tables as they are. Port delays are shares
# of the period, so they keep following it.
set_signoff_aim -share 1 -early 1 -coupling 1 -stacks 0 -pins 0 -ports 1
