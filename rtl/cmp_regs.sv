// ----------------------------------------------------------------------------
// cmp_regs.sv  Register port and command bundle on clk_reg
// ----------------------------------------------------------------------------

module cmp_regs (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_early,
  input  logic         scan_en,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [5:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  output logic         command_request,
  output logic [2:0]   command_op,
  output logic         command_bit,
  output logic [1:0]   command_table,
  output logic [7:0]   command_entry,
  output logic [127:0] command_data,
  input  logic         command_ack,
  input  logic [1:0]   reply_flags,
  input  logic [127:0] reply_data
);

  // --------------------------------------------------------------------------
  // Register map and command codes
  // --------------------------------------------------------------------------

  localparam logic [5:0]  ADDR_ID          = 6'h00;
  localparam logic [5:0]  ADDR_CTRL        = 6'h01;
  localparam logic [5:0]  ADDR_STATUS      = 6'h02;
  localparam logic [5:0]  ADDR_TABLE_SEL   = 6'h04;
  localparam logic [5:0]  ADDR_TABLE_DATA0 = 6'h08;
  localparam logic [5:0]  ADDR_TABLE_DATA1 = 6'h09;
  localparam logic [5:0]  ADDR_TABLE_DATA2 = 6'h0a;
  localparam logic [5:0]  ADDR_TABLE_DATA3 = 6'h0b;
  localparam logic [5:0]  ADDR_TABLE_CMD   = 6'h0c;

  localparam logic [31:0] ID_VALUE         = 32'h5743_0100;

  localparam logic [2:0]  OP_NONE          = 3'd0;
  localparam logic [2:0]  OP_CTRL_READ     = 3'd1;
  localparam logic [2:0]  OP_CTRL_WRITE    = 3'd2;
  localparam logic [2:0]  OP_STATUS_READ   = 3'd3;
  localparam logic [2:0]  OP_STATUS_WRITE  = 3'd4;
  localparam logic [2:0]  OP_TABLE_WRITE   = 3'd5;
  localparam logic [2:0]  OP_TABLE_READ    = 3'd6;

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic       ack_seen;
  logic       start;
  logic       core_access;
  logic       local_done;
  logic       command_start;
  logic       reply_done;
  logic [2:0] access_op;

  cmp_sync #(.STAGES(2)) u_ack_sync (
    .clk (clk),
    .d   (command_ack),
    .q   (ack_seen)
  );

  logic ack_held;

  // No access starts while either reset stage is asserted, so none completes
  // without its acknowledge.
  assign start = reg_req & ~ack_held & ~command_request & ~rst_early & ~rst;

  always_comb begin
    core_access = 1'b1;
    access_op   = OP_NONE;
    case (reg_addr)
      ADDR_CTRL:      access_op = reg_write ? OP_CTRL_WRITE : OP_CTRL_READ;
      ADDR_STATUS:    access_op = reg_write ? OP_STATUS_WRITE : OP_STATUS_READ;
      ADDR_TABLE_CMD: begin
        core_access = reg_write;
        if (reg_wdata == 32'd1) begin
          access_op = OP_TABLE_WRITE;
        end else if (reg_wdata == 32'd2) begin
          access_op = OP_TABLE_READ;
        end
      end
      default:        core_access = 1'b0;
    endcase
  end

  // A new command waits until the core has dropped the previous acknowledge.
  assign local_done    = start & ~core_access;
  assign command_start = start & core_access & ~ack_seen;
  assign reply_done    = command_request & ack_seen;

  // --------------------------------------------------------------------------
  // Handshakes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst_early || rst) begin
      ack_held <= 1'b0;
    end else if (!reg_req) begin
      ack_held <= 1'b0;
    end else if (local_done || reply_done) begin
      ack_held <= 1'b1;
    end
  end

  // Masked by the second reset stage at once, so that no access completes at
  // the edge where the register logic enters reset
  assign reg_ack = ack_held & ~rst_early;

  always_ff @(posedge clk) begin
    if (rst) begin
      command_request <= 1'b0;
    end else if (command_start) begin
      command_request <= 1'b1;
    end else if (reply_done) begin
      command_request <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Command bundle
  // --------------------------------------------------------------------------

  logic command_clk;

  cmp_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (command_start),
    .test_enable (scan_en),
    .gated_clk   (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_op   <= access_op;
    command_bit  <= reg_wdata[0];
  end

  // --------------------------------------------------------------------------
  // Table select and data
  // --------------------------------------------------------------------------

  logic [9:0]   table_sel;
  logic [127:0] table_data;
  logic         readback;

  assign readback = reply_done && command_op == OP_TABLE_READ;

  always_ff @(posedge clk) begin
    if (local_done && reg_write && reg_addr == ADDR_TABLE_SEL) begin
      table_sel <= reg_wdata[9:0];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_table_data
    logic        data_clk;
    logic        data_write;
    logic [31:0] data_word;

    assign data_write = local_done && reg_write && reg_addr == ADDR_TABLE_DATA0 + 6'(k);

    cmp_clock_gate u_gate (
      .clk         (clk),
      .enable      (data_write | readback),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data_word <= readback ? reply_data[32*k +: 32] : reg_wdata;
    end

    assign table_data[32*k +: 32] = data_word;
  end

  assign command_table = table_sel[9:8];
  assign command_entry = table_sel[7:0];
  assign command_data  = table_data;

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic        rdata_clk;
  logic [31:0] local_rdata;

  always_comb begin
    case (reg_addr)
      ADDR_ID:          local_rdata = ID_VALUE;
      ADDR_TABLE_SEL:   local_rdata = {22'd0, table_sel};
      ADDR_TABLE_DATA0: local_rdata = table_data[31:0];
      ADDR_TABLE_DATA1: local_rdata = table_data[63:32];
      ADDR_TABLE_DATA2: local_rdata = table_data[95:64];
      ADDR_TABLE_DATA3: local_rdata = table_data[127:96];
      default:          local_rdata = 32'd0;
    endcase
  end

  cmp_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (local_done | reply_done),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= reply_done ? {30'd0, reply_flags} : local_rdata;
  end

endmodule
