// ----------------------------------------------------------------------------
// fakeregfile_128x64.sv  Behavioural model of the tile plane macro
// ----------------------------------------------------------------------------

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];
  logic [63:0] collision_mask;

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // A read of the word under write returns X on the bits being written.
  assign collision_mask = (wen_in && waddr_in == raddr_in) ? wmask_in : 64'd0;

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= (memory[raddr_in] & ~collision_mask) | ({64{1'bx}} & collision_mask);
    end
  end

endmodule
