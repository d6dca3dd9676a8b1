// ----------------------------------------------------------------------------
// cmp_reset_sync.sv  Three-flop reset synchronizer of one domain
// ----------------------------------------------------------------------------

module cmp_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst_early,
  output logic rst
);

  // Assertion is synchronized too, so every control flop enters reset on the
  // same edge. The chain runs active low from the pin.
  logic [2:0] stage_n;

  always_ff @(posedge clk) begin
    stage_n <= {stage_n[1:0], rst_n};
  end

  assign rst_early = ~stage_n[1];
  assign rst       = ~stage_n[2];

endmodule
