# ----------------------------------------------------------------------------
# only_six.txt  Registers of the derivative that revision C lacks
# ----------------------------------------------------------------------------
# Named as in the derivative's synthesized netlist: the paint-only delay of
# s from E3 to E7 in lanes 6 and 7.

# Lane 6 paint delay
g_lane[6].u_lane.g_paint.tint3[0]$_DFF_P_
g_lane[6].u_lane.g_paint.tint3[1]$_DFF_P_
g_lane[6].u_lane.g_paint.tint3[2]$_DFF_P_
g_lane[6].u_lane.g_paint.tint3[3]$_DFF_P_
g_lane[6].u_lane.g_paint.tint3[4]$_DFF_P_
g_lane[6].u_lane.g_paint.tint3[5]$_DFF_P_
g_lane[6].u_lane.g_paint.tint3[6]$_DFF_P_
g_lane[6].u_lane.g_paint.tint3[7]$_DFF_P_
g_lane[6].u_lane.g_paint.tint3[8]$_DFF_P_
g_lane[6].u_lane.g_paint.tint3[9]$_DFF_P_
g_lane[6].u_lane.g_paint.tint3[10]$_DFF_P_
g_lane[6].u_lane.g_paint.tint3[11]$_DFF_P_
g_lane[6].u_lane.g_paint.tint3[12]$_DFF_P_
g_lane[6].u_lane.g_paint.tint3[13]$_DFF_P_
g_lane[6].u_lane.g_paint.tint3[14]$_DFF_P_
g_lane[6].u_lane.g_paint.tint3[15]$_DFF_P_
g_lane[6].u_lane.g_paint.tint4[0]$_DFF_P_
g_lane[6].u_lane.g_paint.tint4[1]$_DFF_P_
g_lane[6].u_lane.g_paint.tint4[2]$_DFF_P_
g_lane[6].u_lane.g_paint.tint4[3]$_DFF_P_
g_lane[6].u_lane.g_paint.tint4[4]$_DFF_P_
g_lane[6].u_lane.g_paint.tint4[5]$_DFF_P_
g_lane[6].u_lane.g_paint.tint4[6]$_DFF_P_
g_lane[6].u_lane.g_paint.tint4[7]$_DFF_P_
g_lane[6].u_lane.g_paint.tint4[8]$_DFF_P_
g_lane[6].u_lane.g_paint.tint4[9]$_DFF_P_
g_lane[6].u_lane.g_paint.tint4[10]$_DFF_P_
g_lane[6].u_lane.g_paint.tint4[11]$_DFF_P_
g_lane[6].u_lane.g_paint.tint4[12]$_DFF_P_
g_lane[6].u_lane.g_paint.tint4[13]$_DFF_P_
g_lane[6].u_lane.g_paint.tint4[14]$_DFF_P_
g_lane[6].u_lane.g_paint.tint4[15]$_DFF_P_
g_lane[6].u_lane.g_paint.tint5[0]$_DFF_P_
g_lane[6].u_lane.g_paint.tint5[1]$_DFF_P_
g_lane[6].u_lane.g_paint.tint5[2]$_DFF_P_
g_lane[6].u_lane.g_paint.tint5[3]$_DFF_P_
g_lane[6].u_lane.g_paint.tint5[4]$_DFF_P_
g_lane[6].u_lane.g_paint.tint5[5]$_DFF_P_
g_lane[6].u_lane.g_paint.tint5[6]$_DFF_P_
g_lane[6].u_lane.g_paint.tint5[7]$_DFF_P_
g_lane[6].u_lane.g_paint.tint5[8]$_DFF_P_
g_lane[6].u_lane.g_paint.tint5[9]$_DFF_P_
g_lane[6].u_lane.g_paint.tint5[10]$_DFF_P_
g_lane[6].u_lane.g_paint.tint5[11]$_DFF_P_
g_lane[6].u_lane.g_paint.tint5[12]$_DFF_P_
g_lane[6].u_lane.g_paint.tint5[13]$_DFF_P_
g_lane[6].u_lane.g_paint.tint5[14]$_DFF_P_
g_lane[6].u_lane.g_paint.tint5[15]$_DFF_P_
g_lane[6].u_lane.g_paint.tint6[0]$_DFF_P_
g_lane[6].u_lane.g_paint.tint6[1]$_DFF_P_
g_lane[6].u_lane.g_paint.tint6[2]$_DFF_P_
g_lane[6].u_lane.g_paint.tint6[3]$_DFF_P_
g_lane[6].u_lane.g_paint.tint6[4]$_DFF_P_
g_lane[6].u_lane.g_paint.tint6[5]$_DFF_P_
g_lane[6].u_lane.g_paint.tint6[6]$_DFF_P_
g_lane[6].u_lane.g_paint.tint6[7]$_DFF_P_
g_lane[6].u_lane.g_paint.tint6[8]$_DFF_P_
g_lane[6].u_lane.g_paint.tint6[9]$_DFF_P_
g_lane[6].u_lane.g_paint.tint6[10]$_DFF_P_
g_lane[6].u_lane.g_paint.tint6[11]$_DFF_P_
g_lane[6].u_lane.g_paint.tint6[12]$_DFF_P_
g_lane[6].u_lane.g_paint.tint6[13]$_DFF_P_
g_lane[6].u_lane.g_paint.tint6[14]$_DFF_P_
g_lane[6].u_lane.g_paint.tint6[15]$_DFF_P_
g_lane[6].u_lane.g_paint.tint7[0]$_DFF_P_
g_lane[6].u_lane.g_paint.tint7[1]$_DFF_P_
g_lane[6].u_lane.g_paint.tint7[2]$_DFF_P_
g_lane[6].u_lane.g_paint.tint7[3]$_DFF_P_
g_lane[6].u_lane.g_paint.tint7[4]$_DFF_P_
g_lane[6].u_lane.g_paint.tint7[5]$_DFF_P_
g_lane[6].u_lane.g_paint.tint7[6]$_DFF_P_
g_lane[6].u_lane.g_paint.tint7[7]$_DFF_P_
g_lane[6].u_lane.g_paint.tint7[8]$_DFF_P_
g_lane[6].u_lane.g_paint.tint7[9]$_DFF_P_
g_lane[6].u_lane.g_paint.tint7[10]$_DFF_P_
g_lane[6].u_lane.g_paint.tint7[11]$_DFF_P_
g_lane[6].u_lane.g_paint.tint7[12]$_DFF_P_
g_lane[6].u_lane.g_paint.tint7[13]$_DFF_P_
g_lane[6].u_lane.g_paint.tint7[14]$_DFF_P_
g_lane[6].u_lane.g_paint.tint7[15]$_DFF_P_

# Lane 7 paint delay
g_lane[7].u_lane.g_paint.tint3[0]$_DFF_P_
g_lane[7].u_lane.g_paint.tint3[1]$_DFF_P_
g_lane[7].u_lane.g_paint.tint3[2]$_DFF_P_
g_lane[7].u_lane.g_paint.tint3[3]$_DFF_P_
g_lane[7].u_lane.g_paint.tint3[4]$_DFF_P_
g_lane[7].u_lane.g_paint.tint3[5]$_DFF_P_
g_lane[7].u_lane.g_paint.tint3[6]$_DFF_P_
g_lane[7].u_lane.g_paint.tint3[7]$_DFF_P_
g_lane[7].u_lane.g_paint.tint3[8]$_DFF_P_
g_lane[7].u_lane.g_paint.tint3[9]$_DFF_P_
g_lane[7].u_lane.g_paint.tint3[10]$_DFF_P_
g_lane[7].u_lane.g_paint.tint3[11]$_DFF_P_
g_lane[7].u_lane.g_paint.tint3[12]$_DFF_P_
g_lane[7].u_lane.g_paint.tint3[13]$_DFF_P_
g_lane[7].u_lane.g_paint.tint3[14]$_DFF_P_
g_lane[7].u_lane.g_paint.tint3[15]$_DFF_P_
g_lane[7].u_lane.g_paint.tint4[0]$_DFF_P_
g_lane[7].u_lane.g_paint.tint4[1]$_DFF_P_
g_lane[7].u_lane.g_paint.tint4[2]$_DFF_P_
g_lane[7].u_lane.g_paint.tint4[3]$_DFF_P_
g_lane[7].u_lane.g_paint.tint4[4]$_DFF_P_
g_lane[7].u_lane.g_paint.tint4[5]$_DFF_P_
g_lane[7].u_lane.g_paint.tint4[6]$_DFF_P_
g_lane[7].u_lane.g_paint.tint4[7]$_DFF_P_
g_lane[7].u_lane.g_paint.tint4[8]$_DFF_P_
g_lane[7].u_lane.g_paint.tint4[9]$_DFF_P_
g_lane[7].u_lane.g_paint.tint4[10]$_DFF_P_
g_lane[7].u_lane.g_paint.tint4[11]$_DFF_P_
g_lane[7].u_lane.g_paint.tint4[12]$_DFF_P_
g_lane[7].u_lane.g_paint.tint4[13]$_DFF_P_
g_lane[7].u_lane.g_paint.tint4[14]$_DFF_P_
g_lane[7].u_lane.g_paint.tint4[15]$_DFF_P_
g_lane[7].u_lane.g_paint.tint5[0]$_DFF_P_
g_lane[7].u_lane.g_paint.tint5[1]$_DFF_P_
g_lane[7].u_lane.g_paint.tint5[2]$_DFF_P_
g_lane[7].u_lane.g_paint.tint5[3]$_DFF_P_
g_lane[7].u_lane.g_paint.tint5[4]$_DFF_P_
g_lane[7].u_lane.g_paint.tint5[5]$_DFF_P_
g_lane[7].u_lane.g_paint.tint5[6]$_DFF_P_
g_lane[7].u_lane.g_paint.tint5[7]$_DFF_P_
g_lane[7].u_lane.g_paint.tint5[8]$_DFF_P_
g_lane[7].u_lane.g_paint.tint5[9]$_DFF_P_
g_lane[7].u_lane.g_paint.tint5[10]$_DFF_P_
g_lane[7].u_lane.g_paint.tint5[11]$_DFF_P_
g_lane[7].u_lane.g_paint.tint5[12]$_DFF_P_
g_lane[7].u_lane.g_paint.tint5[13]$_DFF_P_
g_lane[7].u_lane.g_paint.tint5[14]$_DFF_P_
g_lane[7].u_lane.g_paint.tint5[15]$_DFF_P_
g_lane[7].u_lane.g_paint.tint6[0]$_DFF_P_
g_lane[7].u_lane.g_paint.tint6[1]$_DFF_P_
g_lane[7].u_lane.g_paint.tint6[2]$_DFF_P_
g_lane[7].u_lane.g_paint.tint6[3]$_DFF_P_
g_lane[7].u_lane.g_paint.tint6[4]$_DFF_P_
g_lane[7].u_lane.g_paint.tint6[5]$_DFF_P_
g_lane[7].u_lane.g_paint.tint6[6]$_DFF_P_
g_lane[7].u_lane.g_paint.tint6[7]$_DFF_P_
g_lane[7].u_lane.g_paint.tint6[8]$_DFF_P_
g_lane[7].u_lane.g_paint.tint6[9]$_DFF_P_
g_lane[7].u_lane.g_paint.tint6[10]$_DFF_P_
g_lane[7].u_lane.g_paint.tint6[11]$_DFF_P_
g_lane[7].u_lane.g_paint.tint6[12]$_DFF_P_
g_lane[7].u_lane.g_paint.tint6[13]$_DFF_P_
g_lane[7].u_lane.g_paint.tint6[14]$_DFF_P_
g_lane[7].u_lane.g_paint.tint6[15]$_DFF_P_
g_lane[7].u_lane.g_paint.tint7[0]$_DFF_P_
g_lane[7].u_lane.g_paint.tint7[1]$_DFF_P_
g_lane[7].u_lane.g_paint.tint7[2]$_DFF_P_
g_lane[7].u_lane.g_paint.tint7[3]$_DFF_P_
g_lane[7].u_lane.g_paint.tint7[4]$_DFF_P_
g_lane[7].u_lane.g_paint.tint7[5]$_DFF_P_
g_lane[7].u_lane.g_paint.tint7[6]$_DFF_P_
g_lane[7].u_lane.g_paint.tint7[7]$_DFF_P_
g_lane[7].u_lane.g_paint.tint7[8]$_DFF_P_
g_lane[7].u_lane.g_paint.tint7[9]$_DFF_P_
g_lane[7].u_lane.g_paint.tint7[10]$_DFF_P_
g_lane[7].u_lane.g_paint.tint7[11]$_DFF_P_
g_lane[7].u_lane.g_paint.tint7[12]$_DFF_P_
g_lane[7].u_lane.g_paint.tint7[13]$_DFF_P_
g_lane[7].u_lane.g_paint.tint7[14]$_DFF_P_
g_lane[7].u_lane.g_paint.tint7[15]$_DFF_P_
