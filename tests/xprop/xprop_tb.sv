// ----------------------------------------------------------------------------
// xprop_tb.sv  Known control outputs after reset, in four states
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module xprop_tb;

  localparam real CORE_PERIOD_NS    = 1.0417;
  localparam real REG_PERIOD_NS     = 10.0;
  localparam real REG_PHASE_NS      = 0.37;
  localparam int  CORE_RESET_CYCLES = 64;
  localparam int  REG_RESET_CYCLES  = 4;
  localparam int  BOTH_RESET_GAP    = 5;
  localparam int  HANDSHAKE_EDGE    = 3;
  localparam int  CONTROL_EDGE      = 4;
  localparam int  PIXELS            = 48;
  localparam int  ACK_LIMIT         = 64;
  localparam int  READY_LIMIT       = 1000;
  localparam int  FLUSH_LIMIT       = 3000;
  localparam int  END_CYCLES        = 100;

  localparam logic [5:0] ADDR_ID         = 6'h00;
  localparam logic [5:0] ADDR_CTRL       = 6'h01;
  localparam logic [5:0] ADDR_STATUS     = 6'h02;
  localparam logic [5:0] ADDR_TABLE_SEL  = 6'h04;
  localparam logic [5:0] ADDR_TABLE_DATA = 6'h08;
  localparam logic [5:0] ADDR_TABLE_CMD  = 6'h0C;

  localparam logic [31:0] ID_REVISION_A = 32'h5743_0100;
  localparam logic [31:0] ID_REVISION_B = 32'h5743_0101;
  localparam logic [31:0] ID_REVISION_C = 32'h5743_0200;
  localparam logic [31:0] ID_SIX_LANES  = 32'h5736_0200;   // six-lane derivative of revision C

  // ----------------------------------------------------------------------------
  // Block
  // ----------------------------------------------------------------------------

  // Data inputs stay unknown while they are not valid, so that no control
  // output can depend on them.
  logic         clk_core   = 1'b0;
  logic         clk_reg    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic         pix_valid  = 1'b0;
  logic [167:0] pix_data   = 'x;
  logic         pix_last   = 1'bx;
  logic         tile_ready = 1'b1;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'bx;
  logic [5:0]   reg_addr   = 'x;
  logic [31:0]  reg_wdata  = 'x;
  logic         scan_en    = 1'b0;
  logic [8:0]   scan_in    = 'x;
  `include "block_instance.svh"

  always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;

  initial begin
    #(REG_PHASE_NS);
    forever #(REG_PERIOD_NS / 2) clk_reg = ~clk_reg;
  end

  // ----------------------------------------------------------------------------
  // Output checks
  // ----------------------------------------------------------------------------

  int core_edges;
  int reg_edges;
  int core_samples;
  int reg_samples;
  int unknown_samples;
  int failures;

  // In a netlist the scan outputs are the chains' last data flops, which
  // hold no reset value, so only the RTL's tied-low outputs are checked
  bit netlist_run;

  initial begin
    netlist_run = $test$plusargs("netlist");
  end

  // +revision=A (the default), B, C or SIX (the six-lane derivative) sets
  // the ID that the run expects
  string       revision;
  logic [31:0] expected_id;

  function automatic bit read_revision();
    if (!$value$plusargs("revision=%s", revision)) begin
      revision = "A";
    end
    case (revision)
      "A":     expected_id = ID_REVISION_A;
      "B":     expected_id = ID_REVISION_B;
      "C":     expected_id = ID_REVISION_C;
      "SIX":   expected_id = ID_SIX_LANES;
      default: return 1'b0;
    endcase
    return 1'b1;
  endfunction

  task automatic unknown(input string name, input logic [8:0] value);
    unknown_samples++;
    if (unknown_samples <= 10) begin
      $error("%s is %b at %0.3f ns", name, value, $realtime);
    end
  endtask

  // Both resets fall at time 0, so the edges counted from the start are edges
  // in reset. The outputs are read at both clock edges, and a read at a rising
  // edge sees the values of the edge before it. tile_last is taken by the
  // third stage, one edge after the second has forced the handshakes low.
  always @(clk_core) begin
    int settled;
    if (clk_core) begin
      core_edges++;
    end
    settled = clk_core ? core_edges - 1 : core_edges;
    if (settled >= HANDSHAKE_EDGE) begin
      core_samples++;
      if ($isunknown(pix_ready))  unknown("pix_ready", 9'(pix_ready));
      if ($isunknown(tile_valid)) unknown("tile_valid", 9'(tile_valid));
    end
    if (settled >= CONTROL_EDGE && $isunknown(tile_last)) begin
      unknown("tile_last", 9'(tile_last));
    end
    if (!netlist_run && $isunknown(scan_out)) begin
      unknown("scan_out", scan_out);
    end
  end

  always @(clk_reg) begin
    int settled;
    if (clk_reg) begin
      reg_edges++;
    end
    settled = clk_reg ? reg_edges - 1 : reg_edges;
    if (settled >= HANDSHAKE_EDGE) begin
      reg_samples++;
      if ($isunknown(reg_ack)) unknown("reg_ack", 9'(reg_ack));
    end
  end

  function automatic void fail(input string message);
    failures++;
    $error("%s", message);
  endfunction

`ifdef MACRO_GATES
  // ----------------------------------------------------------------------------
  // Macro clock gates
  // ----------------------------------------------------------------------------

  // The run script lists the gate outputs (GCLK) in macro_gates.svh. They are
  // read a quarter period after each clk_core edge, away from the delta
  // cycles in which they change. The handshakes are forced by the reset
  // itself, while the gate enables come from flops that take the reset one
  // edge later and reach the output through the latch in the low phase
  // after that edge, so the outputs are held known from that phase on.
  localparam int GATE_EDGE = HANDSHAKE_EDGE + 1;

  `include "macro_gates.svh"

  int gate_samples;

  always @(clk_core) begin
    int settled;
    #(CORE_PERIOD_NS / 4);
    settled = clk_core ? core_edges - 1 : core_edges;
    if (settled >= GATE_EDGE) begin
      gate_samples++;
      foreach (macro_gate_name[i]) begin
        if ($isunknown(macro_gate_clock[i])) begin
          unknown({macro_gate_name[i], ".GCLK"}, 9'(macro_gate_clock[i]));
        end
      end
    end
  end

  // One reset of each domain alone, after the run
  task automatic core_reset_alone();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk_core);
    #(CORE_PERIOD_NS / 4);
    rst_core_n = 1'b1;
    $display("core reset alone released at %0.3f ns", $realtime);
  endtask

  task automatic reg_reset_alone();
    @(negedge clk_reg);
    rst_reg_n = 1'b0;
    repeat (REG_RESET_CYCLES) @(posedge clk_reg);
    #(REG_PERIOD_NS / 4);
    rst_reg_n = 1'b1;
    $display("register reset alone released at %0.3f ns", $realtime);
  endtask
`endif

  // ----------------------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------------------

  // rst_core_n stays low for its own minimum and until BOTH_RESET_GAP clk_reg
  // edges after rst_reg_n fell.
  task automatic power_up();
    fork
      begin
        repeat (REG_RESET_CYCLES) @(posedge clk_reg);
        #(REG_PERIOD_NS / 4);
        rst_reg_n = 1'b1;
      end
      begin
        fork
          repeat (CORE_RESET_CYCLES) @(posedge clk_core);
          repeat (BOTH_RESET_GAP) @(posedge clk_reg);
        join
        #(CORE_PERIOD_NS / 4);
        rst_core_n = 1'b1;
      end
    join
    $display("resets released: rst_reg_n after %0d clk_reg edges, rst_core_n after %0d clk_core edges",
             REG_RESET_CYCLES, core_edges);
  endtask

  // ----------------------------------------------------------------------------
  // Register port
  // ----------------------------------------------------------------------------

  task automatic reg_access(input bit write, input logic [5:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int waited;

    @(negedge clk_reg);
    reg_write = write;
    reg_addr  = address;
    reg_wdata = write ? wdata : 'x;
    reg_req   = 1'b1;
    waited    = 0;
    rdata     = 'x;
    while (reg_ack !== 1'b1) begin
      @(negedge clk_reg);
      if (++waited > ACK_LIMIT) begin
        fail($sformatf("no reg_ack for the access to 0x%02h", address));
        break;
      end
    end
    rdata     = reg_rdata;
    reg_req   = 1'b0;
    reg_write = 1'bx;
    reg_addr  = 'x;
    reg_wdata = 'x;
    waited    = 0;
    while (reg_ack !== 1'b0) begin
      @(negedge clk_reg);
      if (++waited > ACK_LIMIT) begin
        fail($sformatf("reg_ack stays high after the access to 0x%02h", address));
        break;
      end
    end
  endtask

  task automatic reg_write_word(input logic [5:0] address, input logic [31:0] wdata);
    logic [31:0] rdata;
    reg_access(1'b1, address, wdata, rdata);
  endtask

  task automatic reg_read_word(input logic [5:0] address, input logic [31:0] expected);
    logic [31:0] rdata;
    reg_access(1'b0, address, 32'h0, rdata);
    if (rdata !== expected) begin
      fail($sformatf("read of 0x%02h gave %h, expected %h", address, rdata, expected));
    end
  endtask

  // ----------------------------------------------------------------------------
  // Pixels and tile
  // ----------------------------------------------------------------------------

  // Modes cycle through the five blends. One pixel has the reserved colour
  // control, and every fifth is converted through entry 5 of table 0.
  function automatic logic [167:0] pixel(input int index);
    logic [167:0] word;
    word           = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    word[146:144]  = 3'(index % 5);
    word[154:147]  = 8'hFF;
    word[158:155]  = (index == 7) ? 4'd15 : (index % 5 == 4) ? 4'd3 : 4'd0;
    word[15:8]     = (index % 5 == 4) ? 8'd5 : word[15:8];
    word[167:159]  = 9'((index * 37) % 512);
    return word;
  endfunction

  task automatic wait_ready();
    int waited = 0;
    while (pix_ready !== 1'b1) begin
      @(negedge clk_core);
      if (++waited > READY_LIMIT) begin
        fail("pix_ready did not rise");
        return;
      end
    end
  endtask

  // A pixel is driven at the falling edge and taken at the next rising edge
  // when pix_ready, a register output, is high.
  task automatic send_tile();
    int sent   = 0;
    int waited = 0;
    while (sent < PIXELS) begin
      @(negedge clk_core);
      pix_valid = 1'b1;
      pix_data  = pixel(sent);
      pix_last  = (sent == PIXELS - 1);
      if (pix_ready === 1'b1) begin
        sent++;
      end else if (++waited > READY_LIMIT) begin
        fail($sformatf("pixel %0d was not accepted", sent));
        break;
      end
      @(posedge clk_core);
    end
    @(negedge clk_core);
    pix_valid = 1'b0;
    pix_data  = 'x;
    pix_last  = 1'bx;
  endtask

  task automatic wait_tile_end();
    int cycles = 0;
    int beats  = 0;
    forever begin
      @(posedge clk_core);
      if (tile_valid === 1'b1 && tile_ready) begin
        beats++;
        if (tile_last === 1'b1) begin
          break;
        end
      end
      if (++cycles > FLUSH_LIMIT) begin
        fail($sformatf("no last beat after %0d beats", beats));
        return;
      end
    end
    $display("tile flushed: %0d beats in %0d cycles", beats, cycles);
    if (beats != 512) begin
      fail($sformatf("tile of %0d beats", beats));
    end
  endtask

  // Short stalls from the downstream side during the flush
  always @(negedge clk_core) begin
    tile_ready = ($urandom % 8) != 0;
  end

  // ----------------------------------------------------------------------------
  // Run
  // ----------------------------------------------------------------------------

  initial begin
    failures        = 0;
    unknown_samples = 0;
    if (!read_revision()) begin
      $display("FAIL xprop_tb: revision %s is not A, B, C or SIX", revision);
      $finish;
    end
    $display("revision %s: ID %h expected", revision, expected_id);
    power_up();

    reg_read_word(ADDR_ID, expected_id);
    reg_write_word(ADDR_TABLE_SEL, 32'h0000_0005);
    for (int k = 0; k < 4; k++) begin
      reg_write_word(ADDR_TABLE_DATA + 6'(k), 32'h1111_2222 * (k + 1));
    end
    reg_write_word(ADDR_TABLE_CMD, 32'd1);
    reg_write_word(ADDR_CTRL, 32'd1);
    reg_read_word(ADDR_CTRL, 32'd1);

    wait_ready();
    send_tile();
    fork
      wait_tile_end();
      begin
        reg_read_word(ADDR_STATUS, 32'd1);
        reg_write_word(ADDR_STATUS, 32'd1);
        reg_read_word(ADDR_STATUS, 32'd0);
      end
    join

    repeat (END_CYCLES) @(posedge clk_core);
`ifdef MACRO_GATES
    core_reset_alone();
    reg_read_word(ADDR_ID, expected_id);
    repeat (END_CYCLES) @(posedge clk_core);
    reg_reset_alone();
    reg_read_word(ADDR_ID, expected_id);
    repeat (END_CYCLES) @(posedge clk_core);
    $display("macro clock gates: %0d outputs, %0d samples each", $size(macro_gate_name), gate_samples);
    if (gate_samples == 0) begin
      fail("no macro clock gate sample");
    end
`endif
    $display("samples: %0d on clk_core, %0d on clk_reg, %0d unknown", core_samples, reg_samples,
             unknown_samples);
    if (unknown_samples == 0 && failures == 0 && core_samples > 0 && reg_samples > 0) begin
      $display("PASS xprop_tb: %0d clk_core and %0d clk_reg edges", core_edges, reg_edges);
    end else begin
      $display("FAIL xprop_tb: %0d unknown samples, %0d other failures", unknown_samples, failures);
    end
    $finish;
  end

  // Every wait above is bounded, so this only catches a hung run
  initial begin
    #200us;
    $error("xprop_tb: time limit");
    $finish;
  end

endmodule
