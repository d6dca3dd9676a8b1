// ----------------------------------------------------------------------------
// scan_shift_tb.sv  Flush test of every scan chain of the netlist
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS     = 10.0;
  localparam int  MARKER_WINDOW = 64;
  localparam int  RUN_PERIOD    = 72;
  localparam int  EXTRA_CYCLES  = 200;

  // ----------------------------------------------------------------------------
  // Ports of the block
  // ----------------------------------------------------------------------------

  logic         clk_core   = 1'b0;
  logic         clk_reg    = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_reg_n  = 1'b0;
  logic         pix_valid  = 1'b0;
  logic [167:0] pix_data   = '0;
  logic         pix_last   = 1'b0;
  logic         tile_ready = 1'b0;
  logic         reg_req    = 1'b0;
  logic         reg_write  = 1'b0;
  logic [5:0]   reg_addr   = '0;
  logic [31:0]  reg_wdata  = '0;
  logic         scan_en    = 1'b1;
  logic [8:0]   scan_in    = 'x;
  `include "block_instance.svh"

  // Both clocks shift at the same rate and phase
  always #(PERIOD_NS / 2) clk_core = ~clk_core;
  always #(PERIOD_NS / 2) clk_reg  = ~clk_reg;

  // ----------------------------------------------------------------------------
  // Pattern
  // ----------------------------------------------------------------------------

  // Each chain sees zeros with one marker bit at a place of its own, then
  // alternating runs of ones and zeros of lengths 1 to 8, rotated by chain.
  function automatic int marker_cycle(input int chain);
    return 8 + 5 * chain;
  endfunction

  function automatic bit pattern(input int chain, input int cycle);
    int phase;
    int run;
    if (cycle < MARKER_WINDOW) begin
      return cycle == marker_cycle(chain);
    end
    phase = (cycle - MARKER_WINDOW + 11 * chain) % RUN_PERIOD;
    for (run = 1; phase >= 2 * run; run++) begin
      phase -= 2 * run;
    end
    return phase < run;
  endfunction

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[i]) begin
      if (CHAIN_LENGTH[i] > longest) begin
        longest = CHAIN_LENGTH[i];
      end
    end
    return longest;
  endfunction

  // ----------------------------------------------------------------------------
  // Shift and compare
  // ----------------------------------------------------------------------------

  localparam int SHIFT_CYCLES = longest_chain() + MARKER_WINDOW + RUN_PERIOD + EXTRA_CYCLES;

  // Every chain starts with its first flop's output unknown and shifts in the
  // pattern from cycle 0. Inputs change and outputs are read at the falling
  // edge, half a period away from the shifting edge.
  int  first_known   [SCAN_CHAINS];
  bit  first_value   [SCAN_CHAINS];
  int  marker_seen   [SCAN_CHAINS];
  int  mismatches    [SCAN_CHAINS];
  int  unknowns      [SCAN_CHAINS];
  int  compared      [SCAN_CHAINS];
  int  failures;

`ifdef MACRO_CLOCKS
  // Edges at the macro clock pins, counted by scan_macro_clock_edges
  int  macro_clock_pins;
  int  macro_clock_edges;
`endif

  initial begin
    foreach (first_known[i]) begin
      first_known[i] = -1;
      marker_seen[i] = -1;
    end

    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk_core);

      // Measure
      for (int i = 0; i < SCAN_CHAINS; i++) begin
        if (first_known[i] < 0 && !$isunknown(scan_out[i])) begin
          first_known[i] = cycle;
          first_value[i] = scan_out[i];
        end else if (first_known[i] >= 0 && marker_seen[i] < 0 && scan_out[i] !== first_value[i]) begin
          marker_seen[i] = cycle;
        end
      end

      // Compare against the traced length
      for (int i = 0; i < SCAN_CHAINS; i++) begin
        if (cycle >= CHAIN_LENGTH[i]) begin
          compared[i]++;
          if ($isunknown(scan_out[i])) begin
            unknowns[i]++;
          end else if (scan_out[i] !== (pattern(i, cycle - CHAIN_LENGTH[i]) ^ CHAIN_INVERTS[i])) begin
            mismatches[i]++;
          end
        end
      end

      for (int i = 0; i < SCAN_CHAINS; i++) begin
        scan_in[i] = pattern(i, cycle);
      end
    end

    // ----------------------------------------------------------------------------
    // Report
    // ----------------------------------------------------------------------------

    $display("chain  traced  measured  inverts  compared  mismatches  unknown");
    failures = 0;
    for (int i = 0; i < SCAN_CHAINS; i++) begin
      int  measured;
      bit  inverts;
      measured = (marker_seen[i] < 0) ? -1 : marker_seen[i] - marker_cycle(i);
      inverts  = first_value[i] ^ pattern(i, 0);
      $display("%5d  %6d  %8d  %7d  %8d  %10d  %7d", i, CHAIN_LENGTH[i], measured, inverts,
               compared[i], mismatches[i], unknowns[i]);
      if (measured != CHAIN_LENGTH[i] || inverts != CHAIN_INVERTS[i] || mismatches[i] != 0
          || unknowns[i] != 0 || compared[i] == 0) begin
        $error("scan chain %0d: traced %0d flops, measured %0d, %0d mismatches, %0d unknown",
               i, CHAIN_LENGTH[i], measured, mismatches[i], unknowns[i]);
        failures++;
      end
    end

`ifdef MACRO_CLOCKS
    $display("macro clock pins: %0d, rising edges in shift %0d", macro_clock_pins, macro_clock_edges);
    if (macro_clock_pins != `MACRO_CLOCKS || macro_clock_edges != 0) begin
      $error("macro clocks: %0d pins watched of %0d, %0d rising edges at macro clock pins during shift",
             macro_clock_pins, `MACRO_CLOCKS, macro_clock_edges);
      $display("FAIL scan_shift_tb: macro clock pins, and %0d of %0d chains", failures, SCAN_CHAINS);
      $finish;
    end
`endif

    if (failures == 0) begin
      $display("PASS scan_shift_tb: %0d chains, %0d shift cycles", SCAN_CHAINS, SHIFT_CYCLES);
    end else begin
      $display("FAIL scan_shift_tb: %0d of %0d chains", failures, SCAN_CHAINS);
    end
    $finish;
  end

endmodule

`ifdef MACRO_CLOCKS
// ----------------------------------------------------------------------------
// Macro clock pins
// ----------------------------------------------------------------------------

// scan_en is high from time 0, so every rising edge at a macro clock pin,
// one to an unknown value included, is an edge in shift
module scan_macro_clock_edges (
  input logic clock
);

  initial begin
    scan_shift_tb.macro_clock_pins++;
  end

  always @(posedge clock) begin
    scan_shift_tb.macro_clock_edges++;
    if (scan_shift_tb.macro_clock_edges <= 10) begin
      $error("macro clock edge in shift at %m at %0.3f ns", $realtime);
    end
  end

endmodule

bind fakeram_256x128 scan_macro_clock_edges u_shift_clk (.clock(clk));
bind fakeregfile_128x64 scan_macro_clock_edges u_shift_rclk (.clock(rclk));
bind fakeregfile_128x64 scan_macro_clock_edges u_shift_wclk (.clock(wclk));
`endif
