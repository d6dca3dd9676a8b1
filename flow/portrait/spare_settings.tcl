# ----------------------------------------------------------------------------
# spare_settings.tcl  Spare-cell modules and grid of the portrait derivative
# ----------------------------------------------------------------------------

# The module is the base's; the grid is the derivative's own.
source flow/spare_settings.tcl

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Columns 17 um apart from 10.5 um put one column into the table channel
# (27.5 um), two into the lane band (61.5 and 78.5 um) and one into the
# plane channel (112.5 um); the others fall on macros and take points only
# in the bands above and below them. Rows 17 um apart from 8.9 um stand at
# 76.9 and 93.9 um, just clear of the rows cleared around the keep-out
# (78.57 to 91.26 um) and the 1.5 um clearance on either side, where a row
# through the keep-out (19 um from 12.66 um) left lane cells at its
# north-east corner 20.1 um from a module (layout run PR2).
#                       um
set spare_pitch_x       17.0
set spare_pitch_y       17.0
set spare_origin_x      10.5
set spare_origin_y      8.9
