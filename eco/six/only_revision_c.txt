# ----------------------------------------------------------------------------
# only_revision_c.txt  Registers of revision C that the derivative lacks
# ----------------------------------------------------------------------------
# Named as in revision C's synthesized netlist. Each is taken out of the
# revision proof, and the registers that read it see a free value.

# Lane 6 blend stages
g_lane[6].u_lane.g_blend.blend_high3[0]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[1]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[2]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[3]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[4]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[5]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[6]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[7]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[8]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[9]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[10]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[11]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[12]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[13]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[14]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[15]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[16]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[17]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[18]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[19]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[20]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[21]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[22]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_high3[23]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[0]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[1]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[2]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[3]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[4]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[5]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[6]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[7]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[8]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[9]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[10]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[11]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[12]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[13]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[14]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[15]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[16]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[17]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[18]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[19]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[20]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[21]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[22]$_DFF_P_
g_lane[6].u_lane.g_blend.blend_low3[23]$_DFF_P_
g_lane[6].u_lane.g_blend.difference5[0]$_DFF_P_
g_lane[6].u_lane.g_blend.difference5[1]$_DFF_P_
g_lane[6].u_lane.g_blend.difference5[2]$_DFF_P_
g_lane[6].u_lane.g_blend.difference5[3]$_DFF_P_
g_lane[6].u_lane.g_blend.difference5[4]$_DFF_P_
g_lane[6].u_lane.g_blend.difference5[5]$_DFF_P_
g_lane[6].u_lane.g_blend.difference5[6]$_DFF_P_
g_lane[6].u_lane.g_blend.difference5[7]$_DFF_P_
g_lane[6].u_lane.g_blend.difference5[8]$_DFF_P_
g_lane[6].u_lane.g_blend.difference5[9]$_DFF_P_
g_lane[6].u_lane.g_blend.difference5[10]$_DFF_P_
g_lane[6].u_lane.g_blend.difference5[11]$_DFF_P_
g_lane[6].u_lane.g_blend.difference5[12]$_DFF_P_
g_lane[6].u_lane.g_blend.difference5[13]$_DFF_P_
g_lane[6].u_lane.g_blend.difference5[14]$_DFF_P_
g_lane[6].u_lane.g_blend.difference5[15]$_DFF_P_
g_lane[6].u_lane.g_blend.mode2[0]$_DFF_P_
g_lane[6].u_lane.g_blend.mode2[1]$_DFF_P_
g_lane[6].u_lane.g_blend.mode2[2]$_DFF_P_
g_lane[6].u_lane.g_blend.mode3[0]$_DFF_P_
g_lane[6].u_lane.g_blend.mode3[1]$_DFF_P_
g_lane[6].u_lane.g_blend.mode3[2]$_DFF_P_
g_lane[6].u_lane.g_blend.mode4[0]$_DFF_P_
g_lane[6].u_lane.g_blend.mode4[1]$_DFF_P_
g_lane[6].u_lane.g_blend.mode4[2]$_DFF_P_
g_lane[6].u_lane.g_blend.negative5$_DFF_P_
g_lane[6].u_lane.g_blend.negative6$_DFF_P_
g_lane[6].u_lane.g_blend.negative7$_DFF_P_
g_lane[6].u_lane.g_blend.opacity2[0]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity2[1]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity2[2]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity2[3]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity2[4]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity2[5]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity2[6]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity2[7]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity2[8]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity2[9]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity2[10]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity2[11]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity2[12]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity2[13]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity2[14]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity2[15]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity3[0]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity3[1]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity3[2]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity3[3]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity3[4]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity3[5]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity3[6]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity3[7]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity3[8]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity3[9]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity3[10]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity3[11]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity3[12]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity3[13]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity3[14]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity3[15]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity4[0]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity4[1]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity4[2]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity4[3]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity4[4]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity4[5]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity4[6]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity4[7]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity4[8]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity4[9]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity4[10]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity4[11]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity4[12]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity4[13]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity4[14]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity4[15]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity5[0]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity5[1]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity5[2]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity5[3]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity5[4]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity5[5]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity5[6]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity5[7]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity5[8]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity5[9]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity5[10]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity5[11]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity5[12]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity5[13]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity5[14]$_DFF_P_
g_lane[6].u_lane.g_blend.opacity5[15]$_DFF_P_
g_lane[6].u_lane.g_blend.plane2[0]$_DFF_P_
g_lane[6].u_lane.g_blend.plane2[1]$_DFF_P_
g_lane[6].u_lane.g_blend.plane2[2]$_DFF_P_
g_lane[6].u_lane.g_blend.plane2[3]$_DFF_P_
g_lane[6].u_lane.g_blend.plane2[4]$_DFF_P_
g_lane[6].u_lane.g_blend.plane2[5]$_DFF_P_
g_lane[6].u_lane.g_blend.plane2[6]$_DFF_P_
g_lane[6].u_lane.g_blend.plane2[7]$_DFF_P_
g_lane[6].u_lane.g_blend.plane2[8]$_DFF_P_
g_lane[6].u_lane.g_blend.plane2[9]$_DFF_P_
g_lane[6].u_lane.g_blend.plane2[10]$_DFF_P_
g_lane[6].u_lane.g_blend.plane2[11]$_DFF_P_
g_lane[6].u_lane.g_blend.plane2[12]$_DFF_P_
g_lane[6].u_lane.g_blend.plane2[13]$_DFF_P_
g_lane[6].u_lane.g_blend.plane2[14]$_DFF_P_
g_lane[6].u_lane.g_blend.plane2[15]$_DFF_P_
g_lane[6].u_lane.g_blend.plane3[0]$_DFF_P_
g_lane[6].u_lane.g_blend.plane3[1]$_DFF_P_
g_lane[6].u_lane.g_blend.plane3[2]$_DFF_P_
g_lane[6].u_lane.g_blend.plane3[3]$_DFF_P_
g_lane[6].u_lane.g_blend.plane3[4]$_DFF_P_
g_lane[6].u_lane.g_blend.plane3[5]$_DFF_P_
g_lane[6].u_lane.g_blend.plane3[6]$_DFF_P_
g_lane[6].u_lane.g_blend.plane3[7]$_DFF_P_
g_lane[6].u_lane.g_blend.plane3[8]$_DFF_P_
g_lane[6].u_lane.g_blend.plane3[9]$_DFF_P_
g_lane[6].u_lane.g_blend.plane3[10]$_DFF_P_
g_lane[6].u_lane.g_blend.plane3[11]$_DFF_P_
g_lane[6].u_lane.g_blend.plane3[12]$_DFF_P_
g_lane[6].u_lane.g_blend.plane3[13]$_DFF_P_
g_lane[6].u_lane.g_blend.plane3[14]$_DFF_P_
g_lane[6].u_lane.g_blend.plane3[15]$_DFF_P_
g_lane[6].u_lane.g_blend.plane4[0]$_DFF_P_
g_lane[6].u_lane.g_blend.plane4[1]$_DFF_P_
g_lane[6].u_lane.g_blend.plane4[2]$_DFF_P_
g_lane[6].u_lane.g_blend.plane4[3]$_DFF_P_
g_lane[6].u_lane.g_blend.plane4[4]$_DFF_P_
g_lane[6].u_lane.g_blend.plane4[5]$_DFF_P_
g_lane[6].u_lane.g_blend.plane4[6]$_DFF_P_
g_lane[6].u_lane.g_blend.plane4[7]$_DFF_P_
g_lane[6].u_lane.g_blend.plane4[8]$_DFF_P_
g_lane[6].u_lane.g_blend.plane4[9]$_DFF_P_
g_lane[6].u_lane.g_blend.plane4[10]$_DFF_P_
g_lane[6].u_lane.g_blend.plane4[11]$_DFF_P_
g_lane[6].u_lane.g_blend.plane4[12]$_DFF_P_
g_lane[6].u_lane.g_blend.plane4[13]$_DFF_P_
g_lane[6].u_lane.g_blend.plane4[14]$_DFF_P_
g_lane[6].u_lane.g_blend.plane4[15]$_DFF_P_
g_lane[6].u_lane.g_blend.plane5[0]$_DFF_P_
g_lane[6].u_lane.g_blend.plane5[1]$_DFF_P_
g_lane[6].u_lane.g_blend.plane5[2]$_DFF_P_
g_lane[6].u_lane.g_blend.plane5[3]$_DFF_P_
g_lane[6].u_lane.g_blend.plane5[4]$_DFF_P_
g_lane[6].u_lane.g_blend.plane5[5]$_DFF_P_
g_lane[6].u_lane.g_blend.plane5[6]$_DFF_P_
g_lane[6].u_lane.g_blend.plane5[7]$_DFF_P_
g_lane[6].u_lane.g_blend.plane5[8]$_DFF_P_
g_lane[6].u_lane.g_blend.plane5[9]$_DFF_P_
g_lane[6].u_lane.g_blend.plane5[10]$_DFF_P_
g_lane[6].u_lane.g_blend.plane5[11]$_DFF_P_
g_lane[6].u_lane.g_blend.plane5[12]$_DFF_P_
g_lane[6].u_lane.g_blend.plane5[13]$_DFF_P_
g_lane[6].u_lane.g_blend.plane5[14]$_DFF_P_
g_lane[6].u_lane.g_blend.plane5[15]$_DFF_P_
g_lane[6].u_lane.g_blend.plane6[0]$_DFF_P_
g_lane[6].u_lane.g_blend.plane6[1]$_DFF_P_
g_lane[6].u_lane.g_blend.plane6[2]$_DFF_P_
g_lane[6].u_lane.g_blend.plane6[3]$_DFF_P_
g_lane[6].u_lane.g_blend.plane6[4]$_DFF_P_
g_lane[6].u_lane.g_blend.plane6[5]$_DFF_P_
g_lane[6].u_lane.g_blend.plane6[6]$_DFF_P_
g_lane[6].u_lane.g_blend.plane6[7]$_DFF_P_
g_lane[6].u_lane.g_blend.plane6[8]$_DFF_P_
g_lane[6].u_lane.g_blend.plane6[9]$_DFF_P_
g_lane[6].u_lane.g_blend.plane6[10]$_DFF_P_
g_lane[6].u_lane.g_blend.plane6[11]$_DFF_P_
g_lane[6].u_lane.g_blend.plane6[12]$_DFF_P_
g_lane[6].u_lane.g_blend.plane6[13]$_DFF_P_
g_lane[6].u_lane.g_blend.plane6[14]$_DFF_P_
g_lane[6].u_lane.g_blend.plane6[15]$_DFF_P_
g_lane[6].u_lane.g_blend.plane7[0]$_DFF_P_
g_lane[6].u_lane.g_blend.plane7[1]$_DFF_P_
g_lane[6].u_lane.g_blend.plane7[2]$_DFF_P_
g_lane[6].u_lane.g_blend.plane7[3]$_DFF_P_
g_lane[6].u_lane.g_blend.plane7[4]$_DFF_P_
g_lane[6].u_lane.g_blend.plane7[5]$_DFF_P_
g_lane[6].u_lane.g_blend.plane7[6]$_DFF_P_
g_lane[6].u_lane.g_blend.plane7[7]$_DFF_P_
g_lane[6].u_lane.g_blend.plane7[8]$_DFF_P_
g_lane[6].u_lane.g_blend.plane7[9]$_DFF_P_
g_lane[6].u_lane.g_blend.plane7[10]$_DFF_P_
g_lane[6].u_lane.g_blend.plane7[11]$_DFF_P_
g_lane[6].u_lane.g_blend.plane7[12]$_DFF_P_
g_lane[6].u_lane.g_blend.plane7[13]$_DFF_P_
g_lane[6].u_lane.g_blend.plane7[14]$_DFF_P_
g_lane[6].u_lane.g_blend.plane7[15]$_DFF_P_
g_lane[6].u_lane.g_blend.product4[0]$_DFF_P_
g_lane[6].u_lane.g_blend.product4[1]$_DFF_P_
g_lane[6].u_lane.g_blend.product4[2]$_DFF_P_
g_lane[6].u_lane.g_blend.product4[3]$_DFF_P_
g_lane[6].u_lane.g_blend.product4[4]$_DFF_P_
g_lane[6].u_lane.g_blend.product4[5]$_DFF_P_
g_lane[6].u_lane.g_blend.product4[6]$_DFF_P_
g_lane[6].u_lane.g_blend.product4[7]$_DFF_P_
g_lane[6].u_lane.g_blend.product4[8]$_DFF_P_
g_lane[6].u_lane.g_blend.product4[9]$_DFF_P_
g_lane[6].u_lane.g_blend.product4[10]$_DFF_P_
g_lane[6].u_lane.g_blend.product4[11]$_DFF_P_
g_lane[6].u_lane.g_blend.product4[12]$_DFF_P_
g_lane[6].u_lane.g_blend.product4[13]$_DFF_P_
g_lane[6].u_lane.g_blend.product4[14]$_DFF_P_
g_lane[6].u_lane.g_blend.product4[15]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled7[0]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled7[1]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled7[2]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled7[3]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled7[4]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled7[5]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled7[6]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled7[7]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled7[8]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled7[9]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled7[10]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled7[11]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled7[12]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled7[13]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled7[14]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled7[15]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[0]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[1]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[2]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[3]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[4]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[5]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[6]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[7]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[8]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[9]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[10]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[11]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[12]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[13]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[14]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[15]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[16]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[17]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[18]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[19]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[20]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[21]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[22]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_high6[23]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[0]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[1]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[2]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[3]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[4]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[5]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[6]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[7]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[8]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[9]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[10]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[11]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[12]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[13]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[14]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[15]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[16]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[17]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[18]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[19]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[20]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[21]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[22]$_DFF_P_
g_lane[6].u_lane.g_blend.scaled_low6[23]$_DFF_P_
g_lane[6].u_lane.g_blend.tint3[0]$_DFF_P_
g_lane[6].u_lane.g_blend.tint3[1]$_DFF_P_
g_lane[6].u_lane.g_blend.tint3[2]$_DFF_P_
g_lane[6].u_lane.g_blend.tint3[3]$_DFF_P_
g_lane[6].u_lane.g_blend.tint3[4]$_DFF_P_
g_lane[6].u_lane.g_blend.tint3[5]$_DFF_P_
g_lane[6].u_lane.g_blend.tint3[6]$_DFF_P_
g_lane[6].u_lane.g_blend.tint3[7]$_DFF_P_
g_lane[6].u_lane.g_blend.tint3[8]$_DFF_P_
g_lane[6].u_lane.g_blend.tint3[9]$_DFF_P_
g_lane[6].u_lane.g_blend.tint3[10]$_DFF_P_
g_lane[6].u_lane.g_blend.tint3[11]$_DFF_P_
g_lane[6].u_lane.g_blend.tint3[12]$_DFF_P_
g_lane[6].u_lane.g_blend.tint3[13]$_DFF_P_
g_lane[6].u_lane.g_blend.tint3[14]$_DFF_P_
g_lane[6].u_lane.g_blend.tint3[15]$_DFF_P_
g_lane[6].u_lane.g_blend.tint4[0]$_DFF_P_
g_lane[6].u_lane.g_blend.tint4[1]$_DFF_P_
g_lane[6].u_lane.g_blend.tint4[2]$_DFF_P_
g_lane[6].u_lane.g_blend.tint4[3]$_DFF_P_
g_lane[6].u_lane.g_blend.tint4[4]$_DFF_P_
g_lane[6].u_lane.g_blend.tint4[5]$_DFF_P_
g_lane[6].u_lane.g_blend.tint4[6]$_DFF_P_
g_lane[6].u_lane.g_blend.tint4[7]$_DFF_P_
g_lane[6].u_lane.g_blend.tint4[8]$_DFF_P_
g_lane[6].u_lane.g_blend.tint4[9]$_DFF_P_
g_lane[6].u_lane.g_blend.tint4[10]$_DFF_P_
g_lane[6].u_lane.g_blend.tint4[11]$_DFF_P_
g_lane[6].u_lane.g_blend.tint4[12]$_DFF_P_
g_lane[6].u_lane.g_blend.tint4[13]$_DFF_P_
g_lane[6].u_lane.g_blend.tint4[14]$_DFF_P_
g_lane[6].u_lane.g_blend.tint4[15]$_DFF_P_

# Lane 7 blend stages
g_lane[7].u_lane.g_blend.blend_high3[0]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[1]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[2]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[3]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[4]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[5]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[6]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[7]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[8]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[9]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[10]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[11]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[12]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[13]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[14]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[15]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[16]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[17]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[18]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[19]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[20]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[21]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[22]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_high3[23]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[0]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[1]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[2]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[3]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[4]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[5]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[6]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[7]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[8]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[9]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[10]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[11]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[12]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[13]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[14]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[15]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[16]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[17]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[18]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[19]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[20]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[21]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[22]$_DFF_P_
g_lane[7].u_lane.g_blend.blend_low3[23]$_DFF_P_
g_lane[7].u_lane.g_blend.difference5[0]$_DFF_P_
g_lane[7].u_lane.g_blend.difference5[1]$_DFF_P_
g_lane[7].u_lane.g_blend.difference5[2]$_DFF_P_
g_lane[7].u_lane.g_blend.difference5[3]$_DFF_P_
g_lane[7].u_lane.g_blend.difference5[4]$_DFF_P_
g_lane[7].u_lane.g_blend.difference5[5]$_DFF_P_
g_lane[7].u_lane.g_blend.difference5[6]$_DFF_P_
g_lane[7].u_lane.g_blend.difference5[7]$_DFF_P_
g_lane[7].u_lane.g_blend.difference5[8]$_DFF_P_
g_lane[7].u_lane.g_blend.difference5[9]$_DFF_P_
g_lane[7].u_lane.g_blend.difference5[10]$_DFF_P_
g_lane[7].u_lane.g_blend.difference5[11]$_DFF_P_
g_lane[7].u_lane.g_blend.difference5[12]$_DFF_P_
g_lane[7].u_lane.g_blend.difference5[13]$_DFF_P_
g_lane[7].u_lane.g_blend.difference5[14]$_DFF_P_
g_lane[7].u_lane.g_blend.difference5[15]$_DFF_P_
g_lane[7].u_lane.g_blend.mode2[0]$_DFF_P_
g_lane[7].u_lane.g_blend.mode2[1]$_DFF_P_
g_lane[7].u_lane.g_blend.mode2[2]$_DFF_P_
g_lane[7].u_lane.g_blend.mode3[0]$_DFF_P_
g_lane[7].u_lane.g_blend.mode3[1]$_DFF_P_
g_lane[7].u_lane.g_blend.mode3[2]$_DFF_P_
g_lane[7].u_lane.g_blend.mode4[0]$_DFF_P_
g_lane[7].u_lane.g_blend.mode4[1]$_DFF_P_
g_lane[7].u_lane.g_blend.mode4[2]$_DFF_P_
g_lane[7].u_lane.g_blend.negative5$_DFF_P_
g_lane[7].u_lane.g_blend.negative6$_DFF_P_
g_lane[7].u_lane.g_blend.negative7$_DFF_P_
g_lane[7].u_lane.g_blend.opacity2[0]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity2[1]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity2[2]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity2[3]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity2[4]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity2[5]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity2[6]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity2[7]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity2[8]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity2[9]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity2[10]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity2[11]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity2[12]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity2[13]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity2[14]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity2[15]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity3[0]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity3[1]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity3[2]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity3[3]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity3[4]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity3[5]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity3[6]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity3[7]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity3[8]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity3[9]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity3[10]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity3[11]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity3[12]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity3[13]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity3[14]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity3[15]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity4[0]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity4[1]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity4[2]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity4[3]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity4[4]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity4[5]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity4[6]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity4[7]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity4[8]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity4[9]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity4[10]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity4[11]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity4[12]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity4[13]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity4[14]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity4[15]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity5[0]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity5[1]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity5[2]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity5[3]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity5[4]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity5[5]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity5[6]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity5[7]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity5[8]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity5[9]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity5[10]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity5[11]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity5[12]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity5[13]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity5[14]$_DFF_P_
g_lane[7].u_lane.g_blend.opacity5[15]$_DFF_P_
g_lane[7].u_lane.g_blend.plane2[0]$_DFF_P_
g_lane[7].u_lane.g_blend.plane2[1]$_DFF_P_
g_lane[7].u_lane.g_blend.plane2[2]$_DFF_P_
g_lane[7].u_lane.g_blend.plane2[3]$_DFF_P_
g_lane[7].u_lane.g_blend.plane2[4]$_DFF_P_
g_lane[7].u_lane.g_blend.plane2[5]$_DFF_P_
g_lane[7].u_lane.g_blend.plane2[6]$_DFF_P_
g_lane[7].u_lane.g_blend.plane2[7]$_DFF_P_
g_lane[7].u_lane.g_blend.plane2[8]$_DFF_P_
g_lane[7].u_lane.g_blend.plane2[9]$_DFF_P_
g_lane[7].u_lane.g_blend.plane2[10]$_DFF_P_
g_lane[7].u_lane.g_blend.plane2[11]$_DFF_P_
g_lane[7].u_lane.g_blend.plane2[12]$_DFF_P_
g_lane[7].u_lane.g_blend.plane2[13]$_DFF_P_
g_lane[7].u_lane.g_blend.plane2[14]$_DFF_P_
g_lane[7].u_lane.g_blend.plane2[15]$_DFF_P_
g_lane[7].u_lane.g_blend.plane3[0]$_DFF_P_
g_lane[7].u_lane.g_blend.plane3[1]$_DFF_P_
g_lane[7].u_lane.g_blend.plane3[2]$_DFF_P_
g_lane[7].u_lane.g_blend.plane3[3]$_DFF_P_
g_lane[7].u_lane.g_blend.plane3[4]$_DFF_P_
g_lane[7].u_lane.g_blend.plane3[5]$_DFF_P_
g_lane[7].u_lane.g_blend.plane3[6]$_DFF_P_
g_lane[7].u_lane.g_blend.plane3[7]$_DFF_P_
g_lane[7].u_lane.g_blend.plane3[8]$_DFF_P_
g_lane[7].u_lane.g_blend.plane3[9]$_DFF_P_
g_lane[7].u_lane.g_blend.plane3[10]$_DFF_P_
g_lane[7].u_lane.g_blend.plane3[11]$_DFF_P_
g_lane[7].u_lane.g_blend.plane3[12]$_DFF_P_
g_lane[7].u_lane.g_blend.plane3[13]$_DFF_P_
g_lane[7].u_lane.g_blend.plane3[14]$_DFF_P_
g_lane[7].u_lane.g_blend.plane3[15]$_DFF_P_
g_lane[7].u_lane.g_blend.plane4[0]$_DFF_P_
g_lane[7].u_lane.g_blend.plane4[1]$_DFF_P_
g_lane[7].u_lane.g_blend.plane4[2]$_DFF_P_
g_lane[7].u_lane.g_blend.plane4[3]$_DFF_P_
g_lane[7].u_lane.g_blend.plane4[4]$_DFF_P_
g_lane[7].u_lane.g_blend.plane4[5]$_DFF_P_
g_lane[7].u_lane.g_blend.plane4[6]$_DFF_P_
g_lane[7].u_lane.g_blend.plane4[7]$_DFF_P_
g_lane[7].u_lane.g_blend.plane4[8]$_DFF_P_
g_lane[7].u_lane.g_blend.plane4[9]$_DFF_P_
g_lane[7].u_lane.g_blend.plane4[10]$_DFF_P_
g_lane[7].u_lane.g_blend.plane4[11]$_DFF_P_
g_lane[7].u_lane.g_blend.plane4[12]$_DFF_P_
g_lane[7].u_lane.g_blend.plane4[13]$_DFF_P_
g_lane[7].u_lane.g_blend.plane4[14]$_DFF_P_
g_lane[7].u_lane.g_blend.plane4[15]$_DFF_P_
g_lane[7].u_lane.g_blend.plane5[0]$_DFF_P_
g_lane[7].u_lane.g_blend.plane5[1]$_DFF_P_
g_lane[7].u_lane.g_blend.plane5[2]$_DFF_P_
g_lane[7].u_lane.g_blend.plane5[3]$_DFF_P_
g_lane[7].u_lane.g_blend.plane5[4]$_DFF_P_
g_lane[7].u_lane.g_blend.plane5[5]$_DFF_P_
g_lane[7].u_lane.g_blend.plane5[6]$_DFF_P_
g_lane[7].u_lane.g_blend.plane5[7]$_DFF_P_
g_lane[7].u_lane.g_blend.plane5[8]$_DFF_P_
g_lane[7].u_lane.g_blend.plane5[9]$_DFF_P_
g_lane[7].u_lane.g_blend.plane5[10]$_DFF_P_
g_lane[7].u_lane.g_blend.plane5[11]$_DFF_P_
g_lane[7].u_lane.g_blend.plane5[12]$_DFF_P_
g_lane[7].u_lane.g_blend.plane5[13]$_DFF_P_
g_lane[7].u_lane.g_blend.plane5[14]$_DFF_P_
g_lane[7].u_lane.g_blend.plane5[15]$_DFF_P_
g_lane[7].u_lane.g_blend.plane6[0]$_DFF_P_
g_lane[7].u_lane.g_blend.plane6[1]$_DFF_P_
g_lane[7].u_lane.g_blend.plane6[2]$_DFF_P_
g_lane[7].u_lane.g_blend.plane6[3]$_DFF_P_
g_lane[7].u_lane.g_blend.plane6[4]$_DFF_P_
g_lane[7].u_lane.g_blend.plane6[5]$_DFF_P_
g_lane[7].u_lane.g_blend.plane6[6]$_DFF_P_
g_lane[7].u_lane.g_blend.plane6[7]$_DFF_P_
g_lane[7].u_lane.g_blend.plane6[8]$_DFF_P_
g_lane[7].u_lane.g_blend.plane6[9]$_DFF_P_
g_lane[7].u_lane.g_blend.plane6[10]$_DFF_P_
g_lane[7].u_lane.g_blend.plane6[11]$_DFF_P_
g_lane[7].u_lane.g_blend.plane6[12]$_DFF_P_
g_lane[7].u_lane.g_blend.plane6[13]$_DFF_P_
g_lane[7].u_lane.g_blend.plane6[14]$_DFF_P_
g_lane[7].u_lane.g_blend.plane6[15]$_DFF_P_
g_lane[7].u_lane.g_blend.plane7[0]$_DFF_P_
g_lane[7].u_lane.g_blend.plane7[1]$_DFF_P_
g_lane[7].u_lane.g_blend.plane7[2]$_DFF_P_
g_lane[7].u_lane.g_blend.plane7[3]$_DFF_P_
g_lane[7].u_lane.g_blend.plane7[4]$_DFF_P_
g_lane[7].u_lane.g_blend.plane7[5]$_DFF_P_
g_lane[7].u_lane.g_blend.plane7[6]$_DFF_P_
g_lane[7].u_lane.g_blend.plane7[7]$_DFF_P_
g_lane[7].u_lane.g_blend.plane7[8]$_DFF_P_
g_lane[7].u_lane.g_blend.plane7[9]$_DFF_P_
g_lane[7].u_lane.g_blend.plane7[10]$_DFF_P_
g_lane[7].u_lane.g_blend.plane7[11]$_DFF_P_
g_lane[7].u_lane.g_blend.plane7[12]$_DFF_P_
g_lane[7].u_lane.g_blend.plane7[13]$_DFF_P_
g_lane[7].u_lane.g_blend.plane7[14]$_DFF_P_
g_lane[7].u_lane.g_blend.plane7[15]$_DFF_P_
g_lane[7].u_lane.g_blend.product4[0]$_DFF_P_
g_lane[7].u_lane.g_blend.product4[1]$_DFF_P_
g_lane[7].u_lane.g_blend.product4[2]$_DFF_P_
g_lane[7].u_lane.g_blend.product4[3]$_DFF_P_
g_lane[7].u_lane.g_blend.product4[4]$_DFF_P_
g_lane[7].u_lane.g_blend.product4[5]$_DFF_P_
g_lane[7].u_lane.g_blend.product4[6]$_DFF_P_
g_lane[7].u_lane.g_blend.product4[7]$_DFF_P_
g_lane[7].u_lane.g_blend.product4[8]$_DFF_P_
g_lane[7].u_lane.g_blend.product4[9]$_DFF_P_
g_lane[7].u_lane.g_blend.product4[10]$_DFF_P_
g_lane[7].u_lane.g_blend.product4[11]$_DFF_P_
g_lane[7].u_lane.g_blend.product4[12]$_DFF_P_
g_lane[7].u_lane.g_blend.product4[13]$_DFF_P_
g_lane[7].u_lane.g_blend.product4[14]$_DFF_P_
g_lane[7].u_lane.g_blend.product4[15]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled7[0]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled7[1]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled7[2]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled7[3]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled7[4]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled7[5]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled7[6]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled7[7]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled7[8]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled7[9]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled7[10]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled7[11]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled7[12]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled7[13]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled7[14]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled7[15]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[0]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[1]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[2]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[3]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[4]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[5]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[6]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[7]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[8]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[9]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[10]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[11]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[12]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[13]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[14]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[15]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[16]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[17]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[18]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[19]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[20]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[21]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[22]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_high6[23]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[0]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[1]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[2]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[3]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[4]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[5]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[6]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[7]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[8]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[9]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[10]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[11]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[12]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[13]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[14]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[15]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[16]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[17]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[18]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[19]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[20]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[21]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[22]$_DFF_P_
g_lane[7].u_lane.g_blend.scaled_low6[23]$_DFF_P_
g_lane[7].u_lane.g_blend.tint3[0]$_DFF_P_
g_lane[7].u_lane.g_blend.tint3[1]$_DFF_P_
g_lane[7].u_lane.g_blend.tint3[2]$_DFF_P_
g_lane[7].u_lane.g_blend.tint3[3]$_DFF_P_
g_lane[7].u_lane.g_blend.tint3[4]$_DFF_P_
g_lane[7].u_lane.g_blend.tint3[5]$_DFF_P_
g_lane[7].u_lane.g_blend.tint3[6]$_DFF_P_
g_lane[7].u_lane.g_blend.tint3[7]$_DFF_P_
g_lane[7].u_lane.g_blend.tint3[8]$_DFF_P_
g_lane[7].u_lane.g_blend.tint3[9]$_DFF_P_
g_lane[7].u_lane.g_blend.tint3[10]$_DFF_P_
g_lane[7].u_lane.g_blend.tint3[11]$_DFF_P_
g_lane[7].u_lane.g_blend.tint3[12]$_DFF_P_
g_lane[7].u_lane.g_blend.tint3[13]$_DFF_P_
g_lane[7].u_lane.g_blend.tint3[14]$_DFF_P_
g_lane[7].u_lane.g_blend.tint3[15]$_DFF_P_
g_lane[7].u_lane.g_blend.tint4[0]$_DFF_P_
g_lane[7].u_lane.g_blend.tint4[1]$_DFF_P_
g_lane[7].u_lane.g_blend.tint4[2]$_DFF_P_
g_lane[7].u_lane.g_blend.tint4[3]$_DFF_P_
g_lane[7].u_lane.g_blend.tint4[4]$_DFF_P_
g_lane[7].u_lane.g_blend.tint4[5]$_DFF_P_
g_lane[7].u_lane.g_blend.tint4[6]$_DFF_P_
g_lane[7].u_lane.g_blend.tint4[7]$_DFF_P_
g_lane[7].u_lane.g_blend.tint4[8]$_DFF_P_
g_lane[7].u_lane.g_blend.tint4[9]$_DFF_P_
g_lane[7].u_lane.g_blend.tint4[10]$_DFF_P_
g_lane[7].u_lane.g_blend.tint4[11]$_DFF_P_
g_lane[7].u_lane.g_blend.tint4[12]$_DFF_P_
g_lane[7].u_lane.g_blend.tint4[13]$_DFF_P_
g_lane[7].u_lane.g_blend.tint4[14]$_DFF_P_
g_lane[7].u_lane.g_blend.tint4[15]$_DFF_P_

# Decoder mode, opacity and slot of lane 6, read by its blend stages alone
u_decoder.g_lane[6].lane_mode[0]$_DFF_P_
u_decoder.g_lane[6].lane_mode[1]$_DFF_P_
u_decoder.g_lane[6].lane_mode[2]$_DFF_P_
u_decoder.g_lane[6].lane_opacity[0]$_DFF_P_
u_decoder.g_lane[6].lane_opacity[1]$_DFF_P_
u_decoder.g_lane[6].lane_opacity[2]$_DFF_P_
u_decoder.g_lane[6].lane_opacity[3]$_DFF_P_
u_decoder.g_lane[6].lane_opacity[4]$_DFF_P_
u_decoder.g_lane[6].lane_opacity[5]$_DFF_P_
u_decoder.g_lane[6].lane_opacity[6]$_DFF_P_
u_decoder.g_lane[6].lane_opacity[7]$_DFF_P_
u_decoder.g_lane[6].lane_opacity[8]$_DFF_P_
u_decoder.g_lane[6].lane_opacity[9]$_DFF_P_
u_decoder.g_lane[6].lane_opacity[10]$_DFF_P_
u_decoder.g_lane[6].lane_opacity[11]$_DFF_P_
u_decoder.g_lane[6].lane_opacity[12]$_DFF_P_
u_decoder.g_lane[6].lane_opacity[13]$_DFF_P_
u_decoder.g_lane[6].lane_opacity[14]$_DFF_P_
u_decoder.g_lane[6].lane_opacity[15]$_DFF_P_
u_decoder.g_lane[6].lane_slot[0]$_DFF_P_
u_decoder.g_lane[6].lane_slot[1]$_DFF_P_

# Decoder mode, opacity and slot of lane 7, read by its blend stages alone
u_decoder.g_lane[7].lane_mode[0]$_DFF_P_
u_decoder.g_lane[7].lane_mode[1]$_DFF_P_
u_decoder.g_lane[7].lane_mode[2]$_DFF_P_
u_decoder.g_lane[7].lane_opacity[0]$_DFF_P_
u_decoder.g_lane[7].lane_opacity[1]$_DFF_P_
u_decoder.g_lane[7].lane_opacity[2]$_DFF_P_
u_decoder.g_lane[7].lane_opacity[3]$_DFF_P_
u_decoder.g_lane[7].lane_opacity[4]$_DFF_P_
u_decoder.g_lane[7].lane_opacity[5]$_DFF_P_
u_decoder.g_lane[7].lane_opacity[6]$_DFF_P_
u_decoder.g_lane[7].lane_opacity[7]$_DFF_P_
u_decoder.g_lane[7].lane_opacity[8]$_DFF_P_
u_decoder.g_lane[7].lane_opacity[9]$_DFF_P_
u_decoder.g_lane[7].lane_opacity[10]$_DFF_P_
u_decoder.g_lane[7].lane_opacity[11]$_DFF_P_
u_decoder.g_lane[7].lane_opacity[12]$_DFF_P_
u_decoder.g_lane[7].lane_opacity[13]$_DFF_P_
u_decoder.g_lane[7].lane_opacity[14]$_DFF_P_
u_decoder.g_lane[7].lane_opacity[15]$_DFF_P_
u_decoder.g_lane[7].lane_slot[0]$_DFF_P_
u_decoder.g_lane[7].lane_slot[1]$_DFF_P_
