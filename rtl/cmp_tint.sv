// ----------------------------------------------------------------------------
// cmp_tint.sv  Tint tables, port mux and table select
// ----------------------------------------------------------------------------

module cmp_tint (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             accept,
  input  logic [7:0]       pix_entry,
  input  logic [3:0]       pix_colour,

  input  logic             table_slot,
  input  logic [1:0]       command_table,
  input  logic [7:0]       command_entry,
  input  logic             command_write,
  input  logic [127:0]     command_data,

  input  logic [3:0]       e0_table_select,
  output logic [7:0][15:0] e1_table_tint
);

  // --------------------------------------------------------------------------
  // E0  Table port from the pixel input or the command
  // --------------------------------------------------------------------------

  logic [3:0]   pix_table;
  logic [3:0]   table_enable;
  logic         table_write;
  logic [7:0]   table_address;
  logic [127:0] table_data [4];

  // Conversion 1..4 of the colour control names table 0..3
  assign pix_table[0] = pix_colour == 4'd3  || pix_colour == 4'd4  || pix_colour == 4'd5;
  assign pix_table[1] = pix_colour == 4'd6  || pix_colour == 4'd7  || pix_colour == 4'd8;
  assign pix_table[2] = pix_colour == 4'd9  || pix_colour == 4'd10 || pix_colour == 4'd11;
  assign pix_table[3] = pix_colour == 4'd12 || pix_colour == 4'd13 || pix_colour == 4'd14;

  assign table_write   = table_slot & command_write;
  assign table_address = table_slot ? command_entry : pix_entry;

  for (genvar t = 0; t < 4; t++) begin : g_table
    assign table_enable[t] = table_slot ? command_table == 2'(t) : accept & pix_table[t];

    cmp_table_ram u_ram (
      .clk        (clk),
      .enable     (table_enable[t]),
      .write      (table_write),
      .address    (table_address),
      .write_data (command_data),
      .read_data  (table_data[t])
    );
  end

  // --------------------------------------------------------------------------
  // E1  Table select and data register
  // --------------------------------------------------------------------------

  logic [3:0]   readback_select;
  logic [3:0]   select;
  logic         load;
  logic [127:0] selected;

  // A table read command borrows the select in the cycle after its slot,
  // when the input register is empty, so its data lands in the same register.
  always_ff @(posedge clk) begin
    if (rst) begin
      readback_select <= 4'd0;
    end else if (table_slot && !command_write) begin
      readback_select <= 4'b0001 << command_table;
    end else begin
      readback_select <= 4'd0;
    end
  end

  assign select = e0_table_select | readback_select;
  assign load   = |select;

  always_comb begin
    selected = '0;
    for (int t = 0; t < 4; t++) begin
      selected = selected | (table_data[t] & {128{select[t]}});
    end
  end

  // One register per pair of lanes
  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic        pair_clk;
    logic [31:0] pair_tint;

    cmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      pair_tint <= selected[32*p +: 32];
    end

    assign e1_table_tint[2*p]     = pair_tint[15:0];
    assign e1_table_tint[2*p + 1] = pair_tint[31:16];
  end

endmodule
