// ----------------------------------------------------------------------------
// cmp_lane.sv  Blend and opacity datapath of one channel
// ----------------------------------------------------------------------------

module cmp_lane #(
  parameter bit BLEND = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        e1_valid,
  input  logic [1:0]  e1_action,
  input  logic [2:0]  e1_mode,
  input  logic [15:0] e1_opacity,
  input  logic [15:0] e1_own_tint,
  input  logic        e1_convert,
  input  logic [15:0] e1_table_tint,
  input  logic [1:0]  e1_slot,
  input  logic [63:0] e1_plane_word,
  output logic        e8_write,
  output logic [15:0] e8_data
);

  // --------------------------------------------------------------------------
  // Codes
  // --------------------------------------------------------------------------

  localparam logic [1:0]  ACTION_UNTOUCHED = 2'd0;
  localparam logic [1:0]  ACTION_KNOCKOUT  = 2'd2;
  localparam logic [1:0]  ACTION_NONZERO   = 2'd3;

  localparam logic [2:0]  MODE_MULTIPLY    = 3'd1;
  localparam logic [2:0]  MODE_SCREEN      = 3'd2;
  localparam logic [2:0]  MODE_DARKEN      = 3'd3;
  localparam logic [2:0]  MODE_LIGHTEN     = 3'd4;

  localparam logic [31:0] ROUNDING         = 32'd32768;

  // --------------------------------------------------------------------------
  // Stage valid bits and clock gates
  // --------------------------------------------------------------------------

  logic [7:2] stage_valid;
  logic [8:2] gate_enable;
  logic [8:2] gated_clk;

  assign gate_enable = {stage_valid, e1_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:2], e1_valid};
    end
  end

  // The registers captured at edge Ek are clocked only when stage k-1 holds a pixel.
  for (genvar k = 2; k <= 8; k++) begin : g_gate
    cmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (gate_enable[k]),
      .test_enable (scan_en),
      .gated_clk   (gated_clk[k])
    );
  end

  // --------------------------------------------------------------------------
  // E2  Source tint, action and s == 0 flag
  // --------------------------------------------------------------------------

  logic [15:0] tint1;
  logic [15:0] tint2;
  logic        tint_zero2;
  logic [1:0]  action2;

  assign tint1 = e1_convert ? e1_table_tint : e1_own_tint;

  always_ff @(posedge gated_clk[2]) begin
    tint2      <= tint1;
    tint_zero2 <= tint1 == 16'd0;
    action2    <= e1_action;
  end

  // --------------------------------------------------------------------------
  // E3 to E7  Action and flag carried along
  // --------------------------------------------------------------------------

  logic [1:0]  action3;
  logic [1:0]  action4;
  logic [1:0]  action5;
  logic [1:0]  action6;
  logic [1:0]  action7;
  logic        tint_zero3;
  logic        tint_zero4;
  logic        tint_zero5;
  logic        tint_zero6;
  logic        tint_zero7;

  always_ff @(posedge gated_clk[3]) begin
    action3    <= action2;
    tint_zero3 <= tint_zero2;
  end

  always_ff @(posedge gated_clk[4]) begin
    action4    <= action3;
    tint_zero4 <= tint_zero3;
  end

  always_ff @(posedge gated_clk[5]) begin
    action5    <= action4;
    tint_zero5 <= tint_zero4;
  end

  always_ff @(posedge gated_clk[6]) begin
    action6    <= action5;
    tint_zero6 <= tint_zero5;
  end

  always_ff @(posedge gated_clk[7]) begin
    action7    <= action6;
    tint_zero7 <= tint_zero6;
  end

  // --------------------------------------------------------------------------
  // Result of stage 7
  // --------------------------------------------------------------------------

  logic [15:0] result7;

  if (BLEND) begin : g_blend

    // E2  Plane value, mode and opacity
    logic [15:0] plane1;
    logic [15:0] plane2;
    logic [2:0]  mode2;
    logic [15:0] opacity2;

    assign plane1 = e1_plane_word[{e1_slot, 4'd0} +: 16];

    always_ff @(posedge gated_clk[2]) begin
      plane2   <= plane1;
      mode2    <= e1_mode;
      opacity2 <= e1_opacity;
    end

    // E3  Partial products of s * d
    logic [23:0] blend_low3;
    logic [23:0] blend_high3;
    logic [15:0] tint3;
    logic [15:0] plane3;
    logic [2:0]  mode3;
    logic [15:0] opacity3;

    always_ff @(posedge gated_clk[3]) begin
      blend_low3  <= tint2 * plane2[7:0];
      blend_high3 <= tint2 * plane2[15:8];
      tint3       <= tint2;
      plane3      <= plane2;
      mode3       <= mode2;
      opacity3    <= opacity2;
    end

    // E4  Rounded s * d
    logic [31:0] blend_sum3;
    logic [31:0] blend_round3;
    logic [15:0] product4;
    logic [15:0] tint4;
    logic [15:0] plane4;
    logic [2:0]  mode4;
    logic [15:0] opacity4;

    assign blend_sum3   = 32'(blend_low3) + {blend_high3, 8'd0} + ROUNDING;
    assign blend_round3 = blend_sum3 + {16'd0, blend_sum3[31:16]};

    always_ff @(posedge gated_clk[4]) begin
      product4 <= blend_round3[31:16];
      tint4    <= tint3;
      plane4   <= plane3;
      mode4    <= mode3;
      opacity4 <= opacity3;
    end

    // E5  Magnitude and sign of B - d
    // B is never formed. B - d is taken per mode from s, d and s * d, which
    // keeps one subtract and a select in the stage instead of two carry chains.
    logic [16:0] tint_minus_plane4;
    logic [15:0] plane_minus_tint4;
    logic [15:0] tint_minus_product4;
    logic [15:0] plane_minus_product4;
    logic        tint_below4;
    logic [15:0] difference4;
    logic        negative4;
    logic [15:0] difference5;
    logic        negative5;
    logic [15:0] plane5;
    logic [15:0] opacity5;

    assign tint_minus_plane4    = {1'b0, tint4} - {1'b0, plane4};
    assign plane_minus_tint4    = plane4 - tint4;
    assign tint_minus_product4  = tint4 - product4;
    assign plane_minus_product4 = plane4 - product4;
    assign tint_below4          = tint_minus_plane4[16];

    always_comb begin
      case (mode4)
        MODE_MULTIPLY: begin
          difference4 = tint_minus_product4;
          negative4   = 1'b0;
        end
        MODE_SCREEN: begin
          difference4 = plane_minus_product4;
          negative4   = 1'b1;
        end
        MODE_DARKEN: begin
          difference4 = tint_below4 ? 16'd0 : tint_minus_plane4[15:0];
          negative4   = 1'b0;
        end
        MODE_LIGHTEN: begin
          difference4 = tint_below4 ? plane_minus_tint4 : 16'd0;
          negative4   = 1'b1;
        end
        default: begin
          difference4 = tint_below4 ? plane_minus_tint4 : tint_minus_plane4[15:0];
          negative4   = tint_below4;
        end
      endcase
    end

    always_ff @(posedge gated_clk[5]) begin
      difference5 <= difference4;
      negative5   <= negative4;
      plane5      <= plane4;
      opacity5    <= opacity4;
    end

    // E6  Partial products of a * |B - d|
    logic [23:0] scaled_low6;
    logic [23:0] scaled_high6;
    logic        negative6;
    logic [15:0] plane6;

    always_ff @(posedge gated_clk[6]) begin
      scaled_low6  <= opacity5 * difference5[7:0];
      scaled_high6 <= opacity5 * difference5[15:8];
      negative6    <= negative5;
      plane6       <= plane5;
    end

    // E7  Rounded a * |B - d|
    logic [31:0] scaled_sum6;
    logic [31:0] scaled_round6;
    logic [15:0] scaled7;
    logic        negative7;
    logic [15:0] plane7;

    assign scaled_sum6   = 32'(scaled_low6) + {scaled_high6, 8'd0} + ROUNDING;
    assign scaled_round6 = scaled_sum6 + {16'd0, scaled_sum6[31:16]};

    always_ff @(posedge gated_clk[7]) begin
      scaled7   <= scaled_round6[31:16];
      negative7 <= negative6;
      plane7    <= plane6;
    end

    // d plus or minus the product
    assign result7 = negative7 ? plane7 - scaled7 : plane7 + scaled7;

  end else begin : g_paint

    // s carried to the result select
    logic [15:0] tint3;
    logic [15:0] tint4;
    logic [15:0] tint5;
    logic [15:0] tint6;
    logic [15:0] tint7;

    always_ff @(posedge gated_clk[3]) begin
      tint3 <= tint2;
    end

    always_ff @(posedge gated_clk[4]) begin
      tint4 <= tint3;
    end

    always_ff @(posedge gated_clk[5]) begin
      tint5 <= tint4;
    end

    always_ff @(posedge gated_clk[6]) begin
      tint6 <= tint5;
    end

    always_ff @(posedge gated_clk[7]) begin
      tint7 <= tint6;
    end

    assign result7 = tint7;

  end

  // --------------------------------------------------------------------------
  // E8  Action select
  // --------------------------------------------------------------------------

  logic write7;
  logic knockout7;

  assign write7    = action7 != ACTION_UNTOUCHED && !(action7 == ACTION_NONZERO && tint_zero7);
  assign knockout7 = action7 == ACTION_KNOCKOUT;

  always_ff @(posedge clk) begin
    if (rst) begin
      e8_write <= 1'b0;
    end else begin
      e8_write <= stage_valid[7] & write7;
    end
  end

  always_ff @(posedge gated_clk[8]) begin
    e8_data <= knockout7 ? 16'd0 : result7;
  end

endmodule
