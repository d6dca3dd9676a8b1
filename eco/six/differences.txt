# ----------------------------------------------------------------------------
# differences.txt  Registers where the derivative differs from revision C
# ----------------------------------------------------------------------------
# Registers of both netlists whose next state differs, named as in the
# synthesized netlists. The revision proof passes only when exactly these
# differ.

# ID read data, 32'h5743_0200 to 32'h5736_0200
u_regs.reg_rdata[16]$_SDFF_PP0_
u_regs.reg_rdata[18]$_SDFF_PP0_
u_regs.reg_rdata[20]$_SDFF_PP0_
u_regs.reg_rdata[21]$_SDFF_PP0_
u_regs.reg_rdata[22]$_SDFF_PP0_

# Lane 6 result
g_lane[6].u_lane.e8_data[0]$_DFF_P_
g_lane[6].u_lane.e8_data[1]$_DFF_P_
g_lane[6].u_lane.e8_data[2]$_DFF_P_
g_lane[6].u_lane.e8_data[3]$_DFF_P_
g_lane[6].u_lane.e8_data[4]$_DFF_P_
g_lane[6].u_lane.e8_data[5]$_DFF_P_
g_lane[6].u_lane.e8_data[6]$_DFF_P_
g_lane[6].u_lane.e8_data[7]$_DFF_P_
g_lane[6].u_lane.e8_data[8]$_DFF_P_
g_lane[6].u_lane.e8_data[9]$_DFF_P_
g_lane[6].u_lane.e8_data[10]$_DFF_P_
g_lane[6].u_lane.e8_data[11]$_DFF_P_
g_lane[6].u_lane.e8_data[12]$_DFF_P_
g_lane[6].u_lane.e8_data[13]$_DFF_P_
g_lane[6].u_lane.e8_data[14]$_DFF_P_
g_lane[6].u_lane.e8_data[15]$_DFF_P_

# Lane 7 result
g_lane[7].u_lane.e8_data[0]$_DFF_P_
g_lane[7].u_lane.e8_data[1]$_DFF_P_
g_lane[7].u_lane.e8_data[2]$_DFF_P_
g_lane[7].u_lane.e8_data[3]$_DFF_P_
g_lane[7].u_lane.e8_data[4]$_DFF_P_
g_lane[7].u_lane.e8_data[5]$_DFF_P_
g_lane[7].u_lane.e8_data[6]$_DFF_P_
g_lane[7].u_lane.e8_data[7]$_DFF_P_
g_lane[7].u_lane.e8_data[8]$_DFF_P_
g_lane[7].u_lane.e8_data[9]$_DFF_P_
g_lane[7].u_lane.e8_data[10]$_DFF_P_
g_lane[7].u_lane.e8_data[11]$_DFF_P_
g_lane[7].u_lane.e8_data[12]$_DFF_P_
g_lane[7].u_lane.e8_data[13]$_DFF_P_
g_lane[7].u_lane.e8_data[14]$_DFF_P_
g_lane[7].u_lane.e8_data[15]$_DFF_P_
