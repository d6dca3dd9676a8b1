// ----------------------------------------------------------------------------
// weidenbach_cmp_tb.sv  Self-checking testbench of the compositor
// ----------------------------------------------------------------------------

`timescale 1ns/1ps

module weidenbach_cmp_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================
  localparam int          CHANNELS          = 8;
  localparam int          BLEND_CHANNELS    = 8;     // the top's default
  localparam int          TILE_PIXELS       = 512;
  localparam int          HELD_BEATS        = 20;    // four buffer words and one word in the output stage
  localparam int          REUSE_DISTANCE    = 8;
  localparam int          CLEAR_CYCLES      = 128;
  localparam int          CORE_RESET_CYCLES = 64;
  localparam int          REG_RESET_CYCLES  = 4;
  localparam int          BOTH_RESET_GAP    = 5;     // clk_reg cycles from rst_reg_n fall to rst_core_n release
  localparam int          TILE_SLOTS        = 4;
  localparam int          ACK_TIMEOUT       = 400;   // clk_reg cycles
  localparam int          ERROR_PRINTS      = 30;
  localparam real         REG_PERIOD_NS     = 10.0;
  localparam real         REG_PHASE_NS      = 3.7;
  localparam logic [31:0] ID_VALUE          = 32'h5743_0100;

  // register map
  localparam logic [5:0]  ADDR_ID           = 6'h00;
  localparam logic [5:0]  ADDR_CTRL         = 6'h01;
  localparam logic [5:0]  ADDR_STATUS       = 6'h02;
  localparam logic [5:0]  ADDR_TABLE_SEL    = 6'h04;
  localparam logic [5:0]  ADDR_TABLE_DATA   = 6'h08;
  localparam logic [5:0]  ADDR_TABLE_CMD    = 6'h0C;

  localparam logic [31:0] CMD_TABLE_WRITE   = 32'd1;
  localparam logic [31:0] CMD_TABLE_READ    = 32'd2;

  `include "cmp_tb_model.svh"

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk_core   = 1'b0;
  logic         clk_reg    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic         pix_valid  = 1'b0;
  logic [167:0] pix_data   = '0;
  logic         pix_last   = 1'b0;
  wire          pix_ready;
  wire          tile_valid;
  wire  [127:0] tile_data;
  wire          tile_last;
  logic         tile_ready = 1'b0;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [5:0]   reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  logic         scan_en    = 1'b0;
  logic [8:0]   scan_in    = '0;
  wire  [8:0]   scan_out;

  weidenbach_cmp dut (
    .clk_core   (clk_core),
    .rst_core_n (rst_core_n),
    .clk_reg    (clk_reg),
    .rst_reg_n  (rst_reg_n),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_last   (pix_last),
    .pix_ready  (pix_ready),
    .tile_valid (tile_valid),
    .tile_data  (tile_data),
    .tile_last  (tile_last),
    .tile_ready (tile_ready),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  typedef struct {
    int kind;     // 0 always ready, 1 random, 2 holds at beats 0, 1, 510, 511, 3 bursts
    int value;
  } sink_plan_t;

  typedef struct {
    logic [167:0] word;
    bit           last;
    sink_plan_t   plan;
  } pixel_entry_t;

  string        test_name;
  int           seed;
  real          core_period_ns;
  real          watchdog_ns;
  int           errors;
  longint       core_edge;
  longint       reg_edge;

  // reset tracking
  bit           core_started;
  int           core_reset_age;
  longint       core_reset_enter_edge;
  longint       core_release_edge;
  int           core_reset_count;
  bit           reg_started;
  int           reg_reset_age;
  longint       reg_release_edge;

  // reference state
  logic [15:0]  golden_plane [CHANNELS][TILE_PIXELS];
  logic [127:0] golden_table [4][256];
  bit           table_known  [4][256];
  int           enable_state;         // 0 off, 1 on, 2 not known
  int           code_error_state;     // 0, 1, 2 not known
  longint       reserved_edge;
  logic [9:0]   select_model;
  bit           select_known;
  logic [31:0]  data_model   [4];
  bit           data_known   [4];
  bit           ctrl_write_pending;
  bit           status_clear_pending;

  // table command in flight
  bit           command_pending;
  bit           command_write;
  bit           command_strict;
  bit           command_dip_seen;
  longint       command_dip_edge;
  int           command_table;
  int           command_entry;
  logic [127:0] command_data;
  bit           command_data_known;
  bit           strict_commands;

  // expected tiles
  logic [127:0] expected_beat [TILE_SLOTS][TILE_PIXELS];
  sink_plan_t   expected_plan [TILE_SLOTS];
  int           expected_head;
  int           expected_count;
  int           beat_index;
  int           held_cycles;
  bit           tile_stalled;
  logic [127:0] stalled_data;
  logic         stalled_last;

  // counts and figures
  longint       pixels_accepted;
  longint       beats_checked;
  longint       tiles_flushed;
  longint       tiles_checked;
  longint       tiles_lost;
  longint       read_checks;
  longint       resets_applied;
  bit           tile_open;
  int           tile_pixel_count;
  bit           have_last_edge;
  longint       last_pixel_edge;
  longint       tile_stall_cycles;
  longint       inner_stall_cycles;
  bit           last_accepted;
  int           accepted_recent [$];
  int           mode_state_count [8][3];
  int           colour_control_count [16];
  int           clearing_checks;
  int           reserved_pixels;
  int           converted_zero_cases [2];

  // pixel source and tile sink
  pixel_entry_t pixel_queue [$];
  bit           pixel_taken;
  bit           source_drop;
  bit           source_park;
  bit           parked;
  logic [167:0] park_word;
  sink_plan_t   pixel_plan;
  sink_plan_t   sink_default;
  int           burst_left;
  bit           burst_ready;

  // register host
  bit           host_launch_now;
  bit           host_hold_in_reset;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  initial begin
    core_period_ns = 1.0417;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    forever begin
      #(core_period_ns / 2.0);
      clk_core = ~clk_core;
    end
  end

  initial begin
    #(REG_PHASE_NS);
    forever begin
      #(REG_PERIOD_NS / 2.0);
      clk_reg = ~clk_reg;
    end
  end

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("ERROR at %0.3f ns, core edge %0d: %s", $realtime, core_edge, message);
  endfunction

  function automatic string channels_text(input logic [127:0] value);
    string text;

    text = "";
    for (int c = CHANNELS - 1; c >= 0; c--)
      text = {text, $sformatf("%04h", value[16*c +: 16]), (c > 0) ? " " : ""};
    return text;
  endfunction

  // ==========================================================================
  // Reference model updates
  // ==========================================================================
  function automatic void clear_golden_planes();
    for (int c = 0; c < CHANNELS; c++)
      for (int p = 0; p < TILE_PIXELS; p++)
        golden_plane[c][p] = 16'h0000;
  endfunction

  function automatic void apply_pixel(input logic [167:0] word);
    pixel_fields_t fields;
    logic [127:0]  source;
    logic [15:0]   s;
    logic [15:0]   d;
    int            table_index;
    int            entry;

    fields = decode_pixel(word);
    if (fields.reserved) begin
      code_error_state = 1;
      reserved_edge    = core_edge;
      reserved_pixels++;
      if (status_clear_pending)
        code_error_state = 2;
    end
    mode_state_count[word[146:144]][fields.state]++;
    colour_control_count[word[158:155]]++;

    // source tints
    source = fields.tint;
    if (fields.conversion != 0) begin
      table_index = fields.conversion - 1;
      entry       = int'(fields.tint[15:8]);
      if (!table_known[table_index][entry])
        fail($sformatf("stimulus used table %0d entry %0d before it was known", table_index, entry));
      source = golden_table[table_index][entry];
    end

    // per channel action
    for (int c = 0; c < CHANNELS; c++) begin
      s = source[16*c +: 16];
      d = golden_plane[c][fields.address];
      if (fields.state == 2 && fields.mask[c] && fields.conversion != 0)
        if ((s == 0) != (fields.tint[16*c +: 16] == 0))
          converted_zero_cases[s == 0]++;
      case (fields.state)
        0: golden_plane[c][fields.address] = fields.mask[c] ?
                                             lane_result(c, fields.mode, fields.opacity, s, d) : 16'h0000;
        1: if (fields.mask[c])
             golden_plane[c][fields.address] = lane_result(c, fields.mode, fields.opacity, s, d);
        default:
           if (fields.mask[c] && s != 0)
             golden_plane[c][fields.address] = lane_result(c, fields.mode, fields.opacity, s, d);
      endcase
    end
  endfunction

  function automatic void snapshot_tile(input sink_plan_t plan);
    int slot;

    if (expected_count == TILE_SLOTS) begin
      fail("more flushed tiles outstanding than the bench holds");
      return;
    end
    slot = (expected_head + expected_count) % TILE_SLOTS;
    for (int p = 0; p < TILE_PIXELS; p++)
      for (int c = 0; c < CHANNELS; c++)
        expected_beat[slot][p][16*c +: 16] = golden_plane[c][p];
    expected_plan[slot] = plan;
    expected_count++;
    tiles_flushed++;
    clear_golden_planes();
  endfunction

  function automatic void enter_core_reset();
    core_reset_count++;
    core_reset_enter_edge = core_edge;
    clear_golden_planes();
    if (expected_count > 0)
      tiles_lost += expected_count;
    expected_count   = 0;
    beat_index       = 0;
    held_cycles      = 0;
    tile_stalled     = 1'b0;
    enable_state     = ctrl_write_pending ? 2 : 0;
    code_error_state = 0;
    tile_open        = 1'b0;
    have_last_edge   = 1'b0;
    last_accepted    = 1'b0;
    accepted_recent.delete();
  endfunction

  // ==========================================================================
  // Core clock monitor
  // ==========================================================================
  function automatic void accept_pixel(input logic [167:0] word, input bit last, input sink_plan_t plan);
    int address;

    pixels_accepted++;
    address = int'(word[167:159]);

    // own stimulus rule
    foreach (accepted_recent[i])
      if (accepted_recent[i] == address)
        fail($sformatf("stimulus returned to address %0d within %0d pixels", address, REUSE_DISTANCE));
    accepted_recent.push_back(address);
    if (accepted_recent.size() > REUSE_DISTANCE)
      void'(accepted_recent.pop_front());

    // flush must have cleared the planes
    if (expected_count > 1 || (expected_count == 1 && beat_index < TILE_PIXELS - HELD_BEATS))
      fail($sformatf("pixel accepted while the previous tile had sent only %0d beats", beat_index));

    if (!tile_open) begin
      tile_open        = 1'b1;
      tile_pixel_count = 0;
      if (have_last_edge && core_edge - last_pixel_edge > tile_stall_cycles)
        tile_stall_cycles = core_edge - last_pixel_edge;
    end
    tile_pixel_count++;

    apply_pixel(word);
    if (last) begin
      snapshot_tile(plan);
      tile_open       = 1'b0;
      have_last_edge  = 1'b1;
      last_pixel_edge = core_edge;
    end
  endfunction

  function automatic void check_beat();
    int           slot;
    logic [127:0] expected;

    if (expected_count == 0) begin
      fail("tile_valid high with no flushed tile outstanding");
      return;
    end
    if (!tile_ready)
      return;
    slot     = expected_head;
    expected = expected_beat[slot][beat_index];
    if (tile_data !== expected)
      fail($sformatf("tile %0d beat %0d: expected %s got %s", tiles_checked + tiles_lost, beat_index,
                     channels_text(expected), channels_text(tile_data)));
    if (tile_last !== (beat_index == TILE_PIXELS - 1))
      fail($sformatf("tile %0d beat %0d: tile_last %0b", tiles_checked + tiles_lost, beat_index, tile_last));
    beats_checked++;
    beat_index++;
    held_cycles = 0;
    if (beat_index == TILE_PIXELS) begin
      beat_index    = 0;
      expected_head = (expected_head + 1) % TILE_SLOTS;
      expected_count--;
      tiles_checked++;
    end
  endfunction

  function automatic void track_table_command();
    if (!command_pending)
      return;
    if (!command_dip_seen && !pix_ready) begin
      command_dip_seen = 1'b1;
      command_dip_edge = core_edge;
      if (command_strict && !tile_open)
        fail("table command cycle fell outside the tile it was aimed at");
      if (command_write) begin
        golden_table[command_table][command_entry] = command_data;
        table_known[command_table][command_entry]  = command_data_known;
      end
    end else if (command_dip_seen && command_strict && core_edge == command_dip_edge + 1 && !pix_ready)
      fail("pix_ready low for more than one cycle for a table command inside a tile");
  endfunction

  always @(posedge clk_core) begin
    core_edge++;

    // reset synchronizer ages
    if (!rst_core_n) begin
      core_reset_age++;
      if (core_reset_age == 3) begin
        core_started = 1'b1;
        enter_core_reset();
      end
    end else begin
      if (core_reset_age > 0)
        core_release_edge = core_edge;
      core_reset_age = 0;
    end

    if (core_started) begin
      // pixel port
      if (tile_open && pix_valid && !pix_ready)
        inner_stall_cycles++;
      if (pix_ready) begin
        if (core_reset_age >= 3)
          fail("pix_ready high while the core is in reset");
        else if (rst_core_n && core_edge - core_release_edge < CLEAR_CYCLES)
          fail("pix_ready high before the planes were cleared after reset");
        if (enable_state == 0)
          fail("pix_ready high while CTRL.ENABLE is 0");
        if (last_accepted)
          fail("pix_ready high in the cycle after pix_last was accepted");
      end
      track_table_command();
      last_accepted = 1'b0;
      if (pix_valid && pix_ready) begin
        pixel_taken   = 1'b1;
        last_accepted = pix_last;
        accept_pixel(pix_data, pix_last, pixel_plan);
      end

      // tile port
      if (tile_stalled && core_reset_age == 0)
        if (!tile_valid || tile_data !== stalled_data || tile_last !== stalled_last)
          fail("tile output changed while tile_valid was high and tile_ready low");
      if (tile_valid) begin
        if (core_reset_age >= 3)
          fail("tile_valid high while the core is in reset");
        check_beat();
      end
      if (tile_valid && !tile_ready)
        held_cycles++;
      tile_stalled = tile_valid && !tile_ready;
      stalled_data = tile_data;
      stalled_last = tile_last;
    end
  end

  // ==========================================================================
  // Register clock monitor
  // ==========================================================================
  logic        ack_before;
  logic [31:0] rdata_before;

  always @(posedge clk_reg) begin
    reg_edge++;
    if (!rst_reg_n) begin
      reg_reset_age++;
      if (reg_reset_age == 3)
        reg_started = 1'b1;
    end else begin
      if (reg_reset_age > 0)
        reg_release_edge = reg_edge;
      reg_reset_age = 0;
    end

    if (reg_started) begin
      if (reg_ack && reg_reset_age >= 3)
        fail("reg_ack high while the register side is in reset");
      if (reg_ack && rst_reg_n && reg_edge - reg_release_edge < 2)
        fail("reg_ack high before the register side left reset");

      // four-phase rules, except in the edges where the reset is still being synchronized
      if (reg_reset_age == 0) begin
        if (reg_ack && !ack_before && !reg_req)
          fail("reg_ack rose without reg_req");
        if (!reg_ack && ack_before && reg_req)
          fail("reg_ack fell while reg_req was high");
        if (reg_ack && ack_before && !reg_write && reg_rdata !== rdata_before)
          fail("reg_rdata changed while reg_ack was high");
      end
    end
    ack_before   = reg_ack;
    rdata_before = reg_rdata;
  end

  // ==========================================================================
  // Pixel source
  // ==========================================================================
  always @(negedge clk_core) begin
    if (source_drop) begin
      pixel_queue.delete();
      source_drop = 1'b0;
      pix_valid   = 1'b0;
      pixel_taken = 1'b0;
    end
    if (source_park) begin
      parked    = 1'b1;
      pix_valid = 1'b1;
      pix_data  = park_word;
      pix_last  = 1'b0;
    end else if (parked || !pix_valid || pixel_taken) begin
      parked      = 1'b0;
      pixel_taken = 1'b0;
      if (pixel_queue.size() > 0) begin
        pixel_entry_t entry;

        entry      = pixel_queue.pop_front();
        pix_valid  = 1'b1;
        pix_data   = entry.word;
        pix_last   = entry.last;
        pixel_plan = entry.plan;
      end else begin
        pix_valid = 1'b0;
        pix_data  = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        pix_last  = 1'($urandom);
      end
    end
  end

  // ==========================================================================
  // Tile sink
  // ==========================================================================
  always @(negedge clk_core) begin
    sink_plan_t plan;

    plan = (expected_count > 0) ? expected_plan[expected_head] : sink_default;
    case (plan.kind)
      1: tile_ready = ($urandom_range(99) < plan.value);
      2: tile_ready = !((beat_index <= 1 || beat_index >= TILE_PIXELS - 2) && held_cycles < plan.value);
      3: begin
        if (burst_left == 0) begin
          burst_ready = !burst_ready;
          burst_left  = burst_ready ? $urandom_range(40, 1) : $urandom_range(plan.value, 1);
        end
        burst_left--;
        tile_ready = burst_ready;
      end
      default: tile_ready = 1'b1;
    endcase
  end

  // ==========================================================================
  // Register host
  // ==========================================================================
  function automatic bit core_side(input logic [5:0] address, input bit write);
    return address == ADDR_CTRL || address == ADDR_STATUS || (write && address == ADDR_TABLE_CMD);
  endfunction

  function automatic void access_begin(input bit write, input logic [5:0] address, input logic [31:0] wdata);
    if (!write)
      return;
    case (address)
      ADDR_CTRL: begin
        ctrl_write_pending = 1'b1;
        if (enable_state != int'(wdata[0]))
          enable_state = 2;
      end
      ADDR_STATUS:
        if (wdata[0]) begin
          status_clear_pending = 1'b1;
          if (code_error_state != 0)
            code_error_state = 2;
        end
      ADDR_TABLE_CMD:
        if (wdata == CMD_TABLE_WRITE || wdata == CMD_TABLE_READ) begin
          command_pending    = 1'b1;
          command_write      = (wdata == CMD_TABLE_WRITE);
          command_strict     = strict_commands;
          command_dip_seen   = 1'b0;
          command_table      = int'(select_model[9:8]);
          command_entry      = int'(select_model[7:0]);
          command_data       = {data_model[3], data_model[2], data_model[1], data_model[0]};
          command_data_known = select_known && data_known[0] && data_known[1] && data_known[2] && data_known[3];
          if (!select_known)
            fail("bench issued a table command with TABLE_SEL not known");
        end
      default: ;
    endcase
  endfunction

  function automatic void access_abandoned(input bit write, input logic [5:0] address, input logic [31:0] wdata);
    if (!write)
      return;
    case (address)
      ADDR_CTRL: begin
        ctrl_write_pending = 1'b0;
        enable_state       = 2;
      end
      ADDR_STATUS: begin
        status_clear_pending = 1'b0;
        if (wdata[0])
          code_error_state = 2;
      end
      ADDR_TABLE_SEL:
        select_known = 1'b0;
      ADDR_TABLE_DATA, ADDR_TABLE_DATA + 6'd1, ADDR_TABLE_DATA + 6'd2, ADDR_TABLE_DATA + 6'd3:
        data_known[address - ADDR_TABLE_DATA] = 1'b0;
      ADDR_TABLE_CMD:
        if (command_pending) begin
          command_pending = 1'b0;
          if (command_write)
            table_known[command_table][command_entry] = 1'b0;
          else
            for (int k = 0; k < 4; k++)
              data_known[k] = 1'b0;
        end
      default: ;
    endcase
  endfunction

  function automatic void check_read(input logic [5:0]  address,
                                     input logic [31:0] rdata,
                                     input longint      start_edge,
                                     input int          start_resets,
                                     input bit          start_in_reset);
    logic [31:0] expected;
    logic [31:0] mask;
    bit          steady;

    expected = 32'h0;
    mask     = 32'hFFFF_FFFF;
    steady   = (start_resets == core_reset_count) && rst_core_n && !start_in_reset;
    case (address)
      ADDR_ID:
        expected = ID_VALUE;
      ADDR_CTRL: begin
        expected = {31'h0, enable_state == 1};
        if (enable_state == 2 || ctrl_write_pending || start_resets != core_reset_count)
          mask = 32'hFFFF_FFFE;
      end
      ADDR_STATUS: begin
        expected = {30'h0, 1'b0, code_error_state == 1};
        if (code_error_state == 2 || status_clear_pending || start_resets != core_reset_count ||
            (code_error_state == 1 && reserved_edge + 16 > start_edge))
          mask[0] = 1'b0;
        if (start_edge >= core_reset_enter_edge && core_release_edge > core_reset_enter_edge &&
            start_resets == core_reset_count && rst_core_n && core_edge < core_release_edge + CLEAR_CYCLES)
          expected[1] = 1'b1;
        else if (!(steady && start_edge > core_release_edge + CLEAR_CYCLES + 8))
          mask[1] = 1'b0;
      end
      ADDR_TABLE_SEL: begin
        expected = {22'h0, select_model};
        mask     = select_known ? 32'h0000_03FF : 32'h0;
      end
      ADDR_TABLE_DATA, ADDR_TABLE_DATA + 6'd1, ADDR_TABLE_DATA + 6'd2, ADDR_TABLE_DATA + 6'd3: begin
        expected = data_model[address - ADDR_TABLE_DATA];
        if (!data_known[address - ADDR_TABLE_DATA])
          mask = 32'h0;
      end
      default:
        expected = 32'h0;
    endcase
    if (mask[1] && expected[1])
      clearing_checks++;
    if (mask != 0) begin
      read_checks++;
      if ((rdata & mask) !== (expected & mask))
        fail($sformatf("read of address 0x%02h: expected %08h got %08h (mask %08h)",
                       address, expected, rdata, mask));
    end
  endfunction

  function automatic void access_completed(input bit          write,
                                           input logic [5:0]  address,
                                           input logic [31:0] wdata,
                                           input logic [31:0] rdata,
                                           input longint      start_edge,
                                           input int          start_resets,
                                           input bit          start_in_reset);
    if (!write) begin
      check_read(address, rdata, start_edge, start_resets, start_in_reset);
      return;
    end
    case (address)
      ADDR_CTRL: begin
        ctrl_write_pending = 1'b0;
        enable_state       = (start_resets == core_reset_count || start_in_reset) ? int'(wdata[0]) : 2;
      end
      ADDR_STATUS:
        if (wdata[0]) begin
          status_clear_pending = 1'b0;
          code_error_state     = (reserved_edge + 16 > start_edge) ? 2 : 0;
        end
      ADDR_TABLE_SEL: begin
        select_model = wdata[9:0];
        select_known = 1'b1;
      end
      ADDR_TABLE_DATA, ADDR_TABLE_DATA + 6'd1, ADDR_TABLE_DATA + 6'd2, ADDR_TABLE_DATA + 6'd3: begin
        data_model[address - ADDR_TABLE_DATA] = wdata;
        data_known[address - ADDR_TABLE_DATA] = 1'b1;
      end
      ADDR_TABLE_CMD:
        if (command_pending) begin
          command_pending = 1'b0;
          if (command_write) begin
            if (!command_dip_seen) begin
              if (command_strict)
                fail("table write completed without a cycle of pix_ready low");
              golden_table[command_table][command_entry] = command_data;
              table_known[command_table][command_entry]  = command_data_known;
            end
          end else begin
            if (!command_dip_seen && command_strict)
              fail("table read completed without a cycle of pix_ready low");
            for (int k = 0; k < 4; k++) begin
              data_model[k] = golden_table[command_table][command_entry][32*k +: 32];
              data_known[k] = table_known[command_table][command_entry];
            end
          end
        end
      default: ;
    endcase
  endfunction

  // The host runs in one process, so the four-phase sequence is not expanded at every call.
  bit          request_write;
  logic [5:0]  request_address;
  logic [31:0] request_wdata;
  logic [31:0] result_rdata;
  bit          result_completed;
  int          requests_started;
  int          requests_finished;

  function automatic void reg_access_start(input bit write, input logic [5:0] address, input logic [31:0] wdata);
    request_write   = write;
    request_address = address;
    request_wdata   = wdata;
    requests_started++;
  endfunction

  task automatic reg_access_finish(output logic [31:0] rdata, output bit completed);
    wait (requests_finished == requests_started);
    rdata     = result_rdata;
    completed = result_completed;
  endtask

  task automatic reg_access(input  bit          write,
                            input  logic [5:0]  address,
                            input  logic [31:0] wdata,
                            output logic [31:0] rdata,
                            output bit          completed);
    reg_access_start(write, address, wdata);
    reg_access_finish(rdata, completed);
  endtask

  // The block samples the port at the rising clk_reg edge, so a host output that changes at that
  // edge races it. Host outputs change 0.4 ns after such an edge, as a real host's do.
  task automatic leave_reg_edge();
    real phase;

    phase = $realtime - REG_PHASE_NS - REG_PERIOD_NS / 2.0;
    phase = phase - REG_PERIOD_NS * $floor(phase / REG_PERIOD_NS + 0.5);
    if (phase > -0.001 && phase < 0.001)
      #(0.4);
  endtask

  // An access abandoned by a register reset returns completed = 0.
  task automatic host_access();
    bit          write;
    logic [5:0]  address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit          completed;
    longint      start_edge;
    int          start_resets;
    bit          start_in_reset;
    int          start_age;
    int          waited;

    write     = request_write;
    address   = request_address;
    wdata     = request_wdata;
    completed = 1'b0;
    rdata     = 32'h0;
    if (!rst_reg_n)
      wait (rst_reg_n);
    else if (!host_launch_now)
      @(negedge clk_reg);
    host_launch_now = 1'b0;
    leave_reg_edge();

    // request phase
    reg_write      = write;
    reg_addr       = address;
    reg_wdata      = wdata;
    reg_req        = 1'b1;
    start_edge     = core_edge;
    start_resets   = core_reset_count;
    start_in_reset = !rst_core_n || core_reset_age > 0;
    start_age      = core_reset_age;
    access_begin(write, address, wdata);
    waited = 0;
    forever begin
      @(posedge clk_reg);
      if (reg_ack) begin
        completed = 1'b1;
        rdata     = reg_rdata;
        break;
      end
      if (!rst_reg_n && !host_hold_in_reset)
        break;
      waited++;
      if (waited > ACK_TIMEOUT) begin
        fail($sformatf("no reg_ack for access to 0x%02h", address));
        break;
      end
    end

    // bookkeeping
    if (completed) begin
      if (core_side(address, write) && core_reset_age >= 3 && start_age >= 3)
        fail($sformatf("core-side access to 0x%02h completed while the core was in reset", address));
      access_completed(write, address, wdata, rdata, start_edge, start_resets, start_in_reset);
    end else
      access_abandoned(write, address, wdata);

    // release phase
    @(negedge clk_reg);
    reg_req = 1'b0;
    if (completed) begin
      waited = 0;
      forever begin
        @(posedge clk_reg);
        if (!reg_ack || !rst_reg_n)
          break;
        waited++;
        if (waited > ACK_TIMEOUT) begin
          fail($sformatf("reg_ack stayed high after access to 0x%02h", address));
          break;
        end
      end
      leave_reg_edge();
    end
    reg_addr  = 6'($urandom);
    reg_wdata = $urandom;
    reg_write = 1'($urandom);
    result_rdata     = rdata;
    result_completed = completed;
  endtask

  initial begin
    requests_started  = 0;
    requests_finished = 0;
    forever begin
      wait (requests_started != requests_finished);
      host_access();
      requests_finished++;
    end
  end

  task automatic reg_write_finish();
    logic [31:0] rdata;
    bit          completed;

    reg_access_finish(rdata, completed);
    if (!completed)
      fail($sformatf("write to 0x%02h was not completed", request_address));
  endtask

  task automatic reg_write_word(input logic [5:0] address, input logic [31:0] wdata);
    reg_access_start(1'b1, address, wdata);
    reg_write_finish();
  endtask

  task automatic reg_read_word(input logic [5:0] address, output logic [31:0] rdata);
    bit completed;

    reg_access(1'b0, address, 32'h0, rdata, completed);
    if (!completed)
      fail($sformatf("read of 0x%02h was not completed", address));
  endtask

  task automatic reg_read_check(input logic [5:0] address);
    logic [31:0] rdata;

    reg_read_word(address, rdata);
  endtask

  task automatic read_expect(input logic [5:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] rdata;

    reg_read_word(address, rdata);
    read_checks++;
    if ((rdata & mask) !== (expected & mask))
      fail($sformatf("read of address 0x%02h: expected %08h got %08h", address, expected & mask, rdata & mask));
  endtask

  task automatic load_entry(input int table_index, input int entry, input logic [127:0] value);
    reg_write_word(ADDR_TABLE_SEL, {22'h0, 2'(table_index), 8'(entry)});
    for (int k = 0; k < 4; k++)
      reg_write_word(ADDR_TABLE_DATA + 6'(k), value[32*k +: 32]);
    reg_write_word(ADDR_TABLE_CMD, CMD_TABLE_WRITE);
  endtask

  task automatic check_entry(input int table_index, input int entry);
    reg_write_word(ADDR_TABLE_SEL, {22'h0, 2'(table_index), 8'(entry)});
    reg_write_word(ADDR_TABLE_CMD, CMD_TABLE_READ);
    for (int k = 0; k < 4; k++)
      reg_read_check(ADDR_TABLE_DATA + 6'(k));
  endtask

  task automatic set_enable(input bit value);
    reg_write_word(ADDR_CTRL, {31'h0, value});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // A fork inside a task does not compile in the simulator's coverage build, so the reset tasks
  // run in the caller's process, count edges through the monitors' counters and leave the
  // register side of a double reset to a process of its own.
  longint core_reset_start_edge;
  bit     reg_pulse_request;

  function automatic void core_reset_assert();
    rst_core_n = 1'b0;
    resets_applied++;
    core_reset_start_edge = core_edge;
  endfunction

  task automatic core_reset_release(input int cycles);
    wait (core_edge >= core_reset_start_edge + cycles);
    #(core_period_ns * 0.2);
    rst_core_n = 1'b1;
  endtask

  task automatic core_reset_pulse(input int cycles, input bit drop);
    core_reset_assert();
    if (drop)
      drop_at_core_reset();
    core_reset_release(cycles);
  endtask

  task automatic reg_reset_pulse(input int cycles);
    rst_reg_n = 1'b0;
    resets_applied++;
    repeat (cycles) @(posedge clk_reg);
    #(0.4);
    rst_reg_n = 1'b1;
  endtask

  // register side of both resets
  initial
    forever begin
      wait (reg_pulse_request);
      repeat (REG_RESET_CYCLES) @(posedge clk_reg);
      #(0.4);
      rst_reg_n = 1'b1;
      repeat (BOTH_RESET_GAP - REG_RESET_CYCLES) @(posedge clk_reg);
      reg_pulse_request = 1'b0;
    end

  // Both resets at their minimum lengths, rst_core_n held until BOTH_RESET_GAP clk_reg cycles after rst_reg_n falls.
  task automatic both_reset_pulse(input real core_skew_ns, input bit drop);
    rst_reg_n = 1'b0;
    resets_applied++;
    reg_pulse_request = 1'b1;
    if (core_skew_ns > 0.0)
      #(core_skew_ns);
    rst_core_n = 1'b0;
    #0.01;
    core_reset_start_edge = core_edge;
    if (drop)
      drop_at_core_reset();

    wait (core_edge >= core_reset_start_edge + CORE_RESET_CYCLES && !reg_pulse_request);
    #(core_period_ns * 0.2);
    rst_core_n = 1'b1;
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================
  typedef struct {
    logic [2:0]   mode;
    logic [15:0]  opacity;
    logic [7:0]   mask;
    logic [3:0]   colour_control;
    logic [127:0] tint;
    int           vary;
  } object_t;

  pixel_entry_t build [$];
  int           recent [$];
  int           filler_address;
  int           loaded_entries [4][$];
  sink_plan_t   ready_always;
  int           tiles_sent;

  function automatic logic [127:0] random_tint();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [15:0] corner_value(input int percent);
    if ($urandom_range(99) >= percent)
      return 16'($urandom);
    case ($urandom_range(6))
      0:       return 16'h0000;
      1:       return 16'h0001;
      2:       return 16'h7FFF;
      3:       return 16'h8000;
      4:       return 16'hFFFE;
      5:       return 16'hFFFF;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic logic [127:0] corner_tint(input int percent);
    logic [127:0] tint;

    for (int c = 0; c < CHANNELS; c++)
      tint[16*c +: 16] = corner_value(percent);
    return tint;
  endfunction

  function automatic bit recent_has(input int address);
    foreach (recent[i])
      if (recent[i] == address)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void put_raw(input logic [167:0] word);
    pixel_entry_t entry;

    entry.word = word;
    entry.last = 1'b0;
    entry.plan = ready_always;
    build.push_back(entry);
    recent.push_back(int'(word[167:159]));
    if (recent.size() > REUSE_DISTANCE)
      void'(recent.pop_front());
  endfunction

  function automatic int free_address(input int avoid);
    int address;

    address = filler_address;
    while (recent_has(address) || address == avoid)
      address = (address + 173) % TILE_PIXELS;
    filler_address = (address + 173) % TILE_PIXELS;
    return address;
  endfunction

  // An untouched pixel keeps the reuse distance when an object returns to a recent address.
  function automatic void put_filler(input int avoid);
    int address;

    address = free_address(avoid);
    put_raw(pixel_word(random_tint(), 16'($urandom), 3'($urandom_range(4)), 8'h00, 4'd1, 9'(address)));
  endfunction

  function automatic void put_pixel(input logic [167:0] word);
    while (recent_has(int'(word[167:159])))
      put_filler(int'(word[167:159]));
    put_raw(word);
  endfunction

  function automatic void send_tile(input sink_plan_t plan);
    if (build.size() == 0)
      return;
    build[build.size() - 1].last = 1'b1;
    build[build.size() - 1].plan = plan;
    foreach (build[i])
      pixel_queue.push_back(build[i]);
    build.delete();
    tiles_sent++;
  endfunction

  function automatic int pick_entry(input int table_index);
    if (loaded_entries[table_index].size() == 0)
      return -1;
    return loaded_entries[table_index][$urandom_range(loaded_entries[table_index].size() - 1)];
  endfunction

  function automatic object_t random_object(input int reserved_percent, input int corner_percent);
    object_t object;
    int      conversion;

    object.mode           = 3'($urandom_range(4));
    object.opacity        = ($urandom_range(3) == 0) ? 16'hFFFF : corner_value(corner_percent);
    object.mask           = 8'($urandom);
    conversion            = ($urandom_range(3) == 0) ? $urandom_range(4, 1) : 0;
    if (conversion != 0 && loaded_entries[conversion - 1].size() == 0)
      conversion = 0;
    object.colour_control = 4'(3 * conversion + $urandom_range(2));
    object.tint           = corner_tint(corner_percent);
    object.vary           = $urandom_range(2);
    if ($urandom_range(99) < reserved_percent) begin
      if ($urandom_range(1) == 0)
        object.mode = 3'($urandom_range(7, 5));
      else
        object.colour_control = 4'd15;
    end
    return object;
  endfunction

  function automatic logic [167:0] object_pixel(input object_t object, input int address);
    logic [127:0] tint;
    int           conversion;
    int           entry;

    tint = object.tint;
    if (object.vary == 1)
      tint = tint ^ {$urandom, $urandom, $urandom, $urandom} & {CHANNELS{16'h00FF}};
    else if (object.vary == 2)
      tint = random_tint();
    conversion = int'(object.colour_control) / 3;
    if (object.colour_control != 4'd15 && object.mode <= 3'd4 && conversion != 0) begin
      entry = pick_entry(conversion - 1);
      tint[15:8] = 8'(entry);
    end
    return pixel_word(tint, object.opacity, object.mode, object.mask, object.colour_control, 9'(address));
  endfunction

  function automatic void put_rect(input object_t object, input int x0, input int y0, input int width, input int height);
    for (int y = y0; y < y0 + height && y < 16; y++)
      for (int x = x0; x < x0 + width && x < 32; x++)
        put_pixel(object_pixel(object, y * 32 + x));
  endfunction

  function automatic void put_random_rect(input int reserved_percent, input int corner_percent);
    put_rect(random_object(reserved_percent, corner_percent), $urandom_range(31), $urandom_range(15),
             $urandom_range(32, 4), $urandom_range(16, 2));
  endfunction

  function automatic void put_background(input int corner_percent);
    for (int p = 0; p < TILE_PIXELS; p++)
      put_pixel(pixel_word(corner_tint(corner_percent), 16'hFFFF, 3'd0, 8'hFF, 4'd0, 9'(p)));
  endfunction

  // Last pixels on words 0 and 1, in the given order of the two words.
  function automatic void put_first_words(input bit last_on_word_zero);
    object_t object;

    object = random_object(0, 20);
    if (last_on_word_zero) begin
      put_rect(object, 4, 0, 4, 1);
      put_rect(object, 0, 0, 4, 1);
    end else
      put_rect(object, 0, 0, 8, 1);
  endfunction

  function automatic void put_untouched_pixel();
    put_raw(pixel_word(random_tint(), 16'hFFFF, 3'd0, 8'h00, 4'd1, 9'(free_address(-1))));
  endfunction

  task automatic wait_tiles_done(input int limit_cycles);
    int cycles;

    cycles = 0;
    while (pixel_queue.size() > 0 || pix_valid || expected_count > 0 || tile_open) begin
      @(posedge clk_core);
      cycles++;
      if (cycles > limit_cycles) begin
        fail($sformatf("tiles not finished after %0d cycles (queue %0d, outstanding %0d, beat %0d)",
                       limit_cycles, pixel_queue.size(), expected_count, beat_index));
        return;
      end
    end
    repeat (4) @(posedge clk_core);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  // Clear the address history before the queue is dropped, not after it. A tile queued between the
  // drop and a later clear would be followed by one built with no record of its last addresses.
  task automatic drop_source();
    build.delete();
    recent.delete();
    source_drop = 1'b1;
    @(negedge clk_core);
    @(negedge clk_core);
  endtask

  // Reset lands at the age of three sampled edges, so the source drops the lost tile then.
  task automatic drop_at_core_reset();
    wait (core_reset_age >= 3);
    drop_source();
  endtask

  // ==========================================================================
  // Power-up and tables
  // ==========================================================================
  // power-up release
  initial begin
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    #(0.4);
    rst_reg_n = 1'b1;
  end

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    while ($realtime < REG_PHASE_NS + BOTH_RESET_GAP * REG_PERIOD_NS)
      @(posedge clk_core);
    #(core_period_ns * 0.2);
    rst_core_n = 1'b1;
  end

  task automatic power_up();
    wait (rst_reg_n && rst_core_n);
    wait_core_cycles(4);
  endtask

  function automatic logic [127:0] entry_value(input int table_index, input int entry, input logic [7:0] zero_mask);
    logic [127:0] value;

    value = random_tint();
    for (int c = 0; c < CHANNELS; c++)
      if (zero_mask[c])
        value[16*c +: 16] = 16'h0000;
      else if (value[16*c +: 16] == 16'h0000)
        value[16*c +: 16] = 16'h0101 * (c + 1);
    return value;
  endfunction

  task automatic load_tables(input int entries_per_table);
    for (int t = 0; t < 4; t++)
      for (int i = 0; i < entries_per_table; i++) begin
        int entry;

        entry = (i == 0) ? 0 : (i == 1) ? 255 : $urandom_range(199, 1);
        if (table_known[t][entry])
          continue;
        load_entry(t, entry, entry_value(t, entry, (i < 2) ? 8'($urandom) : 8'h00));
        loaded_entries[t].push_back(entry);
      end
  endtask

  `include "cmp_tb_tests.svh"

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin
    errors             = 0;
    core_edge          = 0;
    reg_edge           = 0;
    core_started       = 1'b0;
    core_reset_age     = 0;
    core_reset_count   = 0;
    core_release_edge  = 0;
    core_reset_enter_edge = 0;
    reg_started        = 1'b0;
    reg_reset_age      = 0;
    reg_release_edge   = 0;
    enable_state       = 0;
    code_error_state   = 0;
    reserved_edge      = -1000;
    select_model       = '0;
    select_known       = 1'b0;
    ctrl_write_pending = 1'b0;
    status_clear_pending = 1'b0;
    command_pending    = 1'b0;
    strict_commands    = 1'b0;
    expected_head      = 0;
    expected_count     = 0;
    beat_index         = 0;
    held_cycles        = 0;
    tile_stalled       = 1'b0;
    pixels_accepted    = 0;
    beats_checked      = 0;
    tiles_flushed      = 0;
    tiles_checked      = 0;
    tiles_lost         = 0;
    read_checks        = 0;
    resets_applied     = 0;
    tile_open          = 1'b0;
    tile_pixel_count   = 0;
    have_last_edge     = 1'b0;
    last_pixel_edge    = 0;
    tile_stall_cycles  = 0;
    inner_stall_cycles = 0;
    last_accepted      = 1'b0;
    reserved_pixels    = 0;
    pixel_taken        = 1'b0;
    source_drop        = 1'b0;
    source_park        = 1'b0;
    parked             = 1'b0;
    park_word          = '0;
    clearing_checks    = 0;
    burst_left         = 0;
    burst_ready        = 1'b0;
    host_launch_now    = 1'b0;
    host_hold_in_reset = 1'b0;
    filler_address     = 0;
    tiles_sent         = 0;
    ready_always       = '{kind: 0, value: 0};
    sink_default       = ready_always;
    pixel_plan         = ready_always;
    ack_before         = 1'b0;
    rdata_before       = '0;
    converted_zero_cases = '{0, 0};
    for (int k = 0; k < 4; k++) begin
      data_model[k] = '0;
      data_known[k] = 1'b0;
    end
    for (int t = 0; t < 4; t++)
      for (int e = 0; e < 256; e++) begin
        golden_table[t][e] = '0;
        table_known[t][e]  = 1'b0;
      end
    for (int m = 0; m < 8; m++)
      for (int s = 0; s < 3; s++)
        mode_state_count[m][s] = 0;
    for (int cc = 0; cc < 16; cc++)
      colour_control_count[cc] = 0;
    clear_golden_planes();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d", test_name, seed);

    power_up();
    run_test();
    finish_run();
  end

  initial begin
    #1;
    case (test_name)
      "workload":     watchdog_ns = 60_000.0;
      "backpressure": watchdog_ns = 60_000.0;
      "blend":        watchdog_ns = 60_000.0;
      "convert":      watchdog_ns = 80_000.0;
      "core_reset":   watchdog_ns = 120_000.0;
      "reg_reset":    watchdog_ns = 80_000.0;
      "both_resets":  watchdog_ns = 120_000.0;
      default:        watchdog_ns = 60_000.0;
    endcase
    #(watchdog_ns);
    fail($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  task automatic finish_run();
    $display("pixels %0d  tiles flushed %0d checked %0d lost %0d  beats %0d  register reads checked %0d  resets %0d",
             pixels_accepted, tiles_flushed, tiles_checked, tiles_lost, beats_checked, read_checks, resets_applied);
    if (beats_checked != longint'(tiles_checked) * TILE_PIXELS && tiles_lost == 0)
      fail("beat count does not match the checked tiles");
    if (errors == 0)
      $display("BENCH PASS");
    else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
