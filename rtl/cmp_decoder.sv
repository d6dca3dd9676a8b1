// ----------------------------------------------------------------------------
// cmp_decoder.sv  Input register, overprint rules and lane copies
// ----------------------------------------------------------------------------

module cmp_decoder (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  rst_early,
  input  logic                  scan_en,

  input  logic                  pix_valid,
  input  logic [167:0]          pix_data,
  input  logic                  pix_last,
  output logic                  pix_ready,
  output logic                  accept,

  input  logic                  enable,
  input  logic                  clearing,
  input  logic                  flush_busy,
  input  logic                  table_request,
  output logic                  table_slot,

  output logic                  e0_valid,
  output logic                  e0_last,
  output logic [8:0]            e0_address,
  output logic [3:0]            e0_table_select,

  output logic [7:0]            e1_valid,
  output logic [7:0][1:0]       e1_action,
  output logic [7:0][2:0]       e1_mode,
  output logic [7:0][15:0]      e1_opacity,
  output logic [7:0][15:0]      e1_own_tint,
  output logic [7:0]            e1_convert,
  output logic [7:0][1:0]       e1_slot,
  output logic                  e1_code_error
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam logic [1:0] ACTION_UNTOUCHED = 2'd0;
  localparam logic [1:0] ACTION_PAINT     = 2'd1;
  localparam logic [1:0] ACTION_KNOCKOUT  = 2'd2;
  localparam logic [1:0] ACTION_NONZERO   = 2'd3;

  localparam logic [2:0] MODE_NORMAL      = 3'd0;
  localparam logic [2:0] MODE_LIGHTEN     = 3'd4;

  localparam logic [3:0] COLOUR_RESERVED  = 4'd15;

  // --------------------------------------------------------------------------
  // Pixel handshake and command slot
  // --------------------------------------------------------------------------

  logic input_valid;
  logic input_last;
  logic slot_next;
  logic ready_next;

  assign accept    = pix_valid & pix_ready;
  assign slot_next = table_request & ~table_slot;

  // pix_ready falls at the edge that takes the tile's last pixel, and stays
  // low through the cycle in which that pixel sits in the input register,
  // before the flush reports itself busy.
  assign ready_next = enable
                    & ~clearing
                    & ~flush_busy
                    & ~(input_valid & input_last)
                    & ~(accept & pix_last)
                    & ~slot_next;

  logic ready_held;

  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      ready_held <= 1'b0;
    end else begin
      ready_held <= ready_next;
    end
  end

  // The second reset stage also masks the port at once, so that no pixel is
  // taken at the edge where the third stage puts the logic into reset.
  assign pix_ready = ready_held & ~rst_early;

  always_ff @(posedge clk) begin
    if (rst) begin
      table_slot <= 1'b0;
    end else begin
      table_slot <= slot_next;
    end
  end

  // --------------------------------------------------------------------------
  // E0  Input register
  // --------------------------------------------------------------------------

  logic         input_clk;
  logic [167:0] input_data;

  cmp_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge input_clk) begin
    input_data <= pix_data;
    input_last <= pix_last;
  end

  // --------------------------------------------------------------------------
  // Field decode and sanitising
  // --------------------------------------------------------------------------

  logic [15:0] opacity;
  logic [2:0]  mode_code;
  logic [7:0]  paint_mask;
  logic [3:0]  colour;
  logic [8:0]  address;
  logic        mode_reserved;
  logic        colour_reserved;
  logic        reserved;
  logic [2:0]  mode;
  logic [2:0]  colour_conversion;
  logic [1:0]  colour_overprint;
  logic [2:0]  conversion;
  logic [1:0]  overprint;

  assign opacity    = input_data[143:128];
  assign mode_code  = input_data[146:144];
  assign paint_mask = input_data[154:147];
  assign colour     = input_data[158:155];
  assign address    = input_data[167:159];

  assign mode_reserved   = mode_code > MODE_LIGHTEN;
  assign colour_reserved = colour == COLOUR_RESERVED;
  assign reserved        = mode_reserved | colour_reserved;

  // Colour control is 3 * conversion + overprint state
  always_comb begin
    case (colour)
      4'd0:    {colour_conversion, colour_overprint} = {3'd0, 2'd0};
      4'd1:    {colour_conversion, colour_overprint} = {3'd0, 2'd1};
      4'd2:    {colour_conversion, colour_overprint} = {3'd0, 2'd2};
      4'd3:    {colour_conversion, colour_overprint} = {3'd1, 2'd0};
      4'd4:    {colour_conversion, colour_overprint} = {3'd1, 2'd1};
      4'd5:    {colour_conversion, colour_overprint} = {3'd1, 2'd2};
      4'd6:    {colour_conversion, colour_overprint} = {3'd2, 2'd0};
      4'd7:    {colour_conversion, colour_overprint} = {3'd2, 2'd1};
      4'd8:    {colour_conversion, colour_overprint} = {3'd2, 2'd2};
      4'd9:    {colour_conversion, colour_overprint} = {3'd3, 2'd0};
      4'd10:   {colour_conversion, colour_overprint} = {3'd3, 2'd1};
      4'd11:   {colour_conversion, colour_overprint} = {3'd3, 2'd2};
      4'd12:   {colour_conversion, colour_overprint} = {3'd4, 2'd0};
      4'd13:   {colour_conversion, colour_overprint} = {3'd4, 2'd1};
      4'd14:   {colour_conversion, colour_overprint} = {3'd4, 2'd2};
      default: {colour_conversion, colour_overprint} = {3'd0, 2'd0};
    endcase
  end

  // Either reserved code replaces mode, conversion and overprint state
  assign mode       = reserved ? MODE_NORMAL : mode_code;
  assign conversion = reserved ? 3'd0 : colour_conversion;
  assign overprint  = reserved ? 2'd0 : colour_overprint;

  assign e0_valid   = input_valid;
  assign e0_last    = input_last;
  assign e0_address = address;

  for (genvar t = 0; t < 4; t++) begin : g_table_select
    assign e0_table_select[t] = input_valid && conversion == 3'(t + 1);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      e1_code_error <= 1'b0;
    end else begin
      e1_code_error <= input_valid & reserved;
    end
  end

  // --------------------------------------------------------------------------
  // E1  Per-lane copies
  // --------------------------------------------------------------------------

  // Each lane takes its own registers here, kept apart in synthesis, because
  // opacity and mode fan out to sixteen multipliers.
  for (genvar c = 0; c < 8; c++) begin : g_lane
    logic        lane_clk;
    logic        lane_valid;
    logic [1:0]  lane_action;
    logic [1:0]  action;
    logic [2:0]  lane_mode;
    logic [15:0] lane_opacity;
    logic [15:0] lane_own_tint;
    logic        lane_convert;
    logic [1:0]  lane_slot;

    always_comb begin
      case (overprint)
        2'd1:    action = paint_mask[c] ? ACTION_PAINT   : ACTION_UNTOUCHED;
        2'd2:    action = paint_mask[c] ? ACTION_NONZERO : ACTION_UNTOUCHED;
        default: action = paint_mask[c] ? ACTION_PAINT   : ACTION_KNOCKOUT;
      endcase
    end

    cmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (input_valid),
      .test_enable (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        lane_valid <= 1'b0;
      end else begin
        lane_valid <= input_valid;
      end
    end

    always_ff @(posedge lane_clk) begin
      lane_action   <= action;
      lane_mode     <= mode;
      lane_opacity  <= opacity;
      lane_own_tint <= input_data[16*c +: 16];
      lane_convert  <= conversion != 3'd0;
      lane_slot     <= address[1:0];
    end

    assign e1_valid[c]    = lane_valid;
    assign e1_action[c]   = lane_action;
    assign e1_mode[c]     = lane_mode;
    assign e1_opacity[c]  = lane_opacity;
    assign e1_own_tint[c] = lane_own_tint;
    assign e1_convert[c]  = lane_convert;
    assign e1_slot[c]     = lane_slot;
  end

endmodule
