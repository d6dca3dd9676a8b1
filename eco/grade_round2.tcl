# ----------------------------------------------------------------------------
# grade_round2.tcl  Grade round 2, cells of the lane arithmetic
# ----------------------------------------------------------------------------

source eco/grade_open.tcl

remove_fillers
global_route -start_incremental

# The paths left are chains of 19 to 25 cells with under 7 ps of wire, so
# the cells are swapped to faster flavours and sized, and wide fan-outs
# buffered or cloned. No logic is rebuilt.
repair_design
repair_timing -setup -setup_margin $grade_setup_margin -skip_remap
repair_timing -hold  -hold_margin  $grade_hold_margin

source eco/grade_close.tcl
