# ----------------------------------------------------------------------------
# rtl.patch  Revision B changes to the RTL
# ----------------------------------------------------------------------------
--- a/rtl/cmp_decoder.sv
+++ b/rtl/cmp_decoder.sv
@@ -211,7 +211,9 @@
     always_comb begin
       case (overprint)
         2'd1:    action = paint_mask[c] ? ACTION_PAINT   : ACTION_UNTOUCHED;
-        2'd2:    action = paint_mask[c] ? ACTION_NONZERO : ACTION_UNTOUCHED;
+        // Revision B: a converted spot in the nonzero mode paints as state 1
+        2'd2:    action = !paint_mask[c]       ? ACTION_UNTOUCHED :
+                          conversion != 3'd0   ? ACTION_PAINT     : ACTION_NONZERO;
         default: action = paint_mask[c] ? ACTION_PAINT   : ACTION_KNOCKOUT;
       endcase
     end
--- a/rtl/cmp_regs.sv
+++ b/rtl/cmp_regs.sv
@@ -40,7 +40,7 @@
   localparam logic [5:0]  ADDR_TABLE_DATA3 = 6'h0b;
   localparam logic [5:0]  ADDR_TABLE_CMD   = 6'h0c;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5743_0100;
+  localparam logic [31:0] ID_VALUE         = 32'h5743_0101;   // revision B
 
   localparam logic [2:0]  OP_NONE          = 3'd0;
   localparam logic [2:0]  OP_CTRL_READ     = 3'd1;
