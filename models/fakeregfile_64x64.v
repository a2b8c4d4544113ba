// ===========================================================================
// fakeregfile_64x64.v  Behavioural model of the 64x64 register file
// ===========================================================================

module fakeregfile_64x64 (
  input              rclk,
  input              wclk,
  input              ren_in,
  input      [5:0]  raddr_in,
  output reg [63:0] rdata_out,
  input              wen_in,
  input      [5:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:63];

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
