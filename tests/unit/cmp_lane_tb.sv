// ----------------------------------------------------------------------------
// cmp_lane_tb.sv  Unit testbench of the blender lane
// ----------------------------------------------------------------------------

module cmp_lane_tb;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  localparam int LATENCY        = 7;
  localparam int RANDOM_CYCLES  = 2000000;
  localparam int SCAN_CYCLES    = 5000;
  localparam int REPORT_LIMIT   = 10;

  localparam int ACTION_UNTOUCHED = 0;
  localparam int ACTION_PAINT     = 1;
  localparam int ACTION_KNOCKOUT  = 2;
  localparam int ACTION_NONZERO   = 3;

  localparam int MODES          = 5;
  localparam int ACTIONS        = 4;

  localparam logic [15:0] CORNERS [6] = '{16'd0, 16'd1, 16'd32767, 16'd32768, 16'd65534, 16'd65535};

  // --------------------------------------------------------------------------
  // Lanes under test
  // --------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst;
  logic        scan_en;
  logic        e1_valid;
  logic [1:0]  e1_action;
  logic [2:0]  e1_mode;
  logic [15:0] e1_opacity;
  logic [15:0] e1_own_tint;
  logic        e1_convert;
  logic [15:0] e1_table_tint;
  logic [1:0]  e1_slot;
  logic [63:0] e1_plane_word;
  logic        blend_write;
  logic [15:0] blend_data;
  logic        paint_write;
  logic [15:0] paint_data;

  always #5 clk = ~clk;

  cmp_lane #(
    .BLEND (1'b1)
  ) u_blend (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .e1_valid      (e1_valid),
    .e1_action     (e1_action),
    .e1_mode       (e1_mode),
    .e1_opacity    (e1_opacity),
    .e1_own_tint   (e1_own_tint),
    .e1_convert    (e1_convert),
    .e1_table_tint (e1_table_tint),
    .e1_slot       (e1_slot),
    .e1_plane_word (e1_plane_word),
    .e8_write      (blend_write),
    .e8_data       (blend_data)
  );

  cmp_lane #(
    .BLEND (1'b0)
  ) u_paint (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .e1_valid      (e1_valid),
    .e1_action     (e1_action),
    .e1_mode       (e1_mode),
    .e1_opacity    (e1_opacity),
    .e1_own_tint   (e1_own_tint),
    .e1_convert    (e1_convert),
    .e1_table_tint (e1_table_tint),
    .e1_slot       (e1_slot),
    .e1_plane_word (e1_plane_word),
    .e8_write      (paint_write),
    .e8_data       (paint_data)
  );

  // --------------------------------------------------------------------------
  // Golden arithmetic
  // --------------------------------------------------------------------------

  function automatic int mul(int x, int y);
    longint t;
    t = longint'(x) * longint'(y) + 64'd32768;
    return int'((t + (t >> 16)) >> 16);
  endfunction

  function automatic int blend(int mode, int s, int d);
    case (mode)
      1:       return s + d - mul(s, d);
      2:       return mul(s, d);
      3:       return s > d ? s : d;
      4:       return s < d ? s : d;
      default: return s;
    endcase
  endfunction

  function automatic int composite(int mode, int a, int s, int d);
    int b;
    b = blend(mode, s, d);
    if (b >= d) begin
      return d + mul(a, b - d);
    end
    return d - mul(a, d - b);
  endfunction

  // --------------------------------------------------------------------------
  // Expected outputs
  // --------------------------------------------------------------------------

  typedef struct {
    bit          valid;
    bit          write;
    bit   [15:0] blend_data;
    bit   [15:0] paint_data;
    int          mode;
    int          action;
    int          opacity;
    int          tint;
    int          plane;
    bit          convert;
  } expected_t;

  expected_t pending [$];

  int errors;
  int checks;
  int idle_checks;
  int reset_drops;
  int scan_checks;
  int written   [MODES][ACTIONS];
  int unwritten [ACTIONS];
  int zero_converted;
  int zero_own;
  int zero_own_only;
  int zero_table_only;

  function automatic expected_t predict();
    expected_t expected;
    int        tint;
    int        plane;
    tint                = e1_convert ? int'(e1_table_tint) : int'(e1_own_tint);
    plane               = int'(e1_plane_word[16 * e1_slot +: 16]);
    expected.mode       = int'(e1_mode);
    expected.action     = int'(e1_action);
    expected.opacity    = int'(e1_opacity);
    expected.tint       = tint;
    expected.plane      = plane;
    expected.convert    = e1_convert;
    expected.valid      = e1_valid;
    expected.write      = e1_valid && expected.action != ACTION_UNTOUCHED &&
                          !(expected.action == ACTION_NONZERO && tint == 0);
    expected.blend_data = 16'(composite(expected.mode, expected.opacity, tint, plane));
    expected.paint_data = 16'(tint);
    if (expected.action == ACTION_KNOCKOUT) begin
      expected.blend_data = 16'd0;
      expected.paint_data = 16'd0;
    end
    return expected;
  endfunction

  // --------------------------------------------------------------------------
  // Output check
  // --------------------------------------------------------------------------

  task automatic report(string what, expected_t expected, logic [15:0] seen, logic [15:0] wanted);
    errors++;
    if (errors <= REPORT_LIMIT) begin
      $display("MISMATCH %s at %0t: mode %0d action %0d a %0d s %0d d %0d convert %0d: got %0d, expected %0d",
               what, $time, expected.mode, expected.action, expected.opacity, expected.tint,
               expected.plane, expected.convert, seen, wanted);
    end
  endtask

  task automatic check_outputs();
    expected_t expected;
    if (pending.size() < LATENCY) begin
      return;
    end
    expected = pending.pop_front();
    checks++;
    if (blend_write !== expected.write) begin
      report("blend write", expected, 16'(blend_write), 16'(expected.write));
    end
    if (paint_write !== expected.write) begin
      report("paint write", expected, 16'(paint_write), 16'(expected.write));
    end
    if (!expected.valid) begin
      idle_checks++;
    end
    if (!expected.write) begin
      return;
    end
    if (blend_data !== expected.blend_data) begin
      report("blend data", expected, blend_data, expected.blend_data);
    end
    if (paint_data !== expected.paint_data) begin
      report("paint data", expected, paint_data, expected.paint_data);
    end
    written[expected.mode][expected.action]++;
    if (scan_en) begin
      scan_checks++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  function automatic logic [15:0] operand();
    int pick;
    pick = $urandom_range(0, 99);
    if (pick < 30) begin
      return CORNERS[$urandom_range(0, 5)];
    end
    return 16'($urandom());
  endfunction

  task automatic randomize_inputs();
    e1_action     = 2'($urandom_range(0, ACTIONS - 1));
    e1_mode       = 3'($urandom_range(0, MODES - 1));
    e1_opacity    = operand();
    e1_own_tint   = operand();
    e1_convert    = 1'($urandom());
    e1_table_tint = operand();
    e1_slot       = 2'($urandom());
    e1_plane_word = {$urandom(), $urandom()};
    e1_plane_word[16 * e1_slot +: 16] = operand();
    // d within one of s
    if ($urandom_range(0, 9) == 0) begin
      e1_plane_word[16 * e1_slot +: 16] = (e1_convert ? e1_table_tint : e1_own_tint) + 16'($urandom_range(0, 2)) - 16'd1;
    end
  endtask

  task automatic count_zero_tint();
    if (!e1_valid || e1_action != 2'(ACTION_NONZERO)) begin
      return;
    end
    if (e1_convert && e1_table_tint == 16'd0) begin
      zero_converted++;
    end
    if (!e1_convert && e1_own_tint == 16'd0) begin
      zero_own++;
    end
    if (e1_convert && e1_own_tint == 16'd0 && e1_table_tint != 16'd0) begin
      zero_own_only++;
    end
    if (e1_convert && e1_own_tint != 16'd0 && e1_table_tint == 16'd0) begin
      zero_table_only++;
    end
  endtask

  // Inputs change one time unit after the edge, as the E1 registers would.
  task automatic cycle(bit reset);
    expected_t expected;
    rst = reset;
    expected = predict();
    if (reset) begin
      reset_drops += pending.size() + 1;
      foreach (pending[i]) begin
        pending[i].write = 1'b0;
      end
      expected.write = 1'b0;
    end else begin
      count_zero_tint();
    end
    if (!reset && !expected.write && e1_valid) begin
      unwritten[expected.action]++;
    end
    pending.push_back(expected);
    @(posedge clk);
    #1;
    check_outputs();
  endtask

  task automatic pixel();
    randomize_inputs();
    e1_valid = 1'b1;
    cycle(1'b0);
  endtask

  task automatic idle();
    randomize_inputs();
    e1_valid = 1'b0;
    cycle(1'b0);
  endtask

  task automatic reset_cycle();
    randomize_inputs();
    e1_valid = 1'($urandom());
    cycle(1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  int unsigned seed;
  int          density;
  int          burst;
  bit          passed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    rst     = 1'b1;
    scan_en = 1'b0;
    randomize_inputs();
    e1_valid = 1'b0;

    // Reset with garbage on the inputs
    repeat (4) begin
      reset_cycle();
    end

    // Corner operands across every mode and action
    for (int mode = 0; mode < MODES; mode++) begin
      for (int action = 0; action < ACTIONS; action++) begin
        for (int convert = 0; convert < 2; convert++) begin
          foreach (CORNERS[own]) begin
            foreach (CORNERS[table_index]) begin
              foreach (CORNERS[plane]) begin
                foreach (CORNERS[opacity]) begin
                  randomize_inputs();
                  e1_valid      = 1'b1;
                  e1_mode       = 3'(mode);
                  e1_action     = 2'(action);
                  e1_convert    = 1'(convert);
                  e1_own_tint   = CORNERS[own];
                  e1_table_tint = CORNERS[table_index];
                  e1_opacity    = CORNERS[opacity];
                  e1_plane_word[16 * e1_slot +: 16] = CORNERS[plane];
                  cycle(1'b0);
                end
              end
            end
          end
        end
      end
    end

    // Random operands in bursts of varying density
    for (int n = 0; n < RANDOM_CYCLES; n += burst) begin
      burst   = $urandom_range(1, 64);
      density = $urandom_range(0, 3);
      for (int i = 0; i < burst; i++) begin
        if ($urandom_range(0, 4999) == 0) begin
          repeat ($urandom_range(1, 3)) begin
            reset_cycle();
          end
        end else if (density == 0 || (density == 1 && i % 2 == 0) || (density == 2 && $urandom_range(0, 9) == 0)) begin
          pixel();
        end else begin
          idle();
        end
      end
    end

    // Clock gates held open by scan enable
    scan_en = 1'b1;
    repeat (SCAN_CYCLES) begin
      if ($urandom_range(0, 1) == 0) begin
        pixel();
      end else begin
        idle();
      end
    end
    scan_en = 1'b0;

    // Drain and stay idle
    repeat (2 * LATENCY) begin
      idle();
    end

    // Coverage
    passed = errors == 0;
    for (int mode = 0; mode < MODES; mode++) begin
      for (int action = 0; action < ACTIONS; action++) begin
        if (action != ACTION_UNTOUCHED && written[mode][action] < 100) begin
          $display("COVERAGE mode %0d action %0d written %0d times", mode, action, written[mode][action]);
          passed = 1'b0;
        end
      end
    end
    if (unwritten[ACTION_UNTOUCHED] == 0 || unwritten[ACTION_NONZERO] == 0 || idle_checks == 0 || reset_drops == 0 ||
        scan_checks == 0 || zero_own_only == 0 || zero_table_only == 0 || zero_own == 0) begin
      $display("COVERAGE unwritten %0d/%0d idle %0d reset %0d scan %0d zero own-only %0d table-only %0d unconverted %0d",
               unwritten[ACTION_UNTOUCHED], unwritten[ACTION_NONZERO], idle_checks, reset_drops, scan_checks,
               zero_own_only, zero_table_only, zero_own);
      passed = 1'b0;
    end

    $display("cmp_lane_tb seed %0d: %0d outputs checked, %0d mismatches", seed, checks, errors);
    $display("  writes per mode and action (paint, knock out, paint unless zero):");
    for (int mode = 0; mode < MODES; mode++) begin
      $display("    mode %0d: %6d %6d %6d", mode, written[mode][ACTION_PAINT], written[mode][ACTION_KNOCKOUT],
               written[mode][ACTION_NONZERO]);
    end
    $display("  pixels without write: %0d untouched, %0d paint unless zero with s == 0; idle cycles %0d",
             unwritten[ACTION_UNTOUCHED], unwritten[ACTION_NONZERO], idle_checks);
    $display("  s == 0 with paint unless zero: %0d converted, %0d unconverted, own zero only %0d, table zero only %0d",
             zero_converted, zero_own, zero_own_only, zero_table_only);
    $display("  pixels dropped by reset %0d, writes checked with scan enable %0d", reset_drops, scan_checks);
    if (passed) begin
      $display("PASS cmp_lane_tb");
      $finish;
    end else begin
      $display("FAIL cmp_lane_tb");
      $fatal(1, "cmp_lane_tb failed");
    end
  end

endmodule
