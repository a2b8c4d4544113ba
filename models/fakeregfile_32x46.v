// ===========================================================================
// fakeregfile_32x46.v  Behavioural model of the 32x46 register file
// ===========================================================================

module fakeregfile_32x46 (
  input              rclk,
  input              wclk,
  input              ren_in,
  input      [4:0]  raddr_in,
  output reg [45:0] rdata_out,
  input              wen_in,
  input      [4:0]  waddr_in,
  input      [45:0] wdata_in,
  input      [45:0] wmask_in
);

  reg [45:0] mem [0:31];

  // Nonblocking updates make a read of the address being written return
  // the old word when both clocks share an edge.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
