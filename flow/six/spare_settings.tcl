# ----------------------------------------------------------------------------
# spare_settings.tcl  Spare-cell grid of the six-lane derivative
# ----------------------------------------------------------------------------

# The module is the base's; the grid is the derivative's own.
source flow/spare_settings.tcl

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Columns 17 um apart from 8 um put one column into each table channel (25
# and 76 um), one into the strip between the table row and the plane
# columns (110 um), one into the shared plane channel (144 um) and one into
# the flush strip (178 um). The strip's column takes points only south and
# north of the blockages over its cut rows; without it, cells at the
# south-east corner of the tables stood 19.4 um from a module (layout run
# SX3). The others fall on macros and take points only in the bands above
# and below them. Rows keep the base's pitch and origin, whose row at
# 50.66 um stays 1.5 um clear of the rows cleared around the keep-out
# (52.65 to 65.34 um).
#                       um
set spare_pitch_x       17.0
set spare_pitch_y       19.0
set spare_origin_x      8.0
set spare_origin_y      12.66
