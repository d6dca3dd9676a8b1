# ----------------------------------------------------------------------------
# grade_settings.tcl  Period and margins of the 1.1 GHz grade
# ----------------------------------------------------------------------------

# The grade's constraints are the base files read at this clk_core period
set grade_core_period      909.0

# Setup repair aims 10 ps past the limit, because the layout's timer and
# extraction were within 6 ps of sign-off on the lane paths at this period.
# Hold repair mends misses only, as in the 1.0 GHz revision, since with
# any margin it pads hundreds of ends that meet hold. The loads of an
# upsized flop keep 5 ps at FF instead, under the frozen base's worst end
# (6.1 ps on the layout's timer), by a hold cell where they fall short.
#                          ps
set grade_setup_margin     10.0
set grade_hold_margin      -0.1
set launch_hold_margin     5.0
set launch_hold_cell       HB1xp67_ASAP7_75t_R

# Launch flops
set launch_min_fanout      5
set launch_min_gain        5.0
set launch_sizes           {SDFHx2 SDFHx3 SDFHx4}
