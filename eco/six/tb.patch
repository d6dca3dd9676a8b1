# ----------------------------------------------------------------------------
# tb.patch  Six-lane derivative changes to revision C's testbench
# ----------------------------------------------------------------------------
# Renamed module under test, the model's own lane count of 6, ID
# 32'h5736_0200 and the directed test +test=paint_only (Weidenbach-CMP Block
# Implementation Specification, Section 18)
--- a/tb/cmp_tb_tests.svh
+++ b/tb/cmp_tb_tests.svh
@@ -869,6 +869,9 @@
   logic [127:0] plane [TILE_PIXELS];
   logic [127:0] tint;
   logic [127:0] expected_a;
+  bit           blend_moved;
+  bit           paint_moved;
+  bit           paint_zero;
   logic [15:0]  opacities [3];
   string        opacity_names [3];
   logic [31:0]  rdata;
@@ -909,12 +912,27 @@
                  plane[address], golden_table[t][entry], 3'(m), 8'hFF, 8'h00);
 
         // the case must tell paint from untouched exactly where the blend
-        // result and the opacity move r off d
-        expected_a = overprint_cases[$].expected;
+        // result and the opacity move r off d in the blending lanes, and
+        // wherever the table tint is 0 in a paint-only lane, which writes
+        // s = 0 over d of at least 256
+        expected_a  = overprint_cases[$].expected;
+        paint_zero  = 1'b0;
+        blend_moved = 1'b0;
+        paint_moved = 1'b0;
         for (int c = 0; c < CHANNELS; c++)
-          if (golden_table[t][entry][16*c +: 16] == 16'h0000)
+          if (golden_table[t][entry][16*c +: 16] == 16'h0000) begin
             expected_a[16*c +: 16] = plane[address][16*c +: 16];
-        if ((expected_a != overprint_cases[$].expected) != ((m == 0 || m == 2 || m == 4) && o != 0))
+            if (c >= BLEND_CHANNELS)
+              paint_zero = 1'b1;
+          end
+        for (int c = 0; c < CHANNELS; c++)
+          if (expected_a[16*c +: 16] != overprint_cases[$].expected[16*c +: 16]) begin
+            if (c < BLEND_CHANNELS)
+              blend_moved = 1'b1;
+            else
+              paint_moved = 1'b1;
+          end
+        if (blend_moved != ((m == 0 || m == 2 || m == 4) && o != 0) || paint_moved != paint_zero)
           fail($sformatf("case %s does not separate the revisions as planned", name));
         address++;
       end
@@ -988,6 +1006,273 @@
 endtask
 
 // ============================================================================
+// 10. Paint-only channels
+// ============================================================================
+// The model follows the bench's own BLEND_CHANNELS, not the design's. In the
+// paint-only lanes d stays at least 256 and at least 32769 away from s, so a
+// lane that blended would move r off s in nearly every case.
+typedef struct {
+  string        name;
+  logic [167:0] word;
+  logic [127:0] s;
+  logic [2:0]   mode;
+  logic [7:0]   paint;
+  logic [7:0]   knock;
+} paint_case_t;
+
+localparam int PAINT_OPACITIES  = 5;
+localparam int PAINT_CASES      = 2 * 5 * PAINT_OPACITIES + 9;
+localparam int PAINT_MOVED_MIN  = 40;
+localparam int PAINT_HIGH_ENTRY = 60;
+localparam int PAINT_LOW_ENTRY  = 61;
+localparam int PAINT_ZERO_ENTRY = 62;
+
+function automatic string lane_span(input int first, input int last);
+  if (first == last)
+    return $sformatf("lane %0d", first);
+  return $sformatf("lanes %0d to %0d", first, last);
+endfunction
+
+function automatic string lane_values(input logic [127:0] value, input int first, input int last);
+  string text;
+
+  text = "";
+  for (int c = last; c >= first; c--)
+    text = {text, $sformatf("%04h", value[16*c +: 16]), (c > first) ? " " : ""};
+  return text;
+endfunction
+
+// Paint-only lanes high or low, blending lanes nonzero
+function automatic logic [127:0] paint_source(input bit high);
+  logic [127:0] value;
+
+  for (int c = 0; c < CHANNELS; c++)
+    if (c >= BLEND_CHANNELS)
+      value[16*c +: 16] = high ? 16'($urandom_range(65535, 49152)) : 16'($urandom_range(16383, 1));
+    else begin
+      value[16*c +: 16] = corner_value(20);
+      if (value[16*c +: 16] == 16'h0000)
+        value[16*c +: 16] = 16'($urandom_range(65535, 1));
+    end
+  return value;
+endfunction
+
+// Background far from s in the paint-only lanes
+function automatic logic [127:0] paint_background(input logic [127:0] s);
+  logic [127:0] value;
+
+  for (int c = 0; c < CHANNELS; c++)
+    if (c >= BLEND_CHANNELS && s[16*c + 15])
+      value[16*c +: 16] = 16'($urandom_range(16383, 256));
+    else if (c >= BLEND_CHANNELS)
+      value[16*c +: 16] = 16'($urandom_range(65535, 49152));
+    else
+      value[16*c +: 16] = 16'($urandom_range(65535, 256));
+  return value;
+endfunction
+
+function automatic paint_case_t paint_case(input string        name,
+                                           input logic [127:0] tint,
+                                           input logic [127:0] s,
+                                           input logic [15:0]  opacity,
+                                           input logic [2:0]   mode,
+                                           input logic [7:0]   mask,
+                                           input logic [3:0]   colour_control,
+                                           input logic [2:0]   processed_mode,
+                                           input logic [7:0]   paint,
+                                           input logic [7:0]   knock,
+                                           input int           address);
+  paint_case_t entry;
+
+  entry.name  = name;
+  entry.word  = pixel_word(tint, opacity, mode, mask, colour_control, 9'(address));
+  entry.s     = s;
+  entry.mode  = processed_mode;
+  entry.paint = paint;
+  entry.knock = knock;
+  return entry;
+endfunction
+
+function automatic void report_paint_case(input string name, input logic [127:0] expected, input logic [127:0] actual);
+  bit blend_ok;
+  bit paint_ok;
+
+  blend_ok = 1'b1;
+  paint_ok = 1'b1;
+  for (int c = 0; c < CHANNELS; c++)
+    if (actual[16*c +: 16] !== expected[16*c +: 16]) begin
+      if (c < BLEND_CHANNELS)
+        blend_ok = 1'b0;
+      else
+        paint_ok = 1'b0;
+    end
+  if (blend_ok && paint_ok)
+    $display("PAINT %s PASS", name);
+  if (!paint_ok) begin
+    $display("PAINT %s FAIL on paint-only %s: expected %s got %s", name, lane_span(BLEND_CHANNELS, CHANNELS - 1),
+             lane_values(expected, BLEND_CHANNELS, CHANNELS - 1), lane_values(actual, BLEND_CHANNELS, CHANNELS - 1));
+    fail($sformatf("paint-only case %s on paint-only %s", name, lane_span(BLEND_CHANNELS, CHANNELS - 1)));
+  end
+  if (!blend_ok) begin
+    $display("PAINT %s FAIL on blending %s: expected %s got %s", name, lane_span(0, BLEND_CHANNELS - 1),
+             lane_values(expected, 0, BLEND_CHANNELS - 1), lane_values(actual, 0, BLEND_CHANNELS - 1));
+    fail($sformatf("paint-only case %s on blending %s", name, lane_span(0, BLEND_CHANNELS - 1)));
+  end
+endfunction
+
+task automatic test_paint_only();
+  paint_case_t  cases [$];
+  logic [127:0] plane [TILE_PIXELS];
+  logic [127:0] tint;
+  logic [127:0] value;
+  logic [127:0] expected;
+  logic [15:0]  opacities [PAINT_OPACITIES];
+  logic [15:0]  s;
+  logic [15:0]  d;
+  logic [7:0]   blend_lanes;
+  logic [7:0]   paint_lanes;
+  logic [3:0]   colour_control;
+  string        name;
+  int           serial;
+  int           table_index;
+  int           entry;
+  int           moved;
+  bit           high;
+  bit           would_move;
+  logic [2:0]   mode;
+
+  if (BLEND_CHANNELS >= CHANNELS)
+    fail($sformatf("the bench's model blends all %0d channels, so none is paint only", CHANNELS));
+  blend_lanes = 8'((1 << BLEND_CHANNELS) - 1);
+  paint_lanes = ~blend_lanes;
+
+  // entries high and low in the paint-only lanes, and one zero there
+  for (int t = 0; t < 4; t++) begin
+    load_entry(t, PAINT_HIGH_ENTRY, paint_source(1'b1));
+    load_entry(t, PAINT_LOW_ENTRY, paint_source(1'b0));
+    value = paint_source(1'b1);
+    for (int c = BLEND_CHANNELS; c < CHANNELS; c++)
+      value[16*c +: 16] = 16'h0000;
+    load_entry(t, PAINT_ZERO_ENTRY, value);
+  end
+  set_enable(1'b1);
+
+  // every mode and opacity, all mask bits set
+  opacities = '{16'd0, 16'd1, 16'd32768, 16'd65534, 16'd65535};
+  for (int converted = 0; converted < 2; converted++)
+    for (int m = 0; m < 5; m++)
+      for (int o = 0; o < PAINT_OPACITIES; o++) begin
+        serial = 5 * m + o;
+        high   = serial % 2 == 0;
+        if (converted == 0) begin
+          tint           = paint_source(high);
+          colour_control = 4'(serial % 3);
+          name  = $sformatf("own_cc%0d_%s_opacity%0d", colour_control, mode_name(m), opacities[o]);
+          cases.push_back(paint_case(name, tint, tint, opacities[o], 3'(m), 8'hFF, colour_control,
+                                     3'(m), 8'hFF, 8'h00, cases.size()));
+        end else begin
+          table_index    = serial % 4;
+          entry          = high ? PAINT_HIGH_ENTRY : PAINT_LOW_ENTRY;
+          tint           = random_tint();
+          tint[15:8]     = 8'(entry);
+          colour_control = 4'(3 * (table_index + 1) + serial % 3);
+          name  = $sformatf("converted_cc%0d_%s_opacity%0d", colour_control, mode_name(m), opacities[o]);
+          cases.push_back(paint_case(name, tint, golden_table[table_index][entry], opacities[o], 3'(m), 8'hFF,
+                                     colour_control, 3'(m), 8'hFF, 8'h00, cases.size()));
+        end
+      end
+
+  // knock out, untouched, zero tints and reserved codes
+  mode = 3'($urandom_range(4, 1));
+  tint = paint_source(1'b1);
+  cases.push_back(paint_case("own_cc0_mask_clear", tint, tint, 16'h8000, mode, blend_lanes, 4'd0,
+                             mode, blend_lanes, paint_lanes, cases.size()));
+  mode = 3'($urandom_range(4, 1));
+  tint = paint_source(1'b0);
+  cases.push_back(paint_case("own_cc1_mask_clear", tint, tint, 16'h8000, mode, blend_lanes, 4'd1,
+                             mode, blend_lanes, 8'h00, cases.size()));
+  mode = 3'($urandom_range(4, 1));
+  tint = paint_source(1'b1);
+  for (int c = BLEND_CHANNELS; c < CHANNELS; c++)
+    tint[16*c +: 16] = 16'h0000;
+  cases.push_back(paint_case("own_cc2_zero_tint", tint, tint, 16'h8000, mode, 8'hFF, 4'd2,
+                             mode, blend_lanes, 8'h00, cases.size()));
+  mode = 3'($urandom_range(4, 1));
+  tint = paint_source(1'b0);
+  cases.push_back(paint_case("own_cc2_paint_lanes", tint, tint, 16'h4000, mode, paint_lanes, 4'd2,
+                             mode, paint_lanes, 8'h00, cases.size()));
+  mode = 3'($urandom_range(4, 1));
+  tint = random_tint();
+  tint[15:8] = 8'(PAINT_ZERO_ENTRY);
+  cases.push_back(paint_case("converted_cc5_zero_tint", tint, golden_table[0][PAINT_ZERO_ENTRY], 16'h8000, mode,
+                             8'hFF, 4'd5, mode, 8'hFF, 8'h00, cases.size()));
+  mode = 3'($urandom_range(4, 1));
+  tint = random_tint();
+  tint[15:8] = 8'(PAINT_HIGH_ENTRY);
+  cases.push_back(paint_case("converted_cc8_mask_clear", tint, golden_table[1][PAINT_HIGH_ENTRY], 16'h8000, mode,
+                             blend_lanes, 4'd8, mode, blend_lanes, 8'h00, cases.size()));
+  mode = 3'($urandom_range(4, 1));
+  tint = random_tint();
+  tint[15:8] = 8'(PAINT_LOW_ENTRY);
+  cases.push_back(paint_case("converted_cc9_mask_clear", tint, golden_table[2][PAINT_LOW_ENTRY], 16'h8000, mode,
+                             blend_lanes, 4'd9, mode, blend_lanes, paint_lanes, cases.size()));
+  tint = paint_source(1'b1);
+  cases.push_back(paint_case("reserved_mode6_cc1", tint, tint, 16'h4000, 3'd6, 8'hC3, 4'd1,
+                             3'd0, 8'hC3, 8'h3C, cases.size()));
+  tint = paint_source(1'b0);
+  cases.push_back(paint_case("reserved_cc15_darken", tint, tint, 16'd1, 3'd3, 8'h80, 4'd15,
+                             3'd0, 8'h80, 8'h7F, cases.size()));
+
+  // backgrounds, then the cases over them
+  foreach (cases[k]) begin
+    plane[k] = paint_background(cases[k].s);
+    put_pixel(pixel_word(plane[k], 16'hFFFF, 3'd0, 8'hFF, 4'd0, 9'(k)));
+  end
+  moved = 0;
+  foreach (cases[k]) begin
+    put_case(cases[k].name, cases[k].word, plane[k], cases[k].s, cases[k].mode, cases[k].paint, cases[k].knock);
+
+    // model must write s in each painted paint-only lane
+    expected   = overprint_cases[$].expected;
+    would_move = 1'b0;
+    for (int c = BLEND_CHANNELS; c < CHANNELS; c++) begin
+      s = cases[k].s[16*c +: 16];
+      d = plane[k][16*c +: 16];
+      if (d == 16'h0000)
+        fail($sformatf("paint-only case %s has d = 0 in lane %0d", cases[k].name, c));
+      if (cases[k].paint[c] && expected[16*c +: 16] !== s)
+        fail($sformatf("paint-only case %s: the model writes %04h, not s = %04h, in lane %0d",
+                       cases[k].name, expected[16*c +: 16], s, c));
+      if (cases[k].paint[c] && apply_opacity(cases[k].word[143:128], blend(cases[k].mode, s, d), d) != s)
+        would_move = 1'b1;
+    end
+    moved += would_move;
+  end
+
+  // one tile, captured beat by beat
+  captured_beats = 0;
+  capture_on     = 1'b1;
+  send_tile(ready_always);
+  wait_tiles_done(4000);
+  capture_on     = 1'b0;
+  expect_equal("beats captured for the cases", captured_beats, TILE_PIXELS);
+  foreach (overprint_cases[i])
+    report_paint_case(overprint_cases[i].name, overprint_cases[i].expected, captured_beat[overprint_cases[i].address]);
+  $display("PAINT ONLY %0d cases, %0d of them with a result other than s had %s blended", overprint_cases.size(),
+           moved, lane_span(BLEND_CHANNELS, CHANNELS - 1));
+
+  // the reserved cases set CODE_ERROR
+  read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF);
+  reg_write_word(ADDR_STATUS, 32'h1);
+  read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
+  read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
+  expect_equal("paint-only cases", overprint_cases.size(), PAINT_CASES);
+  expect_at_least("paint-only cases whose paint-only lanes would not write s if they blended", moved, PAINT_MOVED_MIN);
+  expect_equal("tiles checked", tiles_checked, 1);
+  expect_equal("beats checked", beats_checked, TILE_PIXELS);
+endtask
+
+// ============================================================================
 // Dispatch
 // ============================================================================
 task automatic run_test();
@@ -1001,6 +1286,7 @@
     "both_resets":  test_both_resets();
     "registers":    test_registers();
     "revision_b":   test_revision_b();
+    "paint_only":   test_paint_only();
     default:        fail($sformatf("unknown test %s", test_name));
   endcase
 endtask
--- a/tb/weidenbach_cmp_tb.sv
+++ b/tb/weidenbach_cmp_tb.sv
@@ -10,7 +10,7 @@
   // Constants
   // ==========================================================================
   localparam int          CHANNELS          = 8;
-  localparam int          BLEND_CHANNELS    = 8;     // the top's default
+  localparam int          BLEND_CHANNELS    = 6;     // the bench's own lane count, not the design's
   localparam int          TILE_PIXELS       = 512;
   localparam int          HELD_BEATS        = 20;    // four buffer words and one word in the output stage
   localparam int          REUSE_DISTANCE    = 8;
@@ -23,7 +23,7 @@
   localparam int          ERROR_PRINTS      = 30;
   localparam real         REG_PERIOD_NS     = 10.0;
   localparam real         REG_PHASE_NS      = 3.7;
-  localparam logic [31:0] ID_VALUE          = 32'h5743_0200;
+  localparam logic [31:0] ID_VALUE          = 32'h5736_0200;
 
   // register map
   localparam logic [5:0]  ADDR_ID           = 6'h00;
@@ -63,7 +63,7 @@
   logic [8:0]   scan_in    = '0;
   wire  [8:0]   scan_out;
 
-  weidenbach_cmp dut (
+  weidenbach_cmp_six dut (
     .clk_core   (clk_core),
     .rst_core_n (rst_core_n),
     .clk_reg    (clk_reg),
