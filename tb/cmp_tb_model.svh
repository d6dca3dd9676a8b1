// ----------------------------------------------------------------------------
// cmp_tb_model.svh  Reference arithmetic and overprint rules
// ----------------------------------------------------------------------------

// ============================================================================
// Pixel word
// ============================================================================
typedef struct {
  logic [127:0] tint;
  logic [15:0]  opacity;
  logic [2:0]   mode;
  logic [7:0]   mask;
  int           conversion;
  int           state;
  logic [8:0]   address;
  bit           reserved;
} pixel_fields_t;

function automatic logic [167:0] pixel_word(input logic [127:0] tint,
                                            input logic [15:0]  opacity,
                                            input logic [2:0]   mode,
                                            input logic [7:0]   mask,
                                            input logic [3:0]   colour_control,
                                            input logic [8:0]   address);
  return {address, colour_control, mask, mode, opacity, tint};
endfunction

function automatic pixel_fields_t decode_pixel(input logic [167:0] word);
  pixel_fields_t fields;
  logic [3:0]    colour_control;

  fields.tint     = word[127:0];
  fields.opacity  = word[143:128];
  fields.mode     = word[146:144];
  fields.mask     = word[154:147];
  colour_control  = word[158:155];
  fields.address  = word[167:159];
  fields.reserved = (word[146:144] > 3'd4) || (colour_control == 4'd15);

  // reserved codes
  if (fields.reserved) begin
    fields.mode       = 3'd0;
    fields.conversion = 0;
    fields.state      = 0;
  end else begin
    fields.conversion = int'(colour_control) / 3;
    fields.state      = int'(colour_control) % 3;
  end
  return fields;
endfunction

// ============================================================================
// Arithmetic
// ============================================================================
function automatic logic [15:0] mul16(input logic [15:0] x, input logic [15:0] y);
  logic [63:0] t;

  t = 64'(x) * 64'(y) + 64'd32768;
  return 16'((t + (t >> 16)) >> 16);
endfunction

function automatic logic [15:0] blend(input logic [2:0]  mode,
                                      input logic [15:0] s,
                                      input logic [15:0] d);
  case (mode)
    3'd1:    return 16'(32'(s) + 32'(d) - 32'(mul16(s, d)));
    3'd2:    return mul16(s, d);
    3'd3:    return (s > d) ? s : d;
    3'd4:    return (s < d) ? s : d;
    default: return s;
  endcase
endfunction

function automatic logic [15:0] apply_opacity(input logic [15:0] a,
                                              input logic [15:0] b,
                                              input logic [15:0] d);
  if (b >= d)
    return d + mul16(a, b - d);
  return d - mul16(a, d - b);
endfunction

function automatic logic [15:0] lane_result(input int          channel,
                                            input logic [2:0]  mode,
                                            input logic [15:0] a,
                                            input logic [15:0] s,
                                            input logic [15:0] d);
  if (channel >= BLEND_CHANNELS)
    return s;
  return apply_opacity(a, blend(mode, s, d), d);
endfunction
