# Floorplan case: the east plane column 100 sites in from the core edge,
# with the shared channel narrowed to keep the west column in place, leaves
# a strip of rows east of it under the tap rule
set plane_east_inset   100
set plane_shared_sites 342
