# ----------------------------------------------------------------------------
# spare_settings.tcl  Spare-cell grid of the six-lane derivative
# ----------------------------------------------------------------------------

# The module is the base's; the grid is the derivative's own.
source flow/spare_settings.tcl
