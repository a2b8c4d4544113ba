// ===========================================================================
// vxu_pipe_ctrl.sv  Valid bits, control stages and pipe clock gates
// ===========================================================================

module vxu_pipe_ctrl
  import vxu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Issue in BC
  input  logic                iss_valid,
  input  logic [1:0]          iss_class,
  input  logic [3:0]          iss_op,
  input  logic [1:0]          iss_esize,
  input  logic                iss_signed,
  input  logic [TAG_W-1:0]    iss_dst,
  input  logic [TAG_W-1:0]    iss_src0,
  input  logic [TAG_W-1:0]    iss_src1,
  input  logic [TAG_W-1:0]    iss_src2,
  input  logic [1:0]          iss_emask,

  // Register-file reads in BC
  output logic [2:0]          even_ren,
  output logic [2:0]          odd_ren,
  output logic [2:0][5:0]     raddr,

  // Sources and operand setup in RR
  output logic [2:0][6:0]     rr_src,
  output logic                rr_signed,
  output logic                rr_wide,
  output logic                rr_invert,
  output logic                rr_ones,

  // Store data
  output logic                std_clk,

  // ALU
  output logic [3:1]          alu_clk,
  output logic                alu_c_clk,
  output logic [3:0]          alu_e1_op,
  output logic [3:1]          alu_e1_start,
  output logic                alu_e1_carry,
  output logic [3:0]          alu_e2_op,
  output logic [1:0]          alu_e2_esize,
  output logic                alu_e2_signed,
  output logic                alu_done,
  output logic [TAG_W-1:0]    alu_dst,
  output logic [1:0]          alu_emask,

  // Multiply
  output logic [4:1]          mul_clk,
  output logic                mul_e2_wide,
  output logic                mul_e2_high,
  output logic                mul_done,
  output logic [TAG_W-1:0]    mul_dst,
  output logic [1:0]          mul_emask,

  // Dot product
  output logic [5:1]          dot_clk,
  output logic                dot_second_pass,
  output logic                dot_done,
  output logic [TAG_W-1:0]    dot_dst,
  output logic [1:0]          dot_emask
);

  // =========================================================================
  // BC register-file reads
  // =========================================================================
  // The broadcast carries no source-valid bits, so the class and opcode
  // decide which sources are read. a is read by every class, b by all but
  // ABS, MOV and STD, and c only by SEL and DOT.
  logic [2:0] reads;

  assign reads[0] = 1'b1;
  assign reads[1] = (iss_class == CLASS_MUL) | (iss_class == CLASS_DOT) |
                    ((iss_class == CLASS_ALU) & (iss_op != ALU_ABS) & (iss_op != ALU_MOV));
  assign reads[2] = (iss_class == CLASS_DOT) | ((iss_class == CLASS_ALU) & (iss_op == ALU_SEL));

  logic [2:0][TAG_W-1:0] iss_src;

  assign iss_src = {iss_src2, iss_src1, iss_src0};

  for (genvar p = 0; p < 3; p++) begin : g_read
    assign even_ren[p] = iss_valid & reads[p] & ~iss_src[p][0];
    assign odd_ren[p]  = iss_valid & reads[p] & iss_src[p][0];
    assign raddr[p]    = iss_src[p][TAG_W-1:1];
  end

  // =========================================================================
  // RR issued operation
  // =========================================================================
  logic              rr_clk;
  logic              rr_valid;
  logic [1:0]        rr_class;
  logic [3:0]        rr_op;
  logic [1:0]        rr_esize;
  logic [TAG_W-1:0]  rr_dst;
  logic [1:0]        rr_emask;

  vxu_icg u_rr_icg (
    .clk  (clk),
    .en   (iss_valid),
    .se   (scan_en),
    .gclk (rr_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rr_valid <= 1'b0;
    end else begin
      rr_valid <= iss_valid;
    end
  end

  always_ff @(posedge rr_clk) begin
    rr_class  <= iss_class;
    rr_op     <= iss_op;
    rr_esize  <= iss_esize;
    rr_signed <= iss_signed;
    rr_dst    <= iss_dst;
    rr_emask  <= iss_emask;
    rr_src    <= iss_src;
  end

  logic rr_alu;
  logic rr_mul;
  logic rr_dot;
  logic rr_std;

  assign rr_alu = rr_valid & (rr_class == CLASS_ALU);
  assign rr_mul = rr_valid & (rr_class == CLASS_MUL);
  assign rr_dot = rr_valid & (rr_class == CLASS_DOT);
  assign rr_std = rr_valid & (rr_class == CLASS_STD);

  // Multiply element size, from esize bit 0
  assign rr_wide = rr_esize[0];

  vxu_icg u_std_icg (
    .clk  (clk),
    .en   (rr_std),
    .se   (scan_en),
    .gclk (std_clk)
  );

  // =========================================================================
  // ALU, E1 to E3
  // =========================================================================
  logic [3:1] alu_valid;
  logic [3:1] alu_enter;

  assign alu_enter = {alu_valid[2:1], rr_alu};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alu_valid <= '0;
    end else begin
      alu_valid <= alu_enter;
    end
  end

  for (genvar s = 1; s <= 3; s++) begin : g_alu_icg
    vxu_icg u_icg (
      .clk  (clk),
      .en   (alu_enter[s]),
      .se   (scan_en),
      .gclk (alu_clk[s])
    );
  end

  // Only SEL reads c, so its operand register has a gate of its own
  vxu_icg u_alu_c_icg (
    .clk  (clk),
    .en   (rr_alu & (rr_op == ALU_SEL)),
    .se   (scan_en),
    .gclk (alu_c_clk)
  );

  // Adder setup decoded ahead of E1. RR inverts b for a - b (SUB, SUBS
  // and the compares) and replaces it with all ones for ABS.
  logic rr_size8;
  logic rr_size16;

  assign rr_size8  = (rr_esize == ESIZE_8);
  assign rr_size16 = (rr_esize == ESIZE_16);
  assign rr_ones   = (rr_op == ALU_ABS);
  assign rr_invert = (rr_op == ALU_SUB)   | (rr_op == ALU_SUBS) | (rr_op == ALU_CMPEQ) |
                     (rr_op == ALU_CMPGT) | (rr_op == ALU_MIN)  | (rr_op == ALU_MAX);

  logic [1:0]        alu_e1_esize;
  logic              alu_e1_signed;
  logic [TAG_W-1:0]  alu_e1_dst;
  logic [1:0]        alu_e1_emask;
  logic [TAG_W-1:0]  alu_e2_dst;
  logic [1:0]        alu_e2_emask;

  always_ff @(posedge alu_clk[1]) begin
    alu_e1_op     <= rr_op;
    alu_e1_start  <= {rr_size8, rr_size8 | rr_size16, rr_size8};
    alu_e1_carry  <= rr_invert | (rr_op == ALU_AVG);
    alu_e1_esize  <= rr_esize;
    alu_e1_signed <= rr_signed;
    alu_e1_dst    <= rr_dst;
    alu_e1_emask  <= rr_emask;
  end

  always_ff @(posedge alu_clk[2]) begin
    alu_e2_op     <= alu_e1_op;
    alu_e2_esize  <= alu_e1_esize;
    alu_e2_signed <= alu_e1_signed;
    alu_e2_dst    <= alu_e1_dst;
    alu_e2_emask  <= alu_e1_emask;
  end

  always_ff @(posedge alu_clk[3]) begin
    alu_dst   <= alu_e2_dst;
    alu_emask <= alu_e2_emask;
  end

  assign alu_done = alu_valid[3];

  // =========================================================================
  // Multiply, E1 to E4
  // =========================================================================
  logic [4:1] mul_valid;
  logic [4:1] mul_enter;

  assign mul_enter = {mul_valid[3:1], rr_mul};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_valid <= '0;
    end else begin
      mul_valid <= mul_enter;
    end
  end

  for (genvar s = 1; s <= 4; s++) begin : g_mul_icg
    vxu_icg u_icg (
      .clk  (clk),
      .en   (mul_enter[s]),
      .se   (scan_en),
      .gclk (mul_clk[s])
    );
  end

  logic              mul_e1_wide;
  logic              mul_e1_high;
  logic [TAG_W-1:0]  mul_e1_dst;
  logic [1:0]        mul_e1_emask;
  logic [TAG_W-1:0]  mul_e2_dst;
  logic [1:0]        mul_e2_emask;
  logic [TAG_W-1:0]  mul_e3_dst;
  logic [1:0]        mul_e3_emask;

  always_ff @(posedge mul_clk[1]) begin
    mul_e1_wide  <= rr_wide;
    mul_e1_high  <= rr_op[0];
    mul_e1_dst   <= rr_dst;
    mul_e1_emask <= rr_emask;
  end

  always_ff @(posedge mul_clk[2]) begin
    mul_e2_wide  <= mul_e1_wide;
    mul_e2_high  <= mul_e1_high;
    mul_e2_dst   <= mul_e1_dst;
    mul_e2_emask <= mul_e1_emask;
  end

  always_ff @(posedge mul_clk[3]) begin
    mul_e3_dst   <= mul_e2_dst;
    mul_e3_emask <= mul_e2_emask;
  end

  always_ff @(posedge mul_clk[4]) begin
    mul_dst   <= mul_e3_dst;
    mul_emask <= mul_e3_emask;
  end

  assign mul_done = mul_valid[4];

  // =========================================================================
  // Dot product, E1 to E5
  // =========================================================================
  // With two passes the E2 stage registers are clocked again at the end of
  // E2 for the second pass. Their control registers then reload the same
  // values from E1.
  logic [5:1] dot_valid;
  logic [5:1] dot_enter;
  logic [5:1] dot_gate;

  assign dot_enter = {dot_valid[4:1], rr_dot};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dot_valid <= '0;
    end else begin
      dot_valid <= dot_enter;
    end
  end

  if (DOT_PASSES == 1) begin : g_one_pass
    assign dot_gate        = dot_enter;
    assign dot_second_pass = 1'b0;
  end else begin : g_two_pass
    assign dot_gate        = {dot_enter[5:3], dot_enter[2] | dot_valid[2], dot_enter[1]};
    assign dot_second_pass = dot_valid[2];
  end

  for (genvar s = 1; s <= 5; s++) begin : g_dot_icg
    vxu_icg u_icg (
      .clk  (clk),
      .en   (dot_gate[s]),
      .se   (scan_en),
      .gclk (dot_clk[s])
    );
  end

  logic [TAG_W-1:0]  dot_e1_dst;
  logic [1:0]        dot_e1_emask;
  logic [TAG_W-1:0]  dot_e2_dst;
  logic [1:0]        dot_e2_emask;
  logic [TAG_W-1:0]  dot_e3_dst;
  logic [1:0]        dot_e3_emask;
  logic [TAG_W-1:0]  dot_e4_dst;
  logic [1:0]        dot_e4_emask;

  always_ff @(posedge dot_clk[1]) begin
    dot_e1_dst   <= rr_dst;
    dot_e1_emask <= rr_emask;
  end

  always_ff @(posedge dot_clk[2]) begin
    dot_e2_dst   <= dot_e1_dst;
    dot_e2_emask <= dot_e1_emask;
  end

  always_ff @(posedge dot_clk[3]) begin
    dot_e3_dst   <= dot_e2_dst;
    dot_e3_emask <= dot_e2_emask;
  end

  always_ff @(posedge dot_clk[4]) begin
    dot_e4_dst   <= dot_e3_dst;
    dot_e4_emask <= dot_e3_emask;
  end

  always_ff @(posedge dot_clk[5]) begin
    dot_dst   <= dot_e4_dst;
    dot_emask <= dot_e4_emask;
  end

  assign dot_done = dot_valid[5];

endmodule
