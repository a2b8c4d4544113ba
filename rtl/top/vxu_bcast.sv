// ===========================================================================
// vxu_bcast.sv  Issue broadcast register of one slice
// ===========================================================================

module vxu_bcast
  import vxu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Decoded payload in PD
  input  logic                pd_valid,
  input  logic [1:0]          pd_class,
  input  logic [3:0]          pd_op,
  input  logic [1:0]          pd_esize,
  input  logic                pd_signed,
  input  logic [TAG_W-1:0]    pd_dst,
  input  logic [TAG_W-1:0]    pd_src0,
  input  logic [TAG_W-1:0]    pd_src1,
  input  logic [TAG_W-1:0]    pd_src2,
  input  logic [1:0]          pd_emask,

  // Slice issue port in BC
  output logic                iss_valid,
  output logic [1:0]          iss_class,
  output logic [3:0]          iss_op,
  output logic [1:0]          iss_esize,
  output logic                iss_signed,
  output logic [TAG_W-1:0]    iss_dst,
  output logic [TAG_W-1:0]    iss_src0,
  output logic [TAG_W-1:0]    iss_src1,
  output logic [TAG_W-1:0]    iss_src2,
  output logic [1:0]          iss_emask
);

  logic field_clk;

  vxu_icg u_field_icg (
    .clk  (clk),
    .en   (pd_valid),
    .se   (scan_en),
    .gclk (field_clk)
  );

  // Every slice has its own copy, placed at that slice's pins, so that the
  // centre drives four short loads and no copy spans two slices. The keep
  // stops synthesis from merging the copies back into one register.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iss_valid <= 1'b0;
    end else begin
      iss_valid <= pd_valid;
    end
  end

  (* keep *)
  always_ff @(posedge field_clk) begin
    iss_class  <= pd_class;
    iss_op     <= pd_op;
    iss_esize  <= pd_esize;
    iss_signed <= pd_signed;
    iss_dst    <= pd_dst;
    iss_src0   <= pd_src0;
    iss_src1   <= pd_src1;
    iss_src2   <= pd_src2;
    iss_emask  <= pd_emask;
  end

endmodule
