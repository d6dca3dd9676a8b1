# ----------------------------------------------------------------------------
# metal_settings.tcl  Qualification patch of the metal-only revision
# ----------------------------------------------------------------------------

# The patch takes the two inverters of module m53 into the net that loads
# opacity3[0] in lane 2. The net has about 800 ps of setup slack and 28 ps
# of hold slack at 1.0 GHz and more in shift mode, and it lies within 8 um
# of m53. Without m53 every cell stays within 16 um of a complete module,
# which most other modules would not leave.
set metal_net          {g_lane\[2\].u_lane._1216_}
set metal_first        spare_m53_inv1
set metal_second       spare_m53_inv2
set metal_input        A
set metal_output       Y
set metal_middle_net   metal1_pair_middle
set metal_output_net   metal1_pair_output
