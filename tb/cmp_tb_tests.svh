// ----------------------------------------------------------------------------
// cmp_tb_tests.svh  Test sequences of the compositor testbench
// ----------------------------------------------------------------------------

function automatic void expect_at_least(input string what, input longint actual, input longint minimum);
  if (actual < minimum)
    fail($sformatf("%s: %0d, expected at least %0d", what, actual, minimum));
endfunction

function automatic void expect_equal(input string what, input longint actual, input longint expected);
  if (actual != expected)
    fail($sformatf("%s: %0d, expected %0d", what, actual, expected));
endfunction

// ============================================================================
// Background traffic
// ============================================================================
bit         traffic_on;
sink_plan_t traffic_plan;

task automatic run_traffic();
  while (traffic_on) begin
    if (pixel_queue.size() < 64) begin
      if ($urandom_range(9) == 0)
        put_untouched_pixel();
      else
        repeat ($urandom_range(3, 1))
          put_random_rect(2, 20);
      send_tile(traffic_plan);
    end
    @(posedge clk_core);
  end
endtask

// traffic source
initial
  forever begin
    wait (traffic_on);
    run_traffic();
  end

task automatic stop_traffic(input int limit_cycles);
  traffic_on = 1'b0;
  wait_tiles_done(limit_cycles);
endtask

// ============================================================================
// 1. Workload
// ============================================================================
task automatic test_workload();
  localparam int TILES = 24;

  load_tables(3);
  set_enable(1'b1);
  for (int t = 0; t < TILES; t++) begin
    case (t % 6)
      0: begin
        put_background(10);
        repeat (3) put_random_rect(0, 10);
      end
      1: repeat (4) put_random_rect(0, 10);
      2: begin
        repeat (3) put_random_rect(0, 10);
        put_first_words(1'b0);
      end
      3: put_untouched_pixel();
      4: begin
        put_background(10);
        repeat (2) put_random_rect(0, 10);
        put_first_words(1'b1);
      end
      default: begin
        repeat (2) put_random_rect(0, 10);
        put_first_words(1'b1);
      end
    endcase
    send_tile(ready_always);
  end
  wait_tiles_done(TILES * 2000);

  $display("FIGURE tile_stall_cycles %0d", tile_stall_cycles);
  $display("FIGURE inner_stall_cycles %0d", inner_stall_cycles);
  if (tile_stall_cycles > TILE_PIXELS)
    fail($sformatf("tile_stall_cycles %0d over %0d", tile_stall_cycles, TILE_PIXELS));
  if (inner_stall_cycles != 0)
    fail($sformatf("inner_stall_cycles %0d", inner_stall_cycles));
  expect_equal("tiles checked", tiles_checked, TILES);
  expect_equal("beats checked", beats_checked, TILES * TILE_PIXELS);
endtask

// ============================================================================
// 2. Back-pressure
// ============================================================================
int scheduled_holds;

task automatic test_backpressure();
  sink_plan_t plans [$];

  load_tables(2);
  set_enable(1'b1);
  plans = '{'{2, 1}, '{2, 2}, '{2, 3}, '{1, 50}, '{1, 25}, '{1, 85}, '{3, 12}, '{3, 3}};
  foreach (plans[i]) begin
    if (i % 2 == 0)
      put_background(20);
    repeat (2) put_random_rect(0, 20);
    send_tile(plans[i]);
  end
  wait_tiles_done(40000);

  expect_equal("tiles checked", tiles_checked, plans.size());
  expect_equal("beats checked", beats_checked, plans.size() * TILE_PIXELS);
  expect_equal("scheduled hold cycles on beats 0, 1, 510 and 511", scheduled_holds, 4 * (1 + 2 + 3));
endtask

always @(posedge clk_core)
  if (core_started && tile_valid && !tile_ready && expected_count > 0 && expected_plan[expected_head].kind == 2)
    scheduled_holds++;

// ============================================================================
// 3. Blend modes and overprint cases
// ============================================================================
// An overlay with reserved codes also holds a quota of one object of each
// reserved mode (5, 6 and 7) and one of colour control 15, at object numbers
// drawn at random, apart, among the first TILE_PIXELS / 6 objects, which
// every tile holds since a run is at most six pixels. The random draw alone
// left a reserved mode out of a tile on some seeds.
localparam int QUOTA_OBJECTS = 4;

task automatic put_overlay(input int reserved_percent, input bit cycle_states);
  int      address;
  int      run;
  int      serial;
  int      quota_serial [QUOTA_OBJECTS];
  bit      taken;
  object_t object;

  for (int k = 0; k < QUOTA_OBJECTS; k++) begin
    quota_serial[k] = -1;
    if (reserved_percent > 0)
      do begin
        quota_serial[k] = $urandom_range(TILE_PIXELS / 6 - 1);
        taken = 1'b0;
        for (int j = 0; j < k; j++)
          if (quota_serial[j] == quota_serial[k])
            taken = 1'b1;
      end while (taken);
  end

  address = 0;
  serial  = 0;
  while (address < TILE_PIXELS) begin
    object = random_object(0, 60);
    object.colour_control = 4'(serial % 15);
    object.mode           = 3'((serial / 15) % 5);
    if (!cycle_states)
      object.colour_control = 4'(($urandom_range(4) == 0) ? $urandom_range(14) : serial % 15);
    if ($urandom_range(99) < reserved_percent) begin
      if ($urandom_range(1) == 0)
        object.mode = 3'($urandom_range(7, 5));
      else
        object.colour_control = 4'd15;
    end
    for (int k = 0; k < QUOTA_OBJECTS; k++)
      if (serial == quota_serial[k]) begin
        if (k < 3)
          object.mode = 3'(5 + k);
        else
          object.colour_control = 4'd15;
      end
    run = $urandom_range(6, 1);
    for (int i = 0; i < run && address < TILE_PIXELS; i++) begin
      put_pixel(object_pixel(object, address));
      address++;
    end
    serial++;
  end
endtask

task automatic test_blend();
  load_tables(4);
  set_enable(1'b1);

  // objects of each overprint state back to back
  put_background(50);
  put_overlay(0, 1'b1);
  send_tile(ready_always);
  wait_tiles_done(4000);
  reg_read_check(ADDR_STATUS);

  // reserved modes and colour controls
  put_background(50);
  put_overlay(8, 1'b0);
  send_tile(ready_always);
  wait_tiles_done(4000);
  expect_equal("CODE_ERROR state after reserved codes", code_error_state, 1);
  read_expect(ADDR_STATUS, 32'h1, 32'h1);
  reg_write_word(ADDR_STATUS, 32'h0);
  read_expect(ADDR_STATUS, 32'h1, 32'h1);
  reg_write_word(ADDR_STATUS, 32'h2);
  read_expect(ADDR_STATUS, 32'h1, 32'h3);
  reg_write_word(ADDR_STATUS, 32'h1);
  read_expect(ADDR_STATUS, 32'h0, 32'h1);

  // mixed tiles with opacity and tint corners
  for (int t = 0; t < 3; t++) begin
    put_background(50);
    put_overlay(0, t == 0);
    repeat (2) put_random_rect(0, 60);
    send_tile(ready_always);
  end
  wait_tiles_done(12000);
  read_expect(ADDR_STATUS, 32'h0, 32'h1);

  // one reserved pixel at the end of a tile
  put_background(50);
  put_pixel(pixel_word(random_tint(), 16'h8000, 3'd7, 8'h0F, 4'd4, 9'd3));
  send_tile(ready_always);
  wait_tiles_done(4000);
  read_expect(ADDR_STATUS, 32'h1, 32'h1);
  reg_write_word(ADDR_STATUS, 32'hFFFF_FFFF);
  read_expect(ADDR_STATUS, 32'h0, 32'h1);

  for (int m = 0; m < 5; m++)
    for (int s = 0; s < 3; s++)
      expect_at_least($sformatf("pixels of mode %0d and overprint state %0d", m, s), mode_state_count[m][s], 20);
  for (int m = 5; m < 8; m++)
    expect_at_least($sformatf("pixels of reserved mode %0d", m), mode_state_count[m][0], 1);
  expect_at_least("pixels with colour control 15", colour_control_count[15], 1);
  for (int cc = 0; cc < 15; cc++)
    expect_at_least($sformatf("pixels with colour control %0d", cc), colour_control_count[cc], 20);
  expect_equal("tiles checked", tiles_checked, 6);
  expect_equal("beats checked", beats_checked, 6 * TILE_PIXELS);
endtask

// ============================================================================
// 4. Spot conversion and table loads
// ============================================================================
task automatic put_conversion_pass(input int table_index, input int entry, input int state);
  for (int p = 0; p < TILE_PIXELS; p++) begin
    logic [127:0] tint;

    tint       = random_tint();
    tint[15:8] = 8'(entry);
    put_pixel(pixel_word(tint, 16'hFFFF, 3'd0, 8'hFF, 4'(3 * (table_index + 1) + state), 9'(p)));
  end
endtask

task automatic test_convert();
  logic [127:0] value;
  int           entry;
  int           other;

  // entry 0 zero on odd channels, entry 255 zero on even channels
  for (int t = 0; t < 4; t++) begin
    load_entry(t, 0, entry_value(t, 0, 8'hAA));
    load_entry(t, 255, entry_value(t, 255, 8'h55));
    loaded_entries[t].push_back(0);
    loaded_entries[t].push_back(255);
    repeat (4) begin
      entry = $urandom_range(200, 1);
      if (table_known[t][entry])
        continue;
      load_entry(t, entry, entry_value(t, entry, 8'h00));
      loaded_entries[t].push_back(entry);
    end
  end
  set_enable(1'b1);

  // own tint and table tint differ in being zero, both ways
  for (int t = 0; t < 4; t++) begin
    put_background(0);
    for (int p = 0; p < TILE_PIXELS; p++) begin
      logic [127:0] tint;
      int           state;

      entry = (p % 2 == 0) ? 0 : 255;
      tint  = random_tint() | {CHANNELS{16'h0101}};
      for (int c = 0; c < CHANNELS; c++)
        if ((c % 2 == 0) == (entry == 0))
          tint[16*c +: 16] = 16'h0000;
      tint[15:8] = 8'(entry);
      state = (p % 16 < 12) ? 2 : (p % 16) % 3;
      put_pixel(pixel_word(tint, corner_value(30), 3'($urandom_range(4)), 8'hFF, 4'(3 * (t + 1) + state), 9'(p)));
    end
    send_tile(ready_always);
  end
  wait_tiles_done(12000);
  expect_at_least("OPM 1 channels with a zero table tint and a nonzero own tint", converted_zero_cases[1], 100);
  expect_at_least("OPM 1 channels with a nonzero table tint and a zero own tint", converted_zero_cases[0], 100);

  // table write and read during traffic, each table
  for (int t = 0; t < 4; t++) begin
    entry = loaded_entries[t][2];
    other = loaded_entries[t][3];
    value = entry_value(t, entry, 8'h00);
    reg_write_word(ADDR_TABLE_SEL, {22'h0, 2'(t), 8'(entry)});
    for (int k = 0; k < 4; k++)
      reg_write_word(ADDR_TABLE_DATA + 6'(k), value[32*k +: 32]);
    put_conversion_pass(t, entry, t % 2);
    repeat (2) put_random_rect(0, 20);
    send_tile(ready_always);
    wait (tile_open && tile_pixel_count >= 100);
    strict_commands = 1'b1;
    reg_write_word(ADDR_TABLE_CMD, CMD_TABLE_WRITE);
    reg_write_word(ADDR_TABLE_SEL, {22'h0, 2'(t), 8'(other)});
    reg_write_word(ADDR_TABLE_CMD, CMD_TABLE_READ);
    strict_commands = 1'b0;
    if (!tile_open)
      fail("traffic tile ended before the table commands");
    wait_tiles_done(4000);
    for (int k = 0; k < 4; k++)
      reg_read_check(ADDR_TABLE_DATA + 6'(k));
  end

  // table write during a flush
  for (int t = 0; t < 4; t++) begin
    entry = loaded_entries[t][4 % loaded_entries[t].size()];
    value = entry_value(t, entry, 8'h00);
    reg_write_word(ADDR_TABLE_SEL, {22'h0, 2'(t), 8'(entry)});
    for (int k = 0; k < 4; k++)
      reg_write_word(ADDR_TABLE_DATA + 6'(k), value[32*k +: 32]);
    put_conversion_pass(t, entry, 0);
    send_tile(ready_always);
    wait (expected_count > 0 && !tile_open);
    reg_write_word(ADDR_TABLE_CMD, CMD_TABLE_WRITE);
    if (expected_count == 0)
      fail("flush ended before the table write");
    put_conversion_pass(t, entry, 1);
    send_tile(ready_always);
    wait_tiles_done(4000);
  end

  // read back every loaded entry
  for (int t = 0; t < 4; t++)
    foreach (loaded_entries[t][i])
      check_entry(t, loaded_entries[t][i]);
  expect_equal("tiles checked", tiles_checked, 16);
endtask

// ============================================================================
// 5. Core reset alone
// ============================================================================
task automatic recover_after_core_reset();
  host_launch_now = 1'b1;
  reg_read_check(ADDR_STATUS);
  read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
  set_enable(1'b1);
endtask

task automatic test_core_reset();
  int           beats [$];
  int           durations;
  longint       launch_edge;
  int           port_entry;
  int           sweep_entries [$];
  logic [127:0] value;

  load_tables(3);
  set_enable(1'b1);

  // sticky error before the reset
  put_background(20);
  put_pixel(pixel_word(random_tint(), 16'hFFFF, 3'd6, 8'hFF, 4'd0, 9'd10));
  send_tile(ready_always);
  wait_tiles_done(4000);
  read_expect(ADDR_STATUS, 32'h1, 32'h1);

  // mid-traffic, one cycle before a pixel transfer
  put_background(20);
  repeat (2) put_random_rect(0, 20);
  send_tile(ready_always);
  wait (tile_open && tile_pixel_count >= 200);
  @(posedge clk_core);
  while (!(pix_valid && pix_ready))
    @(posedge clk_core);
  #(core_period_ns * 0.1);
  core_reset_pulse(CORE_RESET_CYCLES, 1'b1);
  repeat (3) put_random_rect(0, 20);
  put_random_rect(0, 20);
  send_tile(ready_always);
  recover_after_core_reset();
  read_expect(ADDR_STATUS, 32'h0, 32'h1);
  wait_tiles_done(6000);

  // mid-flush, one cycle before a beat transfer
  beats = '{0, 1, 2, 100, 497, 505};
  foreach (beats[i]) begin
    put_background(0);
    put_random_rect(0, 20);
    send_tile(ready_always);
    repeat (2) put_random_rect(0, 20);
    send_tile(ready_always);
    wait (expected_count > 0 && beat_index >= beats[i]);
    if (beats[i] > 0)
      while (!(tile_valid && tile_ready))
        @(posedge clk_core);
    #(core_period_ns * 0.1);
    core_reset_pulse(CORE_RESET_CYCLES, 1'b1);
    put_random_rect(0, 20);
    send_tile(ready_always);
    recover_after_core_reset();
    wait_tiles_done(6000);
  end

  // commands issued during the reset run after it
  core_reset_assert();
  wait (core_reset_age >= 8);
  reg_access_start(1'b1, ADDR_CTRL, 32'h1);
  core_reset_release(CORE_RESET_CYCLES);
  if (requests_finished == requests_started)
    fail("CTRL write completed during the core reset");
  reg_write_finish();
  read_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
  value = entry_value(1, 77, 8'h00);
  reg_write_word(ADDR_TABLE_SEL, {22'h0, 2'd1, 8'd77});
  for (int k = 0; k < 4; k++)
    reg_write_word(ADDR_TABLE_DATA + 6'(k), value[32*k +: 32]);
  core_reset_assert();
  wait (core_reset_age >= 8);
  reg_access_start(1'b1, ADDR_TABLE_CMD, CMD_TABLE_WRITE);
  core_reset_release(CORE_RESET_CYCLES);
  reg_write_finish();
  check_entry(1, 77);
  set_enable(1'b1);

  // reset in each cycle of a table write, with a pixel parked on another entry
  port_entry = 33;
  for (int t = 0; t < 4; t++)
    if (!table_known[t][port_entry])
      load_entry(t, port_entry, entry_value(t, port_entry, 8'h00));
  set_enable(1'b0);
  park_word   = pixel_word({112'h0, 8'(port_entry), 8'h00}, 16'hFFFF, 3'd0, 8'hFF, 4'd6, 9'd0);
  source_park = 1'b1;
  reg_write_word(ADDR_TABLE_SEL, {22'h0, 2'd2, 8'd40});
  launch_edge = core_edge;
  reg_write_word(ADDR_TABLE_CMD, CMD_TABLE_WRITE);
  durations = int'(core_edge - launch_edge) + 8;
  sweep_entries.delete();
  for (int k = 0; k < durations; k++) begin
    int entry;

    entry = 40 + k % 200;
    value = entry_value(2, entry, 8'h00);
    reg_write_word(ADDR_TABLE_SEL, {22'h0, 2'd2, 8'(entry)});
    for (int j = 0; j < 4; j++)
      reg_write_word(ADDR_TABLE_DATA + 6'(j), value[32*j +: 32]);
    reg_access_start(1'b1, ADDR_TABLE_CMD, CMD_TABLE_WRITE);
    wait (reg_req);
    repeat (k) @(posedge clk_core);
    #(core_period_ns * 0.1);
    core_reset_pulse(CORE_RESET_CYCLES, 1'b0);
    reg_write_finish();
    sweep_entries.push_back(entry);
  end
  source_park = 1'b0;
  foreach (sweep_entries[i])
    check_entry(2, sweep_entries[i]);
  for (int t = 0; t < 4; t++)
    check_entry(t, port_entry);

  // tables kept through every reset
  set_enable(1'b1);
  for (int t = 0; t < 4; t++)
    put_conversion_pass(t, loaded_entries[t][0], 0);
  send_tile(ready_always);
  wait_tiles_done(8000);
  for (int t = 0; t < 4; t++)
    foreach (loaded_entries[t][i])
      check_entry(t, loaded_entries[t][i]);

  expect_equal("tiles checked", tiles_checked, 9);
  expect_at_least("tiles lost to resets", tiles_lost, 6);
  expect_at_least("STATUS reads that saw CLEARING", clearing_checks, 5);
  expect_equal("resets", resets_applied, 9 + durations);
endtask

// ============================================================================
// 6. Register reset alone
// ============================================================================
typedef struct {
  bit          write;
  logic [5:0]  address;
  logic [31:0] wdata;
  logic [9:0]  select;
} access_kind_t;

task automatic prepare_access(input access_kind_t kind);
  if (kind.address == ADDR_TABLE_CMD) begin
    reg_write_word(ADDR_TABLE_SEL, {22'h0, kind.select});
    if (kind.wdata == CMD_TABLE_WRITE)
      for (int k = 0; k < 4; k++)
        reg_write_word(ADDR_TABLE_DATA + 6'(k), $urandom);
  end
endtask

function automatic logic [31:0] kind_wdata(input access_kind_t kind);
  if (kind.address == ADDR_TABLE_DATA + 6'd2)
    return $urandom;
  if (kind.address == ADDR_TABLE_SEL)
    return {22'h0, 2'($urandom), 8'($urandom_range(255, 240))};
  return kind.wdata;
endfunction

task automatic test_reg_reset();
  access_kind_t kinds [$];
  logic [31:0]  rdata;
  bit           completed;
  longint       launch_edge;
  int           duration;

  load_tables(3);
  set_enable(1'b1);
  traffic_plan = '{1, 80};
  traffic_on   = 1'b1;

  kinds = '{'{1'b1, ADDR_TABLE_DATA + 6'd2, 32'h0, 10'h0},
            '{1'b0, ADDR_ID,               32'h0, 10'h0},
            '{1'b1, ADDR_CTRL,             32'h1, 10'h0},
            '{1'b0, ADDR_STATUS,           32'h0, 10'h0},
            '{1'b1, ADDR_TABLE_CMD,        CMD_TABLE_READ, {2'd1, 8'd250}},
            '{1'b1, ADDR_TABLE_CMD,        CMD_TABLE_WRITE, {2'd2, 8'd251}},
            '{1'b1, ADDR_TABLE_SEL,        32'h0, 10'h0}};

  // entries for the table commands, unused by the traffic
  load_entry(1, 250, entry_value(1, 250, 8'h00));

  foreach (kinds[i]) begin
    prepare_access(kinds[i]);
    launch_edge = reg_edge;
    reg_access(kinds[i].write, kinds[i].address, kind_wdata(kinds[i]), rdata, completed);
    duration = int'(reg_edge - launch_edge) + 2;
    for (int k = 0; k <= duration; k++) begin
      logic [31:0] wdata;

      prepare_access(kinds[i]);
      wdata = kind_wdata(kinds[i]);
      // odd offsets keep reg_req high through the reset, so the access completes after it
      host_hold_in_reset = (k % 2 == 1);
      reg_access_start(kinds[i].write, kinds[i].address, wdata);
      wait (reg_req);
      repeat (k) @(posedge clk_reg);
      #(0.3);
      reg_reset_pulse(REG_RESET_CYCLES);
      reg_access_finish(rdata, completed);
      host_hold_in_reset = 1'b0;

      // first access in the first cycle after the reset
      host_launch_now = 1'b1;
      if (!completed)
        reg_access(kinds[i].write, kinds[i].address, wdata, rdata, completed);
      else
        reg_access(1'b0, ADDR_TABLE_SEL, 32'h0, rdata, completed);
      if (!completed)
        fail("first access after the register reset was not completed");
      reg_read_check(ADDR_TABLE_SEL);
      for (int j = 0; j < 4; j++)
        reg_read_check(ADDR_TABLE_DATA + 6'(j));
      reg_read_check(ADDR_ID);
    end
  end

  read_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
  reg_read_check(ADDR_STATUS);
  check_entry(1, 250);
  check_entry(2, 251);
  stop_traffic(20000);
  expect_at_least("tiles checked during register resets", tiles_checked, 20);
  expect_equal("tiles lost", tiles_lost, 0);
  expect_equal("beats checked", beats_checked, tiles_checked * TILE_PIXELS);
  expect_at_least("register resets", resets_applied, 40);
endtask

// ============================================================================
// 7. Both resets together
// ============================================================================
task automatic test_both_resets();
  access_kind_t kinds [$];
  logic [31:0]  rdata;
  bit           completed;
  realtime      launch_time;
  real          duration_ns;
  int           steps;

  load_tables(3);
  set_enable(1'b1);
  traffic_plan = '{1, 70};
  traffic_on   = 1'b1;

  kinds = '{'{1'b1, ADDR_CTRL,      32'h1,           10'h0},
            '{1'b1, ADDR_TABLE_CMD, CMD_TABLE_WRITE, {2'd3, 8'd252}},
            '{1'b0, ADDR_STATUS,    32'h0,           10'h0}};
  steps = 0;
  foreach (kinds[i]) begin
    prepare_access(kinds[i]);
    launch_time = $realtime;
    reg_access(kinds[i].write, kinds[i].address, kinds[i].wdata, rdata, completed);
    duration_ns = $realtime - launch_time + REG_PERIOD_NS;
    for (real offset = 0.0; offset < duration_ns; offset += REG_PERIOD_NS) begin
      real jitter;

      wait_core_cycles($urandom_range(1500, 100));
      prepare_access(kinds[i]);
      jitter = real'($urandom_range(99)) * REG_PERIOD_NS / 100.0;
      reg_access_start(kinds[i].write, kinds[i].address, kinds[i].wdata);
      wait (reg_req);
      #(offset + jitter);
      both_reset_pulse(real'($urandom_range(30)) / 10.0, 1'b1);
      reg_access_finish(rdata, completed);
      steps++;

      // state after both resets
      host_launch_now = 1'b1;
      read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
      read_expect(ADDR_STATUS, 32'h0, 32'h1);
      if (!completed) begin
        prepare_access(kinds[i]);
        reg_access(kinds[i].write, kinds[i].address, kinds[i].wdata, rdata, completed);
      end
      reg_read_check(ADDR_TABLE_SEL);
      for (int j = 0; j < 4; j++)
        reg_read_check(ADDR_TABLE_DATA + 6'(j));
      set_enable(1'b1);
    end
  end

  stop_traffic(30000);
  check_entry(3, 252);
  for (int t = 0; t < 4; t++)
    check_entry(t, loaded_entries[t][0]);
  expect_at_least("reset steps", steps, 15);
  expect_at_least("tiles checked", tiles_checked, 8);
  expect_at_least("STATUS reads that saw CLEARING", clearing_checks, 5);
endtask

// ============================================================================
// 8. Register map
// ============================================================================
task automatic test_registers();
  logic [127:0] garbage;
  logic [31:0]  others [$];
  int           entries [3];

  // ID
  read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
  reg_write_word(ADDR_ID, 32'hFFFF_FFFF);
  read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);

  // CTRL
  read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
  reg_write_word(ADDR_CTRL, 32'hFFFF_FFFF);
  read_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);
  reg_write_word(ADDR_CTRL, 32'hFFFF_FFFE);
  read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
  reg_write_word(ADDR_CTRL, 32'h1);
  read_expect(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF);

  // STATUS
  read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
  put_pixel(pixel_word(random_tint(), 16'hFFFF, 3'd5, 8'hFF, 4'd0, 9'd0));
  send_tile(ready_always);
  wait_tiles_done(2000);
  read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF);
  reg_write_word(ADDR_STATUS, 32'hFFFF_FFFE);
  read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF);
  reg_write_word(ADDR_STATUS, 32'h1);
  read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
  put_pixel(pixel_word(random_tint(), 16'hFFFF, 3'd1, 8'hFF, 4'd15, 9'd0));
  send_tile(ready_always);
  wait_tiles_done(2000);
  read_expect(ADDR_STATUS, 32'h1, 32'hFFFF_FFFF);

  // STATUS during the clear after a core reset
  core_reset_pulse(CORE_RESET_CYCLES, 1'b0);
  host_launch_now = 1'b1;
  read_expect(ADDR_STATUS, 32'h2, 32'hFFFF_FFFF);
  if (core_edge >= core_release_edge + CLEAR_CYCLES)
    fail("STATUS read after the core reset came too late to see CLEARING");
  wait_core_cycles(2 * CLEAR_CYCLES);
  read_expect(ADDR_STATUS, 32'h0, 32'hFFFF_FFFF);
  read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);

  // TABLE_SEL and TABLE_DATA
  reg_write_word(ADDR_TABLE_SEL, 32'hFFFF_FFFF);
  read_expect(ADDR_TABLE_SEL, 32'h3FF, 32'h3FF);
  reg_write_word(ADDR_TABLE_SEL, 32'h0);
  read_expect(ADDR_TABLE_SEL, 32'h0, 32'h3FF);
  reg_write_word(ADDR_TABLE_SEL, 32'h1A5);
  read_expect(ADDR_TABLE_SEL, 32'h1A5, 32'h3FF);
  for (int k = 0; k < 4; k++)
    reg_write_word(ADDR_TABLE_DATA + 6'(k), 32'h1111_1111 * (k + 1) ^ 32'hA5A5_0F0F);
  for (int k = 0; k < 4; k++)
    read_expect(ADDR_TABLE_DATA + 6'(k), 32'h1111_1111 * (k + 1) ^ 32'hA5A5_0F0F, 32'hFFFF_FFFF);
  for (int k = 0; k < 4; k++)
    reg_write_word(ADDR_TABLE_DATA + 6'(k), ~(32'h1111_1111 * (k + 1)));
  for (int k = 0; k < 4; k++)
    reg_read_check(ADDR_TABLE_DATA + 6'(k));

  // TABLE_CMD on every table
  read_expect(ADDR_TABLE_CMD, 32'h0, 32'hFFFF_FFFF);
  entries = '{0, 90, 255};
  for (int t = 0; t < 4; t++)
    foreach (entries[i])
      load_entry(t, entries[i], entry_value(t, entries[i], 8'h00));
  for (int t = 0; t < 4; t++)
    foreach (entries[i]) begin
      garbage = random_tint();
      for (int k = 0; k < 4; k++)
        reg_write_word(ADDR_TABLE_DATA + 6'(k), garbage[32*k +: 32]);
      check_entry(t, entries[i]);
    end
  read_expect(ADDR_TABLE_CMD, 32'h0, 32'hFFFF_FFFF);

  // other command values have no effect
  reg_write_word(ADDR_TABLE_SEL, {22'h0, 2'd1, 8'd90});
  garbage = random_tint();
  for (int k = 0; k < 4; k++)
    reg_write_word(ADDR_TABLE_DATA + 6'(k), garbage[32*k +: 32]);
  others = '{32'h0, 32'h3, 32'h101, 32'h102, 32'h8000_0001, 32'h8000_0002, 32'hFFFF_FFFF};
  foreach (others[i]) begin
    reg_write_word(ADDR_TABLE_CMD, others[i]);
    for (int k = 0; k < 4; k++)
      reg_read_check(ADDR_TABLE_DATA + 6'(k));
  end
  check_entry(1, 90);

  // unmapped addresses
  reg_write_word(ADDR_CTRL, 32'h0);
  put_pixel(pixel_word(random_tint(), 16'hFFFF, 3'd0, 8'hFF, 4'd15, 9'd0));
  set_enable(1'b1);
  send_tile(ready_always);
  wait_tiles_done(2000);
  set_enable(1'b0);
  reg_write_word(ADDR_TABLE_SEL, {22'h0, 2'd3, 8'd255});
  garbage = random_tint();
  for (int k = 0; k < 4; k++)
    reg_write_word(ADDR_TABLE_DATA + 6'(k), garbage[32*k +: 32]);
  for (int a = 0; a < 64; a++) begin
    if (a == ADDR_ID || a == ADDR_CTRL || a == ADDR_STATUS || a == ADDR_TABLE_SEL ||
        (a >= ADDR_TABLE_DATA && a <= ADDR_TABLE_CMD))
      continue;
    reg_write_word(6'(a), 32'h1);
    read_expect(6'(a), 32'h0, 32'hFFFF_FFFF);
    reg_write_word(6'(a), 32'hFFFF_FFFF);
    read_expect(6'(a), 32'h0, 32'hFFFF_FFFF);
  end
  read_expect(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF);
  read_expect(ADDR_STATUS, 32'h1, 32'h1);
  read_expect(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF);
  reg_read_check(ADDR_TABLE_SEL);
  for (int k = 0; k < 4; k++)
    reg_read_check(ADDR_TABLE_DATA + 6'(k));
  check_entry(3, 255);

  expect_at_least("register reads checked", read_checks, 300);
  expect_equal("tiles checked", tiles_checked, 3);
endtask

// ============================================================================
// Dispatch
// ============================================================================
task automatic run_test();
  case (test_name)
    "workload":     test_workload();
    "backpressure": test_backpressure();
    "blend":        test_blend();
    "convert":      test_convert();
    "core_reset":   test_core_reset();
    "reg_reset":    test_reg_reset();
    "both_resets":  test_both_resets();
    "registers":    test_registers();
    default:        fail($sformatf("unknown test %s", test_name));
  endcase
endtask
