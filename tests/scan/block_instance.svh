// ----------------------------------------------------------------------------
// block_instance.svh  Outputs and instance of the block under test
// ----------------------------------------------------------------------------

// A derivative under its own cell name is tested with DUT_MODULE set
`ifndef DUT_MODULE
`define DUT_MODULE weidenbach_cmp
`endif

  wire          pix_ready;
  wire          tile_valid;
  wire  [127:0] tile_data;
  wire          tile_last;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [8:0]   scan_out;

  `DUT_MODULE dut (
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
