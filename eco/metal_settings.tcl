# ----------------------------------------------------------------------------
# metal_settings.tcl  Revision B patch points and their spare gates
# ----------------------------------------------------------------------------

# Each patch point names the RTL change it serves, the registers whose next
# state it changes, its spare gates with their inputs and output nets, and
# the base cells whose pins move to a patch net. A spare input that is not
# listed keeps its tie net.

# ----------------------------------------------------------------------------
# Overprint rule, shared decode of the eight lanes
# ----------------------------------------------------------------------------

# net553 (INVx2 rebuffer553) is high for overprint state 2 and drives the
# B2 pin of every lane's action gate, the term taken where the mask bit is
# set. Revision B keeps it high for cc 2 alone: of the state-2 codes 2, 5, 8,
# 11 and 14, only cc 2 has bits 3 and 0 clear. _0162_ and _0159_ are the
# inverted outputs of input_data[158] and input_data[155], so the NAND is high
# on bit 3 or bit 0, and net552 is the complement of net553. The buffer sits
# beside the NOR, so that the NOR2x1 drives a short net and the BUFx2 the
# long one to the lanes. The inverter _1212_ keeps net553, since it serves
# lane 7's mask-clear term.
set patch(overprint,change)    "cc 5, 8, 11 and 14 with overprint state 2 take the action of state 1"
set patch(overprint,registers) {
  {u_decoder.g_lane\[0\].lane_action\[1\]$_DFF_P_} {u_decoder.g_lane\[1\].lane_action\[1\]$_DFF_P_}
  {u_decoder.g_lane\[2\].lane_action\[1\]$_DFF_P_} {u_decoder.g_lane\[3\].lane_action\[1\]$_DFF_P_}
  {u_decoder.g_lane\[4\].lane_action\[1\]$_DFF_P_} {u_decoder.g_lane\[5\].lane_action\[1\]$_DFF_P_}
  {u_decoder.g_lane\[6\].lane_action\[1\]$_DFF_P_} {u_decoder.g_lane\[7\].lane_action\[1\]$_DFF_P_}
}
set patch(overprint,gates) {
  {spare_m28_nand {A u_decoder._0162_ B u_decoder._0159_} revb_overprint_converted}
  {spare_m28_nor  {A net552 B revb_overprint_converted} revb_overprint_plain}
  {spare_m28_buf  {A revb_overprint_plain} revb_overprint_nonzero}
}
set patch(overprint,moves) {
  {u_decoder._1213_ B2 revb_overprint_nonzero}
  {u_decoder._1215_ B2 revb_overprint_nonzero}
  {u_decoder._1233_ B2 revb_overprint_nonzero}
  {u_decoder._1235_ B2 revb_overprint_nonzero}
  {u_decoder._1237_ B2 revb_overprint_nonzero}
  {u_decoder._1239_ B2 revb_overprint_nonzero}
  {u_decoder._1241_ B2 revb_overprint_nonzero}
  {u_decoder._1243_ B2 revb_overprint_nonzero}
}

# ----------------------------------------------------------------------------
# ID value, register side
# ----------------------------------------------------------------------------

# reg_rdata[0] loads u_regs._0510_. Revision B ORs in a read of address 0
# outside a reply: _0189_ and _0190_ are the inverted address bits 2 and 3,
# _0188_ is low only for addresses 0, 4, 8 and 12, and _0507_ is low while a
# reply completes. The AOI takes the old next state on both of its B pins.
set patch(id,change)    "ID reads 32'h5743_0101"
set patch(id,registers) {
  {u_regs.reg_rdata\[0\]$_DFF_P_}
}
set patch(id,gates) {
  {spare_m38_nand {A u_regs._0189_ B u_regs._0190_} revb_id_address_high}
  {spare_m38_nor  {A revb_id_address_high B u_regs._0188_} revb_id_address}
  {spare_m38_aoi  {A1 revb_id_address A2 u_regs._0507_ B1 u_regs._0510_ B2 u_regs._0510_} revb_id_data_n}
  {spare_m38_inv1 {A revb_id_data_n} revb_id_data}
}
set patch(id,moves) {
  {u_regs.reg_rdata\[0\]$_DFF_P_ D revb_id_data}
}

set patch_points {overprint id}
