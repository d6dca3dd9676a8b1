# ----------------------------------------------------------------------------
# rtl.patch  Revision C changes to revision B's RTL
# ----------------------------------------------------------------------------
# A clock gate of the library in front of each of the twenty macro clock
# pins, and ID 32'h5743_0200 (Weidenbach-CMP Block
# Implementation Specification, Section 17)
--- a/rtl/cmp_clock_gate.sv
+++ b/rtl/cmp_clock_gate.sv
@@ -17,3 +17,26 @@
   );
 
 endmodule
+
+// ----------------------------------------------------------------------------
+// cmp_macro_clock_gate  Revision C: the gate in front of one macro clock pin
+// ----------------------------------------------------------------------------
+
+// The test enable is tied low and the enable is taken with scan_en low, so
+// that the macro's clock stays off through scan shift and shifted values
+// write no array. In capture the macro is clocked by its functional enable.
+module cmp_macro_clock_gate (
+  input  logic clk,
+  input  logic enable,
+  input  logic scan_en,
+  output logic gated_clk
+);
+
+  ICGx1_ASAP7_75t_L u_icg (
+    .CLK  (clk),
+    .ENA  (enable & ~scan_en),
+    .SE   (1'b0),
+    .GCLK (gated_clk)
+  );
+
+endmodule
--- a/rtl/cmp_plane_ram.sv
+++ b/rtl/cmp_plane_ram.sv
@@ -4,6 +4,7 @@
 
 module cmp_plane_ram (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        read_enable,
   input  logic [6:0]  read_address,
   output logic [63:0] read_data,
@@ -13,9 +14,27 @@
   input  logic [63:0] write_mask
 );
 
+  // Revision C: each clock pin runs only in the cycles of its port's enable
+  logic read_clk;
+  logic write_clk;
+
+  cmp_macro_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read_enable),
+    .scan_en   (scan_en),
+    .gated_clk (read_clk)
+  );
+
+  cmp_macro_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write_enable),
+    .scan_en   (scan_en),
+    .gated_clk (write_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .rclk      (clk),
-    .wclk      (clk),
+    .rclk      (read_clk),
+    .wclk      (write_clk),
     .ren_in    (read_enable),
     .raddr_in  (read_address),
     .rdata_out (read_data),
--- a/rtl/cmp_planes.sv
+++ b/rtl/cmp_planes.sv
@@ -5,6 +5,7 @@
 module cmp_planes (
   input  logic             clk,
   input  logic             rst,
+  input  logic             scan_en,
 
   input  logic             e0_valid,
   input  logic [8:0]       e0_address,
@@ -102,6 +103,7 @@
 
     cmp_plane_ram u_ram (
       .clk           (clk),
+      .scan_en       (scan_en),
       .read_enable   (read_enable),
       .read_address  (read_address),
       .read_data     (plane_word[c]),
--- a/rtl/cmp_regs.sv
+++ b/rtl/cmp_regs.sv
@@ -40,7 +40,7 @@
   localparam logic [5:0]  ADDR_TABLE_DATA3 = 6'h0b;
   localparam logic [5:0]  ADDR_TABLE_CMD   = 6'h0c;
 
-  localparam logic [31:0] ID_VALUE         = 32'h5743_0101;   // revision B
+  localparam logic [31:0] ID_VALUE         = 32'h5743_0200;   // revision C
 
   localparam logic [2:0]  OP_NONE          = 3'd0;
   localparam logic [2:0]  OP_CTRL_READ     = 3'd1;
--- a/rtl/cmp_table_ram.sv
+++ b/rtl/cmp_table_ram.sv
@@ -4,6 +4,7 @@
 
 module cmp_table_ram (
   input  logic         clk,
+  input  logic         scan_en,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -11,8 +12,18 @@
   output logic [127:0] read_data
 );
 
+  // Revision C: the clock pin runs only in the cycles of the table's enable
+  logic table_clk;
+
+  cmp_macro_clock_gate u_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .scan_en   (scan_en),
+    .gated_clk (table_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (table_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/cmp_tint.sv
+++ b/rtl/cmp_tint.sv
@@ -45,6 +45,7 @@
 
     cmp_table_ram u_ram (
       .clk        (clk),
+      .scan_en    (scan_en),
       .enable     (table_enable[t]),
       .write      (table_write),
       .address    (table_address),
--- a/rtl/weidenbach_cmp.sv
+++ b/rtl/weidenbach_cmp.sv
@@ -251,6 +251,7 @@
   cmp_planes u_planes (
     .clk           (clk_core),
     .rst           (core_rst),
+    .scan_en       (scan_en),
     .e0_valid      (e0_valid),
     .e0_address    (e0_address),
     .flush_read    (flush_read),
