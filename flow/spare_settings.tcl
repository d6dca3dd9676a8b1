# ----------------------------------------------------------------------------
# spare_settings.tcl  Spare-cell modules and their grid
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Module
# ----------------------------------------------------------------------------

# Largest first, so that the wide cells get the free sites nearest the point
#                       kind    master
set spare_cells        {dff     DFFHQNx1_ASAP7_75t_R
                        xor     XOR2x1_ASAP7_75t_R
                        xnor    XNOR2x1_ASAP7_75t_R
                        aoi     AOI22x1_ASAP7_75t_R
                        oai     OAI22x1_ASAP7_75t_R
                        nand    NAND2x1_ASAP7_75t_R
                        nor     NOR2x1_ASAP7_75t_R
                        buf     BUFx2_ASAP7_75t_R
                        inv2    INVx2_ASAP7_75t_R
                        inv1    INVx1_ASAP7_75t_R}
set spare_tie_master    TIELOx1_ASAP7_75t_R
set spare_tie_output    L
set spare_ties          2
set spare_prefix        spare

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

#                       um
set spare_pitch_x       17.0
set spare_pitch_y       19.0
set spare_origin_x      12.66
set spare_origin_y      12.66
set spare_clearance     1.5
set spare_radius        6.0
