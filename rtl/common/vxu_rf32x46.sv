// ===========================================================================
// vxu_rf32x46.sv  Register-file macro wrapper with MBIST mux
// ===========================================================================

module vxu_rf32x46 (
  input  logic          clk,

  // Functional port
  input  logic          ren,
  input  logic [4:0]    raddr,
  output logic [45:0]   rdata,
  input  logic          wen,
  input  logic [4:0]    waddr,
  input  logic [45:0]   wdata,
  input  logic [45:0]   wmask,

  // MBIST port
  input  logic          mbist_sel,
  input  logic          mbist_ren,
  input  logic [4:0]    mbist_raddr,
  input  logic          mbist_wen,
  input  logic [4:0]    mbist_waddr,
  input  logic [45:0]   mbist_wdata,
  input  logic [45:0]   mbist_wmask
);

  logic          mem_ren;
  logic [4:0]    mem_raddr;
  logic          mem_wen;
  logic [4:0]    mem_waddr;
  logic [45:0]   mem_wdata;
  logic [45:0]   mem_wmask;

  // Port select
  assign mem_ren   = mbist_sel ? mbist_ren   : ren;
  assign mem_raddr = mbist_sel ? mbist_raddr : raddr;
  assign mem_wen   = mbist_sel ? mbist_wen   : wen;
  assign mem_waddr = mbist_sel ? mbist_waddr : waddr;
  assign mem_wdata = mbist_sel ? mbist_wdata : wdata;
  assign mem_wmask = mbist_sel ? mbist_wmask : wmask;

  fakeregfile_32x46 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .ren_in    (mem_ren),
    .raddr_in  (mem_raddr),
    .rdata_out (rdata),
    .wen_in    (mem_wen),
    .waddr_in  (mem_waddr),
    .wdata_in  (mem_wdata),
    .wmask_in  (mem_wmask)
  );

endmodule
