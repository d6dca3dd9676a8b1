// ----------------------------------------------------------------------------
// cmp_core_cmd.sv  Core side of the register command crossing
// ----------------------------------------------------------------------------

module cmp_core_cmd (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         command_request,
  input  logic [2:0]   command_op,
  input  logic         command_bit,
  input  logic [1:0]   command_table,
  input  logic [7:0]   command_entry,
  input  logic [127:0] command_data,
  output logic         command_ack,
  output logic [1:0]   reply_flags,
  output logic [127:0] reply_data,

  output logic         enable,
  input  logic         clearing,
  input  logic         code_error_set,

  output logic         table_request,
  input  logic         table_slot,
  output logic [1:0]   table_id,
  output logic [7:0]   table_entry,
  output logic         table_write,
  output logic [127:0] table_data,
  input  logic [127:0] table_readback
);

  // --------------------------------------------------------------------------
  // Command codes and states
  // --------------------------------------------------------------------------

  localparam logic [2:0] OP_CTRL_READ    = 3'd1;
  localparam logic [2:0] OP_CTRL_WRITE   = 3'd2;
  localparam logic [2:0] OP_STATUS_READ  = 3'd3;
  localparam logic [2:0] OP_STATUS_WRITE = 3'd4;
  localparam logic [2:0] OP_TABLE_WRITE  = 3'd5;
  localparam logic [2:0] OP_TABLE_READ   = 3'd6;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_EXECUTE,
    STATE_TABLE,
    STATE_CAPTURE,
    STATE_LOAD,
    STATE_REPLY,
    STATE_RELEASE
  } state_t;

  state_t state;

  // --------------------------------------------------------------------------
  // Request synchronizer and bundle copy
  // --------------------------------------------------------------------------

  logic         request_seen;
  logic         copy;
  logic         copy_clk;
  logic [2:0]   op;
  logic         bit0;

  cmp_sync #(.STAGES(2)) u_request_sync (
    .clk (clk),
    .d   (command_request),
    .q   (request_seen)
  );

  // The bundle is stable while the request is high, and is copied only once
  // the synchronized request has been seen.
  assign copy = state == STATE_IDLE && request_seen;

  cmp_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    op          <= command_op;
    bit0        <= command_bit;
    table_id    <= command_table;
    table_entry <= command_entry;
    table_data  <= command_data;
  end

  assign table_write = op == OP_TABLE_WRITE;

  // --------------------------------------------------------------------------
  // Command sequence
  // --------------------------------------------------------------------------

  logic status_clear;

  assign status_clear = state == STATE_EXECUTE && op == OP_STATUS_WRITE && bit0;

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= STATE_IDLE;
      command_ack   <= 1'b0;
      table_request <= 1'b0;
      enable        <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request_seen) begin
            state <= STATE_EXECUTE;
          end
        end
        STATE_EXECUTE: begin
          if (op == OP_TABLE_WRITE || op == OP_TABLE_READ) begin
            table_request <= 1'b1;
            state         <= STATE_TABLE;
          end else begin
            state <= STATE_REPLY;
          end
          if (op == OP_CTRL_WRITE) begin
            enable <= bit0;
          end
        end
        STATE_TABLE: begin
          if (table_slot) begin
            table_request <= 1'b0;
            state         <= table_write ? STATE_REPLY : STATE_CAPTURE;
          end
        end
        STATE_CAPTURE: begin
          state <= STATE_LOAD;
        end
        STATE_LOAD: begin
          state <= STATE_REPLY;
        end
        STATE_REPLY: begin
          // A request withdrawn by a register reset gets no acknowledge.
          if (request_seen) begin
            command_ack <= 1'b1;
            state       <= STATE_RELEASE;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_RELEASE: begin
          if (!request_seen) begin
            command_ack <= 1'b0;
            state       <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic code_error;

  // A pixel error in the cycle of a write-one-to-clear keeps the bit set.
  always_ff @(posedge clk) begin
    if (rst) begin
      code_error <= 1'b0;
    end else if (code_error_set) begin
      code_error <= 1'b1;
    end else if (status_clear) begin
      code_error <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Reply registers
  // --------------------------------------------------------------------------

  logic        flags_clk;
  logic        data_clk;
  logic [1:0]  read_flags;

  assign read_flags = op == OP_CTRL_READ   ? {1'b0, enable} :
                      op == OP_STATUS_READ ? {clearing, code_error} :
                                             2'd0;

  cmp_clock_gate u_flags_gate (
    .clk         (clk),
    .enable      (state == STATE_EXECUTE),
    .test_enable (scan_en),
    .gated_clk   (flags_clk)
  );

  cmp_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (state == STATE_LOAD),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge flags_clk) begin
    reply_flags <= read_flags;
  end

  always_ff @(posedge data_clk) begin
    reply_data <= table_readback;
  end

endmodule
