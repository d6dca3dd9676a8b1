# ----------------------------------------------------------------------------
# rtl.patch  Six-lane derivative changes to revision C's RTL
# ----------------------------------------------------------------------------
# Top renamed weidenbach_cmp_six, BLEND_CHANNELS default 6 and ID
# 32'h5736_0200 (Weidenbach-CMP Block
# Implementation Specification, Section 18)
--- a/rtl/cmp_regs.sv
+++ b/rtl/cmp_regs.sv
@@ -40,7 +40,7 @@
   localparam logic [5:0]  ADDR_TABLE_DATA3 = 6'h0b;
   localparam logic [5:0]  ADDR_TABLE_CMD   = 6'h0c;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5743_0200;   // revision C
+  localparam logic [31:0] ID_VALUE         = 32'h5736_0200;   // six lanes, revision C
 
   localparam logic [2:0]  OP_NONE          = 3'd0;
   localparam logic [2:0]  OP_CTRL_READ     = 3'd1;
--- a/rtl/weidenbach_cmp.sv
+++ b/rtl/weidenbach_cmp.sv
@@ -2,8 +2,8 @@
 // weidenbach_cmp.sv  Eight-channel overprint compositor top level
 // ----------------------------------------------------------------------------
 
-module weidenbach_cmp #(
-  parameter int BLEND_CHANNELS = 8
+module weidenbach_cmp_six #(
+  parameter int BLEND_CHANNELS = 6
 ) (
   input  logic         clk_core,
   input  logic         rst_core_n,
