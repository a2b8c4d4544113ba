// ===========================================================================
// vxu_rf_bank.sv  Register file of six macros with MBIST
// ===========================================================================

module vxu_rf_bank (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Reads, one macro per half and read port
  input  logic [2:0]            even_ren,
  input  logic [2:0]            odd_ren,
  input  logic [2:0][5:0]       raddr,
  output logic [2:0][63:0]      even_rdata,
  output logic [2:0][63:0]      odd_rdata,

  // Writes from the result buses, to all three copies of a half
  input  logic                  even_wen,
  input  logic [5:0]            even_waddr,
  input  logic [1:0]            even_wmask,
  input  logic [63:0]           even_wdata,
  input  logic                  odd_wen,
  input  logic [5:0]            odd_waddr,
  input  logic [1:0]            odd_wmask,
  input  logic [63:0]           odd_wdata,

  // MBIST
  input  logic                  mbist_start,
  output logic [5:0]            mbist_done,
  output logic [5:0]            mbist_fail,
  output logic                  mbist_running
);

  // =========================================================================
  // MBIST engine
  // =========================================================================
  // The engine has its own gate, open from the start pulse to the end of
  // the run and in reset, so it holds its results while the slice works.
  logic             mbist_clk;
  logic             mbist_sel;
  logic             mbist_ren;
  logic [5:0]       mbist_raddr;
  logic             mbist_wen;
  logic [5:0]       mbist_waddr;
  logic [63:0]      mbist_wdata;
  logic [63:0]      mbist_wmask;
  logic [5:0][63:0] mbist_rdata;

  vxu_icg u_mbist_icg (
    .clk  (clk),
    .en   (mbist_start | mbist_running | ~rst_n),
    .se   (scan_en),
    .gclk (mbist_clk)
  );

  vxu_mbist_engine #(
    .AW (6),
    .DW (64),
    .N  (6)
  ) u_mbist (
    .clk       (mbist_clk),
    .rst_n     (rst_n),
    .start     (mbist_start),
    .running   (mbist_running),
    .done      (mbist_done),
    .fail      (mbist_fail),
    .mbist_sel (mbist_sel),
    .mem_ren   (mbist_ren),
    .mem_raddr (mbist_raddr),
    .mem_wen   (mbist_wen),
    .mem_waddr (mbist_waddr),
    .mem_wdata (mbist_wdata),
    .mem_wmask (mbist_wmask),
    .mem_rdata (mbist_rdata)
  );

  assign mbist_rdata = {odd_rdata, even_rdata};

  // =========================================================================
  // Macros
  // =========================================================================
  logic [63:0] even_wmask_bits;
  logic [63:0] odd_wmask_bits;

  assign even_wmask_bits = {{32{even_wmask[1]}}, {32{even_wmask[0]}}};
  assign odd_wmask_bits  = {{32{odd_wmask[1]}}, {32{odd_wmask[0]}}};

  for (genvar p = 0; p < 3; p++) begin : g_port
    vxu_rf64x64 u_even (
      .clk         (clk),
      .ren         (even_ren[p]),
      .raddr       (raddr[p]),
      .rdata       (even_rdata[p]),
      .wen         (even_wen),
      .waddr       (even_waddr),
      .wdata       (even_wdata),
      .wmask       (even_wmask_bits),
      .mbist_sel   (mbist_sel),
      .mbist_ren   (mbist_ren),
      .mbist_raddr (mbist_raddr),
      .mbist_wen   (mbist_wen),
      .mbist_waddr (mbist_waddr),
      .mbist_wdata (mbist_wdata),
      .mbist_wmask (mbist_wmask)
    );

    vxu_rf64x64 u_odd (
      .clk         (clk),
      .ren         (odd_ren[p]),
      .raddr       (raddr[p]),
      .rdata       (odd_rdata[p]),
      .wen         (odd_wen),
      .waddr       (odd_waddr),
      .wdata       (odd_wdata),
      .wmask       (odd_wmask_bits),
      .mbist_sel   (mbist_sel),
      .mbist_ren   (mbist_ren),
      .mbist_raddr (mbist_raddr),
      .mbist_wen   (mbist_wen),
      .mbist_waddr (mbist_waddr),
      .mbist_wdata (mbist_wdata),
      .mbist_wmask (mbist_wmask)
    );
  end

endmodule
