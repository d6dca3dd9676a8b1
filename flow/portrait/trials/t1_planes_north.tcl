# Trial T1: the first cut of the plan, plane columns against the north core
# edge and the flush band along the south
set plane_band north
