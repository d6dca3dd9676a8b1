# ----------------------------------------------------------------------------
# spare_settings.tcl  Spare-cell grid of the six-lane derivative
# ----------------------------------------------------------------------------

# The module is the base's; the grid is the derivative's own.
source flow/spare_settings.tcl

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Columns 16 um apart from 9 um put one column into each table channel (25
# and 73 um), one into the strip between the table row and the plane
# columns (105 um), one into the shared plane channel (137 um) and one into
# the flush strip (169 um). The strip's column takes points only south and
# north of the blockages over its cut rows; without it, cells at the
# south-east corner of the tables stood 19.4 um from a module (layout run
# SX3). The others fall on macros and take points only in the bands above
# and below them. Rows keep the base's pitch and origin, whose row at 50.66
# um stays 1.5 um clear of the rows cleared around the keep-out (52.65 to
# 65.34 um). Moved from 10.5 um (worst distance 16.35 um, layout run SX6),
# the grid meets the bars with 1.79 % spares, a worst distance of 15.46 um
# and a 95th percentile of 11.56 um (SX8). make six-spare-grid gives the
# grids tried on the routed layout before the spare stage.
#                       um
set spare_pitch_x       16.0
set spare_pitch_y       19.0
set spare_origin_x      9.0
set spare_origin_y      12.66
