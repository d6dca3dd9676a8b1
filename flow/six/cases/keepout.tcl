# ----------------------------------------------------------------------------
# keepout.tcl  Floorplan stop case
# ----------------------------------------------------------------------------

# Table channels of 312 sites, the pin rule, which end the table row's
# halo 0.36 um west of the keep-out
set table_channel 16.848
