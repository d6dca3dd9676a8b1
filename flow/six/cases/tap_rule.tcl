# ----------------------------------------------------------------------------
# tap_rule.tcl  Floorplan stop case
# ----------------------------------------------------------------------------

# Table channels of 280 sites, 12.96 um of rows inside the halos
set table_channel 15.120
