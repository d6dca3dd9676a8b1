# Floorplan case: a shared plane channel of 560 sites puts the west plane
# column's halo into the keep-out
set plane_shared_sites 560
