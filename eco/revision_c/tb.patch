# ----------------------------------------------------------------------------
# tb.patch  Revision C changes to the testbench
# ----------------------------------------------------------------------------
# ID 32'h5743_0200, and the check of every macro clock pin, which runs in
# models of the two macros that revision C's bench uses in place of the
# block's own (Weidenbach-CMP Block Implementation Specification, Section 17)
--- /dev/null
+++ b/tb/cmp_macro_models.sv
@@ -0,0 +1,203 @@
+// ----------------------------------------------------------------------------
+// cmp_macro_models.sv  Macro models with the check of their clock pins
+// ----------------------------------------------------------------------------
+
+// Revision C's bench runs the macros on these models, which hold the
+// behaviour of the block's own models and a check of each clock pin, so the
+// check finds the same pins in the RTL and in a flat netlist. The bench drives pixels and the sink at the falling
+// edge of clk_core and every flop and clock gate latch of the models updates
+// through nonblocking assignments, so the enable read in the active region of
+// the bench's rising edge is the value that the gate latched. The gated edge
+// itself follows some delta cycles later, so edges are counted from falling
+// edge to falling edge and judged there.
+// The bench drives the reference clock, scan_en and the start into the
+// package, and reads the checks' counts from it, so that the models name
+// nothing outside themselves.
+package cmp_macro_clock_bench;
+  logic core_clock = 1'b0;
+  logic started    = 1'b0;
+  logic scan_en    = 1'b0;
+  int   pins       = 0;
+  int   reports    = 0;
+  int   misses     = 0;
+  event report;
+endpackage
+
+module cmp_macro_clock_check #(
+  parameter string PIN = "clk"
+) (
+  input logic clock,
+  input logic enable
+);
+
+  localparam int PRINTS        = 10;
+  localparam int SETTLE_CYCLES = 2;
+
+  // Every counter starts at zero here, because a random start also fills
+  // the bench's variables that hold no initial value
+  string  macro;
+  logic   cycle_enable   = 1'b0;
+  int     started_cycles = 0;
+  bit     armed          = 1'b0;
+  int     cycle_edges    = 0;
+  bit     cycle_unknown  = 1'b0;
+  longint cycles         = 0;
+  longint enabled_cycles = 0;
+  longint edges          = 0;
+  int     misses         = 0;
+
+  initial begin
+    string path;
+    int    cut;
+
+    path = $sformatf("%m");
+    cut  = path.len();
+    for (int i = path.len() - 1; i >= 0; i--)
+      if (path[i] == ".") begin
+        cut = i;
+        break;
+      end
+    while (cut > 0 && path[cut - 1] == " ")
+      cut--;
+    macro = path.substr(0, cut - 1);
+    cmp_macro_clock_bench::pins++;
+  end
+
+  function automatic void miss(input string message);
+    misses++;
+    cmp_macro_clock_bench::misses++;
+    if (misses <= PRINTS)
+      $display("ERROR at %0.3f ns: MACRO CLOCK: %s pin %s %s", $realtime, macro, PIN, message);
+  endfunction
+
+  // Edges and unknowns at the pin
+  always @(posedge clock)
+    cycle_edges++;
+
+  always @(clock)
+    if ($isunknown(clock))
+      cycle_unknown = 1'b1;
+
+  // Stated enable. The bench flags the start at the edge on which the
+  // reset synchronizer's last stage takes the reset, so the enable flops are
+  // reset one edge later and the check starts after SETTLE_CYCLES.
+  always @(posedge cmp_macro_clock_bench::core_clock) begin
+    cycle_enable = enable & ~cmp_macro_clock_bench::scan_en;
+    if (cmp_macro_clock_bench::started && started_cycles <= SETTLE_CYCLES)
+      started_cycles++;
+    armed = started_cycles > SETTLE_CYCLES;
+  end
+
+  // Judgement of the cycle
+  always @(negedge cmp_macro_clock_bench::core_clock) begin
+    if (armed) begin
+      cycles++;
+      edges += cycle_edges;
+      if ($isunknown(cycle_enable))
+        miss("has an unknown enable");
+      else if (cycle_unknown)
+        miss("is unknown");
+      else if (cycle_enable) begin
+        enabled_cycles++;
+        if (cycle_edges == 0)
+          miss("has no rising edge in a cycle with its enable high");
+        else if (cycle_edges > 1)
+          miss($sformatf("has %0d rising edges in a cycle with its enable high", cycle_edges));
+      end else if (cycle_edges == 1)
+        miss("has a rising edge in a cycle with its enable low");
+      else if (cycle_edges > 1)
+        miss($sformatf("has %0d rising edges in a cycle with its enable low", cycle_edges));
+    end
+    cycle_edges   = 0;
+    cycle_unknown = 1'b0;
+  end
+
+  // Figures for the power record, printed before the bench's verdict
+  always @(cmp_macro_clock_bench::report) begin
+    $display("MACRO CLOCK %s pin %-4s cycles %0d enabled %0d edges %0d misses %0d",
+             macro, PIN, cycles, enabled_cycles, edges, misses);
+    cmp_macro_clock_bench::reports++;
+  end
+
+endmodule
+
+// ----------------------------------------------------------------------------
+// Tint table
+// ----------------------------------------------------------------------------
+
+module fakeram_256x128 (
+  input  logic         clk,
+  input  logic         ce_in,
+  input  logic         we_in,
+  input  logic [7:0]   addr_in,
+  input  logic [127:0] wd_in,
+  output logic [127:0] rd_out
+);
+
+  logic [127:0] memory [256];
+
+  // A write cycle also reads, and returns the entry's old contents.
+  always_ff @(posedge clk) begin
+    if (ce_in) begin
+      rd_out <= memory[addr_in];
+      if (we_in) begin
+        memory[addr_in] <= wd_in;
+      end
+    end
+  end
+
+  // Clock check
+  cmp_macro_clock_check #(.PIN("clk")) u_clock_check (
+    .clock      (clk),
+    .enable     (ce_in)
+  );
+
+endmodule
+
+// ----------------------------------------------------------------------------
+// Tile plane
+// ----------------------------------------------------------------------------
+
+module fakeregfile_128x64 (
+  input  logic        rclk,
+  input  logic        wclk,
+  input  logic        ren_in,
+  input  logic [6:0]  raddr_in,
+  output logic [63:0] rdata_out,
+  input  logic        wen_in,
+  input  logic [6:0]  waddr_in,
+  input  logic [63:0] wdata_in,
+  input  logic [63:0] wmask_in
+);
+
+  logic [63:0] memory [128];
+  logic [63:0] collision_mask;
+
+  // Masked write
+  always_ff @(posedge wclk) begin
+    if (wen_in) begin
+      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
+    end
+  end
+
+  // A read of the word under write returns X on the bits being written.
+  assign collision_mask = (wen_in && waddr_in == raddr_in) ? wmask_in : 64'd0;
+
+  always_ff @(posedge rclk) begin
+    if (ren_in) begin
+      rdata_out <= (memory[raddr_in] & ~collision_mask) | ({64{1'bx}} & collision_mask);
+    end
+  end
+
+  // Clock checks
+  cmp_macro_clock_check #(.PIN("rclk")) u_read_clock_check (
+    .clock      (rclk),
+    .enable     (ren_in)
+  );
+
+  cmp_macro_clock_check #(.PIN("wclk")) u_write_clock_check (
+    .clock      (wclk),
+    .enable     (wen_in)
+  );
+
+endmodule
--- a/tb/weidenbach_cmp_tb.sv
+++ b/tb/weidenbach_cmp_tb.sv
@@ -23,7 +23,7 @@
   localparam int          ERROR_PRINTS      = 30;
   localparam real         REG_PERIOD_NS     = 10.0;
   localparam real         REG_PHASE_NS      = 3.7;
-  localparam logic [31:0] ID_VALUE          = 32'h5743_0101;
+  localparam logic [31:0] ID_VALUE          = 32'h5743_0200;
 
   // register map
   localparam logic [5:0]  ADDR_ID           = 6'h00;
@@ -1365,11 +1365,29 @@
     $finish;
   end
 
+  // ==========================================================================
+  // Macro clock check
+  // ==========================================================================
+  // Each macro model checks its clock pins (cmp_macro_models.sv) against
+  // clk_core, scan_en and the start that its package takes from here, and
+  // counts itself and its misses there
+  localparam int MACRO_CLOCK_PINS = 20;
+
+  always @(clk_core)     cmp_macro_clock_bench::core_clock = clk_core;
+  always @(scan_en)      cmp_macro_clock_bench::scan_en    = scan_en;
+  always @(core_started) cmp_macro_clock_bench::started    = core_started;
+
   task automatic finish_run();
     $display("pixels %0d  tiles flushed %0d checked %0d lost %0d  beats %0d  register reads checked %0d  resets %0d",
              pixels_accepted, tiles_flushed, tiles_checked, tiles_lost, beats_checked, read_checks, resets_applied);
     if (beats_checked != longint'(tiles_checked) * TILE_PIXELS && tiles_lost == 0)
       fail("beat count does not match the checked tiles");
+    -> cmp_macro_clock_bench::report;
+    wait (cmp_macro_clock_bench::reports == cmp_macro_clock_bench::pins);
+    if (cmp_macro_clock_bench::pins != MACRO_CLOCK_PINS)
+      fail($sformatf("MACRO CLOCK: %0d macro clock pins checked, not %0d", cmp_macro_clock_bench::pins, MACRO_CLOCK_PINS));
+    if (cmp_macro_clock_bench::misses > 0)
+      fail($sformatf("MACRO CLOCK: %0d misses at the macro clock pins", cmp_macro_clock_bench::misses));
     if (errors == 0)
       $display("BENCH PASS");
     else begin
@@ -1380,3 +1398,4 @@
   endtask
 
 endmodule
+
