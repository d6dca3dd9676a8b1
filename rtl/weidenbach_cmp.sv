// ----------------------------------------------------------------------------
// weidenbach_cmp.sv  Eight-channel overprint compositor top level
// ----------------------------------------------------------------------------

module weidenbach_cmp #(
  parameter int BLEND_CHANNELS = 8
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         clk_reg,
  input  logic         rst_reg_n,

  input  logic         pix_valid,
  input  logic [167:0] pix_data,
  input  logic         pix_last,
  output logic         pix_ready,

  output logic         tile_valid,
  output logic [127:0] tile_data,
  output logic         tile_last,
  input  logic         tile_ready,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // scan_in is unused and scan_out tied low until the flow stitches the chains
  assign scan_out = 9'd0;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic core_rst_early;
  logic core_rst;
  logic reg_rst_early;
  logic reg_rst;

  cmp_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .rst_early (core_rst_early),
    .rst       (core_rst)
  );

  cmp_reset_sync u_reg_reset (
    .clk       (clk_reg),
    .rst_n     (rst_reg_n),
    .rst_early (reg_rst_early),
    .rst       (reg_rst)
  );

  // --------------------------------------------------------------------------
  // Register port and command crossing
  // --------------------------------------------------------------------------

  logic         command_request;
  logic [2:0]   command_op;
  logic         command_bit;
  logic [1:0]   command_table;
  logic [7:0]   command_entry;
  logic [127:0] command_data;
  logic         command_ack;
  logic [1:0]   reply_flags;
  logic [127:0] reply_data;

  cmp_regs u_regs (
    .clk             (clk_reg),
    .rst             (reg_rst),
    .rst_early       (reg_rst_early),
    .scan_en         (scan_en),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .command_request (command_request),
    .command_op      (command_op),
    .command_bit     (command_bit),
    .command_table   (command_table),
    .command_entry   (command_entry),
    .command_data    (command_data),
    .command_ack     (command_ack),
    .reply_flags     (reply_flags),
    .reply_data      (reply_data)
  );

  logic         enable;
  logic         clearing;
  logic         code_error_set;
  logic         table_request;
  logic         table_slot;
  logic [1:0]   table_id;
  logic [7:0]   table_entry;
  logic         table_write;
  logic [127:0] table_data;
  logic [127:0] table_readback;

  cmp_core_cmd u_core_cmd (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .command_request (command_request),
    .command_op      (command_op),
    .command_bit     (command_bit),
    .command_table   (command_table),
    .command_entry   (command_entry),
    .command_data    (command_data),
    .command_ack     (command_ack),
    .reply_flags     (reply_flags),
    .reply_data      (reply_data),
    .enable          (enable),
    .clearing        (clearing),
    .code_error_set  (code_error_set),
    .table_request   (table_request),
    .table_slot      (table_slot),
    .table_id        (table_id),
    .table_entry     (table_entry),
    .table_write     (table_write),
    .table_data      (table_data),
    .table_readback  (table_readback)
  );

  // --------------------------------------------------------------------------
  // Input decoder
  // --------------------------------------------------------------------------

  logic             accept;
  logic             flush_busy;
  logic             e0_valid;
  logic             e0_last;
  logic [8:0]       e0_address;
  logic [3:0]       e0_table_select;
  logic [7:0]       e1_valid;
  logic [7:0][1:0]  e1_action;
  logic [7:0][2:0]  e1_mode;
  logic [7:0][15:0] e1_opacity;
  logic [7:0][15:0] e1_own_tint;
  logic [7:0]       e1_convert;
  logic [7:0][1:0]  e1_slot;

  cmp_decoder u_decoder (
    .clk             (clk_core),
    .rst             (core_rst),
    .rst_early       (core_rst_early),
    .scan_en         (scan_en),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_last        (pix_last),
    .pix_ready       (pix_ready),
    .accept          (accept),
    .enable          (enable),
    .clearing        (clearing),
    .flush_busy      (flush_busy),
    .table_request   (table_request),
    .table_slot      (table_slot),
    .e0_valid        (e0_valid),
    .e0_last         (e0_last),
    .e0_address      (e0_address),
    .e0_table_select (e0_table_select),
    .e1_valid        (e1_valid),
    .e1_action       (e1_action),
    .e1_mode         (e1_mode),
    .e1_opacity      (e1_opacity),
    .e1_own_tint     (e1_own_tint),
    .e1_convert      (e1_convert),
    .e1_slot         (e1_slot),
    .e1_code_error   (code_error_set)
  );

  // --------------------------------------------------------------------------
  // Tint transform
  // --------------------------------------------------------------------------

  logic [7:0][15:0] e1_table_tint;

  cmp_tint u_tint (
    .clk             (clk_core),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .accept          (accept),
    .pix_entry       (pix_data[15:8]),
    .pix_colour      (pix_data[158:155]),
    .table_slot      (table_slot),
    .command_table   (table_id),
    .command_entry   (table_entry),
    .command_write   (table_write),
    .command_data    (table_data),
    .e0_table_select (e0_table_select),
    .e1_table_tint   (e1_table_tint)
  );

  assign table_readback = e1_table_tint;

  // --------------------------------------------------------------------------
  // Blender lanes
  // --------------------------------------------------------------------------

  logic [7:0][63:0] plane_word;
  logic [7:0]       e8_write;
  logic [7:0][15:0] e8_data;

  for (genvar c = 0; c < 8; c++) begin : g_lane
    cmp_lane #(
      .BLEND (c < BLEND_CHANNELS)
    ) u_lane (
      .clk           (clk_core),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .e1_valid      (e1_valid[c]),
      .e1_action     (e1_action[c]),
      .e1_mode       (e1_mode[c]),
      .e1_opacity    (e1_opacity[c]),
      .e1_own_tint   (e1_own_tint[c]),
      .e1_convert    (e1_convert[c]),
      .e1_table_tint (e1_table_tint[c]),
      .e1_slot       (e1_slot[c]),
      .e1_plane_word (plane_word[c]),
      .e8_write      (e8_write[c]),
      .e8_data       (e8_data[c])
    );
  end

  // --------------------------------------------------------------------------
  // Tile planes
  // --------------------------------------------------------------------------

  logic            flush_read;
  logic [6:0]      flush_word;
  logic            clear_request;
  logic [6:0]      clear_word;
  logic            clear_accept;
  logic [8:1]      stage_valid;
  logic [8:1][6:0] stage_word;

  cmp_planes u_planes (
    .clk           (clk_core),
    .rst           (core_rst),
    .e0_valid      (e0_valid),
    .e0_address    (e0_address),
    .flush_read    (flush_read),
    .flush_word    (flush_word),
    .plane_word    (plane_word),
    .e8_write      (e8_write),
    .e8_data       (e8_data),
    .clear_request (clear_request),
    .clear_word    (clear_word),
    .clear_accept  (clear_accept),
    .stage_valid   (stage_valid),
    .stage_word    (stage_word),
    .clearing      (clearing)
  );

  // --------------------------------------------------------------------------
  // Flush
  // --------------------------------------------------------------------------

  cmp_flush u_flush (
    .clk           (clk_core),
    .rst           (core_rst),
    .rst_early     (core_rst_early),
    .scan_en       (scan_en),
    .start         (e0_valid & e0_last),
    .e0_valid      (e0_valid),
    .stage_valid   (stage_valid),
    .stage_word    (stage_word),
    .flush_read    (flush_read),
    .flush_word    (flush_word),
    .plane_word    (plane_word),
    .clear_request (clear_request),
    .clear_word    (clear_word),
    .clear_accept  (clear_accept),
    .flush_busy    (flush_busy),
    .tile_valid    (tile_valid),
    .tile_data     (tile_data),
    .tile_last     (tile_last),
    .tile_ready    (tile_ready)
  );

endmodule
