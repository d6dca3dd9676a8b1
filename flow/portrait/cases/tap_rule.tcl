# Floorplan case: table channels of 10 um leave 7.84 um of rows, under the
# tap rule
set table_channel 10.0
