# ----------------------------------------------------------------------------
# tb.patch  Revision B changes to the testbench
# ----------------------------------------------------------------------------
--- a/tb/cmp_tb_model.svh
+++ b/tb/cmp_tb_model.svh
@@ -79,6 +79,15 @@
   return d - mul16(a, d - b);
 endfunction
 
+// ============================================================================
+// Overprint state 2
+// ============================================================================
+// In revision B the nonzero mode holds for objects without conversion only,
+// and a converted spot paints where its table tint is 0 as in state 1.
+function automatic bit nonzero_mode_paints(input int conversion, input logic [15:0] s);
+  return s != 16'h0000 || conversion != 0;
+endfunction
+
 function automatic logic [15:0] lane_result(input int          channel,
                                             input logic [2:0]  mode,
                                             input logic [15:0] a,
--- a/tb/cmp_tb_tests.svh
+++ b/tb/cmp_tb_tests.svh
@@ -245,10 +245,25 @@
   end
 endtask
 
+// Every eighth random entry is all zero, and every fourth from the second
+// has some zero channels, so random converted pixels meet zero table tints.
+function automatic logic [7:0] convert_zero_mask(input int serial);
+  logic [7:0] mask;
+
+  if (serial % 8 == 7)
+    return 8'hFF;
+  if (serial % 4 != 1)
+    return 8'h00;
+  mask = 8'($urandom);
+  return (mask == 8'h00 || mask == 8'hFF) ? 8'h3C : mask;
+endfunction
+
 task automatic test_convert();
   logic [127:0] value;
   int           entry;
   int           other;
+  int           zero_before [2][2];
+  int           other_before;
 
   // entry 0 zero on odd channels, entry 255 zero on even channels
   for (int t = 0; t < 4; t++) begin
@@ -256,11 +271,11 @@
     load_entry(t, 255, entry_value(t, 255, 8'h55));
     loaded_entries[t].push_back(0);
     loaded_entries[t].push_back(255);
-    repeat (4) begin
+    for (int j = 0; j < 4; j++) begin
       entry = $urandom_range(200, 1);
       if (table_known[t][entry])
         continue;
-      load_entry(t, entry, entry_value(t, entry, 8'h00));
+      load_entry(t, entry, entry_value(t, entry, convert_zero_mask(4 * t + j)));
       loaded_entries[t].push_back(entry);
     end
   end
@@ -288,6 +303,34 @@
   expect_at_least("OPM 1 channels with a zero table tint and a nonzero own tint", converted_zero_cases[1], 100);
   expect_at_least("OPM 1 channels with a nonzero table tint and a zero own tint", converted_zero_cases[0], 100);
 
+  // random objects of every colour control, half their tints zero
+  zero_before  = state_two_zero_count;
+  other_before = other_entry_zero_count;
+  for (int tile = 0; tile < 2; tile++) begin
+    put_background(20);
+    for (int k = 0; k < 30; k++) begin
+      object_t object;
+
+      object = random_object(0, 20);
+      object.colour_control = 4'(k % 15);
+      object.vary           = 0;
+      for (int c = 0; c < CHANNELS; c++)
+        if ($urandom_range(1) == 0)
+          object.tint[16*c +: 16] = 16'h0000;
+      put_rect(object, $urandom_range(31), $urandom_range(15), $urandom_range(16, 4), $urandom_range(8, 2));
+    end
+    send_tile(ready_always);
+  end
+  wait_tiles_done(10000);
+  expect_at_least("random OPM 1 channels of converted spots with a zero table tint, mask bit set",
+                  state_two_zero_count[1][1] - zero_before[1][1], 20);
+  expect_at_least("random OPM 1 channels of converted spots with a zero table tint, mask bit clear",
+                  state_two_zero_count[1][0] - zero_before[1][0], 20);
+  expect_at_least("random cc 2 channels with a zero tint, mask bit set",
+                  state_two_zero_count[0][1] - zero_before[0][1], 20);
+  expect_at_least("random OPM 1 channels with a zero tint of a drawn entry, mask bit set",
+                  other_entry_zero_count - other_before, 20);
+
   // table write and read during traffic, each table
   for (int t = 0; t < 4; t++) begin
     entry = loaded_entries[t][2];
@@ -334,7 +377,7 @@
   for (int t = 0; t < 4; t++)
     foreach (loaded_entries[t][i])
       check_entry(t, loaded_entries[t][i]);
-  expect_equal("tiles checked", tiles_checked, 16);
+  expect_equal("tiles checked", tiles_checked, 18);
 endtask
 
 // ============================================================================
@@ -756,6 +799,195 @@
 endtask
 
 // ============================================================================
+// 9. Revision B overprint cases
+// ============================================================================
+// Each case is one pixel at an address of its own over a background pixel
+// that leaves a plane value d of at least 256 in every channel. Its beat is
+// compared with the expectation built here from the action table, and the
+// result is printed as a line CASE name PASS or CASE name FAIL.
+typedef struct {
+  string        name;
+  int           address;
+  logic [127:0] expected;
+} overprint_case_t;
+
+localparam int ZERO_ENTRY = 170;
+
+overprint_case_t overprint_cases [$];
+logic [127:0]    captured_beat [TILE_PIXELS];
+int              captured_beats;
+bit              capture_on;
+
+always @(posedge clk_core)
+  if (capture_on && core_started && tile_valid && tile_ready) begin
+    captured_beat[captured_beats % TILE_PIXELS] = tile_data;
+    captured_beats++;
+  end
+
+function automatic string mode_name(input int mode);
+  case (mode)
+    0:       return "normal";
+    1:       return "multiply";
+    2:       return "screen";
+    3:       return "darken";
+    4:       return "lighten";
+    default: return $sformatf("mode%0d", mode);
+  endcase
+endfunction
+
+function automatic void report_case(input string name, input logic [127:0] expected, input logic [127:0] actual);
+  if (actual === expected)
+    $display("CASE %s PASS", name);
+  else begin
+    $display("CASE %s FAIL: expected %s got %s", name, channels_text(expected), channels_text(actual));
+    fail($sformatf("case %s", name));
+  end
+endfunction
+
+// One case pixel. Channel c is painted where paint[c] is set, knocked out
+// where knock[c] is set and untouched elsewhere, with source tints s and
+// blend mode (mode) taken as the action table gives them.
+function automatic void put_case(input string        name,
+                                 input logic [167:0] word,
+                                 input logic [127:0] d,
+                                 input logic [127:0] s,
+                                 input logic [2:0]   mode,
+                                 input logic [7:0]   paint,
+                                 input logic [7:0]   knock);
+  overprint_case_t entry;
+
+  entry.name    = name;
+  entry.address = int'(word[167:159]);
+  for (int c = 0; c < CHANNELS; c++)
+    entry.expected[16*c +: 16] = paint[c] ? lane_result(c, mode, word[143:128], s[16*c +: 16], d[16*c +: 16]) :
+                                 knock[c] ? 16'h0000 : d[16*c +: 16];
+  overprint_cases.push_back(entry);
+  put_pixel(word);
+endfunction
+
+task automatic test_revision_b();
+  logic [127:0] plane [TILE_PIXELS];
+  logic [127:0] tint;
+  logic [127:0] expected_a;
+  logic [15:0]  opacities [3];
+  string        opacity_names [3];
+  logic [31:0]  rdata;
+  logic [3:0]   colour_control;
+  logic [2:0]   modes [5];
+  int           entry;
+  int           address;
+
+  // entry 0 zero on even channels, ZERO_ENTRY zero on all
+  for (int t = 0; t < 4; t++) begin
+    load_entry(t, 0, entry_value(t, 0, 8'h55));
+    load_entry(t, ZERO_ENTRY, entry_value(t, ZERO_ENTRY, 8'hFF));
+  end
+  set_enable(1'b1);
+
+  // backgrounds
+  for (int p = 0; p < 96; p++) begin
+    for (int c = 0; c < CHANNELS; c++)
+      plane[p][16*c +: 16] = 16'($urandom_range(65535, 256));
+    put_pixel(pixel_word(plane[p], 16'hFFFF, 3'd0, 8'hFF, 4'd0, 9'(p)));
+  end
+
+  // converted spots with state 2 and zero table tints, mask bits set
+  opacities     = '{16'h0000, 16'h8000, 16'hFFFF};
+  opacity_names = '{"none", "mid", "full"};
+  address       = 0;
+  for (int t = 0; t < 4; t++)
+    for (int m = 0; m < 5; m++)
+      for (int o = 0; o < 3; o++) begin
+        string name;
+
+        entry      = ((m + o) % 2 == 0) ? 0 : ZERO_ENTRY;
+        tint       = random_tint() | {CHANNELS{16'h0101}};
+        tint[15:8] = 8'(entry);
+        colour_control = 4'(3 * (t + 1) + 2);
+        name = $sformatf("cc%0d_zero_%s_%s", colour_control, mode_name(m), opacity_names[o]);
+        put_case(name, pixel_word(tint, opacities[o], 3'(m), 8'hFF, colour_control, 9'(address)),
+                 plane[address], golden_table[t][entry], 3'(m), 8'hFF, 8'h00);
+
+        // the case must tell paint from untouched exactly where the blend
+        // result and the opacity move r off d
+        expected_a = overprint_cases[$].expected;
+        for (int c = 0; c < CHANNELS; c++)
+          if (golden_table[t][entry][16*c +: 16] == 16'h0000)
+            expected_a[16*c +: 16] = plane[address][16*c +: 16];
+        if ((expected_a != overprint_cases[$].expected) != ((m == 0 || m == 2 || m == 4) && o != 0))
+          fail($sformatf("case %s does not separate the revisions as planned", name));
+        address++;
+      end
+
+  // cc 2 with zero tints stays untouched there
+  for (int m = 0; m < 5; m++)
+    for (int o = 1; o < 3; o++) begin
+      tint = random_tint() | {CHANNELS{16'h0101}};
+      for (int c = 0; c < CHANNELS; c += 2)
+        tint[16*c +: 16] = 16'h0000;
+      put_case($sformatf("cc2_zero_%s_%s", mode_name(m), opacity_names[o]),
+               pixel_word(tint, opacities[o], 3'(m), 8'hFF, 4'd2, 9'(address)),
+               plane[address], tint, 3'(m), 8'hAA, 8'h00);
+      address++;
+    end
+
+  // converted spots with state 2 and mask bits clear
+  for (int t = 0; t < 4; t++) begin
+    tint           = random_tint();
+    tint[15:8]     = 8'h00;
+    colour_control = 4'(3 * (t + 1) + 2);
+    put_case($sformatf("cc%0d_mask_clear", colour_control),
+             pixel_word(tint, 16'hFFFF, 3'd0, 8'h2A, colour_control, 9'(address)),
+             plane[address], golden_table[t][0], 3'd0, 8'h2A, 8'h00);
+    address++;
+  end
+
+  // reserved codes with state 2 fields, processed as Normal, state 0
+  modes = '{3'd5, 3'd6, 3'd7, 3'd5, 3'd6};
+  for (int k = 0; k < 6; k++) begin
+    tint = random_tint() | {CHANNELS{16'h0101}};
+    for (int c = 0; c < CHANNELS; c += 2)
+      tint[16*c +: 16] = 16'h0000;
+    if (k < 5) begin
+      colour_control = (k < 4) ? 4'(3 * (k + 1) + 2) : 4'd2;
+      put_case($sformatf("reserved_mode%0d_cc%0d", modes[k], colour_control),
+               pixel_word(tint, 16'h8000, modes[k], 8'h0F, colour_control, 9'(address)),
+               plane[address], tint, 3'd0, 8'h0F, 8'hF0);
+    end else
+      put_case("reserved_cc15_screen", pixel_word(tint, 16'h8000, 3'd2, 8'h0F, 4'd15, 9'(address)),
+               plane[address], tint, 3'd0, 8'h0F, 8'hF0);
+    address++;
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
+    report_case(overprint_cases[i].name, overprint_cases[i].expected, captured_beat[overprint_cases[i].address]);
+
+  // ID
+  reg_read_word(ADDR_ID, rdata);
+  read_checks++;
+  if (rdata === ID_VALUE)
+    $display("CASE id_read PASS");
+  else begin
+    $display("CASE id_read FAIL: expected %08h got %08h", ID_VALUE, rdata);
+    fail("case id_read");
+  end
+
+  read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF);
+  reg_write_word(ADDR_STATUS, 32'h1);
+  read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
+  expect_equal("revision B cases", overprint_cases.size(), 80);
+  expect_equal("tiles checked", tiles_checked, 1);
+  expect_equal("beats checked", beats_checked, TILE_PIXELS);
+endtask
+
+// ============================================================================
 // Dispatch
 // ============================================================================
 task automatic run_test();
@@ -768,6 +1000,7 @@
     "reg_reset":    test_reg_reset();
     "both_resets":  test_both_resets();
     "registers":    test_registers();
+    "revision_b":   test_revision_b();
     default:        fail($sformatf("unknown test %s", test_name));
   endcase
 endtask
--- a/tb/run_seed_sweep.sh
+++ b/tb/run_seed_sweep.sh
@@ -2,7 +2,7 @@
 # ----------------------------------------------------------------------------
 # run_seed_sweep.sh  Every testbench run over a range of seeds and periods
 # ----------------------------------------------------------------------------
-# Runs each test of the sign-off bench list in design.json at every seed of
+# Runs each test of revision B's bench list at every seed of
 # SEEDS (a range such as 1-20, or a list such as "1 6 7") and every clk_core
 # period of PERIODS, in the four-state simulator of the make include and in
 # Verilator built with random initial and X values. A run passes only on a
@@ -11,7 +11,10 @@
 # run with its first ERROR line, and the script exits 1 if any run failed.
 set -euo pipefail
 
-root=$(cd "$(dirname "$0")/.." && pwd)
+# Revision B's bench stands in build/revision_b/tb, and its design file in
+# eco/revision_b of the project
+bench=$(cd "$(dirname "$0")" && pwd)
+root=$(cd "$bench/../../.." && pwd)
 : "${SIMULATE:?the simulator command comes from the make include}"
 : "${RTL_FILES:?RTL_FILES lists the design sources}"
 : "${CELL_LIBERTY:?CELL_LIBERTY lists the cell libraries}"
@@ -49,7 +52,7 @@
     if len(test) != 1:
         sys.exit("bench run without one +test=: " + run)
     names.append(test[0])
-print(" ".join(names))' "$root/design.json") || fail "design.json lists no bench runs"
+print(" ".join(names))' "$root/eco/revision_b/design.json") || fail "design.json lists no bench runs"
 fi
 [[ -n $tests ]] || fail "no tests"
 
@@ -66,7 +69,7 @@
   for file in $RTL_FILES; do
     [[ $file = /* ]] && echo "$file" || echo "$root/$file"
   done
-  echo "$root/tb/weidenbach_cmp_tb.sv"
+  echo "$bench/weidenbach_cmp_tb.sv"
 } > "$build/files.f"
 
 # Verilator binary, built once: period and seed are run-time arguments
@@ -79,7 +82,7 @@
       if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
              --x-initial unique --x-assign unique -j "$jobs" -O1 \
              --Mdir "$build/verilator_obj" --top-module weidenbach_cmp_tb -o bench \
-             -I"$root/tb" -f "$build/files.f" > "$build/verilator_build.log" 2>&1; then
+             -I"$bench" -f "$build/files.f" > "$build/verilator_build.log" 2>&1; then
         tail -20 "$build/verilator_build.log"
         fail "the bench does not build in Verilator"
       fi ;;
@@ -95,7 +98,7 @@
   case $simulator in
     fourstate)
       # shellcheck disable=SC2086
-      (cd "$root" && timeout "$limit" $SIMULATE -I "$root/tb" -f "$build/files.f" --top weidenbach_cmp_tb \
+      (cd "$root" && timeout "$limit" $SIMULATE -I "$bench" -f "$build/files.f" --top weidenbach_cmp_tb \
          +test="$test" +seed="$seed" +period_ns="$period") > "$log" 2>&1 ;;
     verilator)
       (cd "$root" && timeout "$limit" "$build/verilator_obj/bench" +verilator+seed+"$seed" +verilator+rand+reset+2 \
@@ -118,7 +121,7 @@
   echo "$simulator $test $period $seed $result"
 }
 export -f run_one
-export build limit root SIMULATE
+export bench build limit root SIMULATE
 
 for simulator in $simulators; do mkdir -p "$build/$simulator"; done
 for simulator in $simulators; do
--- a/tb/weidenbach_cmp_tb.sv
+++ b/tb/weidenbach_cmp_tb.sv
@@ -23,7 +23,7 @@
   localparam int          ERROR_PRINTS      = 30;
   localparam real         REG_PERIOD_NS     = 10.0;
   localparam real         REG_PHASE_NS      = 3.7;
-  localparam logic [31:0] ID_VALUE          = 32'h5743_0100;
+  localparam logic [31:0] ID_VALUE          = 32'h5743_0101;
 
   // register map
   localparam logic [5:0]  ADDR_ID           = 6'h00;
@@ -177,6 +177,8 @@
   int           clearing_checks;
   int           reserved_pixels;
   int           converted_zero_cases [2];
+  int           state_two_zero_count [2][2];   // [converted][mask bit]
+  int           other_entry_zero_count;        // converted, mask bit set, entry neither 0 nor 255
 
   // pixel source and tile sink
   pixel_entry_t pixel_queue [$];
@@ -277,13 +279,18 @@
       if (fields.state == 2 && fields.mask[c] && fields.conversion != 0)
         if ((s == 0) != (fields.tint[16*c +: 16] == 0))
           converted_zero_cases[s == 0]++;
+      if (fields.state == 2 && s == 0) begin
+        state_two_zero_count[fields.conversion != 0][fields.mask[c]]++;
+        if (fields.conversion != 0 && fields.mask[c] && entry != 0 && entry != 255)
+          other_entry_zero_count++;
+      end
       case (fields.state)
         0: golden_plane[c][fields.address] = fields.mask[c] ?
                                              lane_result(c, fields.mode, fields.opacity, s, d) : 16'h0000;
         1: if (fields.mask[c])
              golden_plane[c][fields.address] = lane_result(c, fields.mode, fields.opacity, s, d);
         default:
-           if (fields.mask[c] && s != 0)
+           if (fields.mask[c] && nonzero_mode_paints(fields.conversion, s))
              golden_plane[c][fields.address] = lane_result(c, fields.mode, fields.opacity, s, d);
       endcase
     end
@@ -1310,6 +1317,8 @@
     ack_before         = 1'b0;
     rdata_before       = '0;
     converted_zero_cases = '{0, 0};
+    state_two_zero_count = '{'{0, 0}, '{0, 0}};
+    other_entry_zero_count = 0;
     for (int k = 0; k < 4; k++) begin
       data_model[k] = '0;
       data_known[k] = 1'b0;
