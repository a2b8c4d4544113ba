// ===========================================================================
// vxu_payload.sv  Operation payload store in two register-file macros
// ===========================================================================

module vxu_payload
  import vxu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // Dispatch
  input  logic                     disp_fire,
  input  logic [IQ_IDX_W-1:0]      alloc_idx,
  input  logic [1:0]               disp_class,
  input  logic [3:0]               disp_op,
  input  logic [1:0]               disp_esize,
  input  logic                     disp_signed,
  input  logic [TAG_W-1:0]         disp_dst,
  input  logic [TAG_W-1:0]         disp_src0,
  input  logic [TAG_W-1:0]         disp_src1,
  input  logic [TAG_W-1:0]         disp_src2,
  input  logic [ELEMS-1:0]         disp_emask,
  input  logic [ROB_W-1:0]         disp_rob,
  input  logic [STID_W-1:0]        disp_stid,

  // Read in PA, fields in PD
  input  logic                     pick_valid,
  input  logic [IQ_IDX_W-1:0]      pick_idx,
  output logic [1:0]               pd_class,
  output logic [3:0]               pd_op,
  output logic [1:0]               pd_esize,
  output logic                     pd_signed,
  output logic [TAG_W-1:0]         pd_dst,
  output logic [TAG_W-1:0]         pd_src0,
  output logic [TAG_W-1:0]         pd_src1,
  output logic [TAG_W-1:0]         pd_src2,
  output logic [ELEMS-1:0]         pd_emask,
  output logic [ROB_W-1:0]         pd_rob,
  output logic [STID_W-1:0]        pd_stid,

  // MBIST
  input  logic                     mbist_sel,
  input  logic                     mbist_ren,
  input  logic [4:0]               mbist_raddr,
  input  logic                     mbist_wen,
  input  logic [4:0]               mbist_waddr,
  input  logic [45:0]              mbist_wdata,
  input  logic [45:0]              mbist_wmask,
  output logic [1:0][45:0]         mbist_rdata
);

  // ---------------------------------------------------------------------------
  // Dispatch capture
  // ---------------------------------------------------------------------------
  // The dispatch fields are registered at the port and written one cycle
  // later. The earliest read of the entry is two cycles after the write.
  logic                 stage_valid;
  logic [IQ_IDX_W-1:0]  stage_idx;
  logic [1:0][45:0]     stage_word;
  logic [1:0][45:0]     disp_word;
  logic                 stage_clk;

  // Entry layout
  assign disp_word[0] = {1'b0,
                         disp_emask,
                         disp_src2,
                         disp_src1,
                         disp_src0,
                         disp_dst,
                         disp_signed,
                         disp_esize,
                         disp_op,
                         disp_class};
  assign disp_word[1] = {32'd0,
                         disp_stid,
                         disp_rob};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= disp_fire;
    end
  end

  vxu_icg u_stage_icg (
    .clk  (clk),
    .en   (disp_fire),
    .se   (scan_en),
    .gclk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_idx  <= alloc_idx;
    stage_word <= disp_word;
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  logic [1:0][45:0] pd_word;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    vxu_rf32x46 u_rf (
      .clk         (clk),
      .ren         (pick_valid),
      .raddr       (pick_idx),
      .rdata       (pd_word[m]),
      .wen         (stage_valid),
      .waddr       (stage_idx),
      .wdata       (stage_word[m]),
      .wmask       ({46{1'b1}}),
      .mbist_sel   (mbist_sel),
      .mbist_ren   (mbist_ren),
      .mbist_raddr (mbist_raddr),
      .mbist_wen   (mbist_wen),
      .mbist_waddr (mbist_waddr),
      .mbist_wdata (mbist_wdata),
      .mbist_wmask (mbist_wmask)
    );
  end

  assign mbist_rdata = pd_word;

  // Fields
  assign pd_class  = pd_word[0][1:0];
  assign pd_op     = pd_word[0][5:2];
  assign pd_esize  = pd_word[0][7:6];
  assign pd_signed = pd_word[0][8];
  assign pd_dst    = pd_word[0][15:9];
  assign pd_src0   = pd_word[0][22:16];
  assign pd_src1   = pd_word[0][29:23];
  assign pd_src2   = pd_word[0][36:30];
  assign pd_emask  = pd_word[0][44:37];
  assign pd_rob    = pd_word[1][7:0];
  assign pd_stid   = pd_word[1][13:8];

endmodule
