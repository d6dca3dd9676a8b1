// ----------------------------------------------------------------------------
// enable_count.sv  Enabled-cycle counters bound to the macro models
// ----------------------------------------------------------------------------

module enable_count #(
  parameter string PIN    = "",
  parameter string ENABLE = ""
) (
  input logic clock,
  input logic enable
);

  longint unsigned edges   = 0;
  longint unsigned enabled = 0;
  longint unsigned unknown = 0;

  // The enable is read at the pin's own rising edge, as the macro reads it.
  always @(posedge clock) begin
    edges <= edges + 1;
    if (enable === 1'b1) enabled <= enabled + 1;
    else if (enable !== 1'b0) unknown <= unknown + 1;
  end

  final $display("ENABLE %m pin %s enable %s edges %0d enabled %0d unknown %0d",
                 PIN, ENABLE, edges, enabled, unknown);

endmodule

// Tables
bind fakeram_256x128 enable_count #(.PIN("clk"), .ENABLE("ce_in")) u_clk_count (
  .clock  (clk),
  .enable (ce_in)
);

// Planes
bind fakeregfile_128x64 enable_count #(.PIN("rclk"), .ENABLE("ren_in")) u_rclk_count (
  .clock  (rclk),
  .enable (ren_in)
);

bind fakeregfile_128x64 enable_count #(.PIN("wclk"), .ENABLE("wen_in")) u_wclk_count (
  .clock  (wclk),
  .enable (wen_in)
);

// Block clock, with the pixel port's valid as the widest table-gate enable
bind weidenbach_cmp enable_count #(.PIN("clk_core"), .ENABLE("pix_valid")) u_core_count (
  .clock  (clk_core),
  .enable (pix_valid)
);
