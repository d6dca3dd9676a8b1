// ----------------------------------------------------------------------------
// cmp_planes.sv  Tile plane ports, write-back and clear
// ----------------------------------------------------------------------------

module cmp_planes (
  input  logic             clk,
  input  logic             rst,

  input  logic             e0_valid,
  input  logic [8:0]       e0_address,
  input  logic             flush_read,
  input  logic [6:0]       flush_word,
  output logic [7:0][63:0] plane_word,

  input  logic [7:0]       e8_write,
  input  logic [7:0][15:0] e8_data,
  input  logic             clear_request,
  input  logic [6:0]       clear_word,
  output logic             clear_accept,

  output logic [8:1]       stage_valid,
  output logic [8:1][6:0]  stage_word,
  output logic             clearing
);

  // --------------------------------------------------------------------------
  // E1 to E8  Address pipeline
  // --------------------------------------------------------------------------

  logic [8:1][8:0] stage_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[7:1], e0_valid};
    end
  end

  always_ff @(posedge clk) begin
    stage_address <= {stage_address[7:1], e0_address};
  end

  for (genvar k = 1; k <= 8; k++) begin : g_stage_word
    assign stage_word[k] = stage_address[k][8:2];
  end

  // --------------------------------------------------------------------------
  // Clear after reset
  // --------------------------------------------------------------------------

  logic [7:0] reset_count;

  assign clearing = ~reset_count[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_count <= 8'd0;
    end else if (clearing) begin
      reset_count <= reset_count + 8'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Write port select
  // --------------------------------------------------------------------------

  logic        wipe;
  logic [6:0]  wipe_word;
  logic [6:0]  lane_word;
  logic [63:0] lane_mask;

  // A flush clear waits while E8 holds a pixel, whether or not its lanes
  // write, to keep the lane outputs off the select of the write port.
  assign clear_accept = clear_request & ~stage_valid[8] & ~clearing;

  assign wipe      = (clearing & ~rst) | clear_accept;
  assign wipe_word = clearing ? reset_count[6:0] : clear_word;
  assign lane_word = stage_address[8][8:2];
  assign lane_mask = 64'hffff << {stage_address[8][1:0], 4'd0};

  // --------------------------------------------------------------------------
  // Plane macros
  // --------------------------------------------------------------------------

  logic       read_enable;
  logic [6:0] read_address;

  assign read_enable  = e0_valid | flush_read;
  assign read_address = e0_valid ? e0_address[8:2] : flush_word;

  for (genvar c = 0; c < 8; c++) begin : g_plane
    logic        write_enable;
    logic [6:0]  write_address;
    logic [63:0] write_data;
    logic [63:0] write_mask;

    assign write_enable  = wipe | e8_write[c];
    assign write_address = wipe ? wipe_word : lane_word;
    assign write_data    = wipe ? 64'd0 : {4{e8_data[c]}};
    assign write_mask    = wipe ? '1 : lane_mask;

    cmp_plane_ram u_ram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (plane_word[c]),
      .write_enable  (write_enable),
      .write_address (write_address),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

endmodule
