# ----------------------------------------------------------------------------
# row_piece.tcl  Floorplan stop case
# ----------------------------------------------------------------------------

# The short row pieces beside the keep-out left in place
set trim_short_rows 0
