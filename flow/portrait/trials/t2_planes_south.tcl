# Trial T2: plane columns against the south core edge and the flush band
# along the north, beside the register block
set plane_band south
