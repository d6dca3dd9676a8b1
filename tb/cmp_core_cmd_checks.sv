// ----------------------------------------------------------------------------
// cmp_core_cmd_checks.sv  Assertion bound into the core command sequence
// ----------------------------------------------------------------------------

// The register side holds a command request for at least two clk_reg cycles,
// and the reply state of the longest command (a table read) uses a sample of
// the request taken six clk_core cycles after the first one, so the request
// is still high there. The sign-off bench may not look inside the design, so
// this check is compiled with it in a run of its own.
module cmp_core_cmd_checks (
  input logic clk,
  input logic rst,
  input logic reply,
  input logic request_seen
);

  // A random start may hold any state, so the check waits for a reset.
  bit armed     = 1'b0;
  int decisions = 0;

  always @(posedge clk)
    if (rst)
      armed <= 1'b1;
    else if (armed && reply) begin
      decisions++;
      assert (request_seen)
        else $error("core command reached the reply state with its request withdrawn");
    end

  final
    $display("BOUND reply decisions %0d", decisions);

endmodule

bind cmp_core_cmd cmp_core_cmd_checks u_checks (
  .clk          (clk),
  .rst          (rst),
  .reply        (state == STATE_REPLY),
  .request_seen (request_seen)
);
