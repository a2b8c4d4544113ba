// ===========================================================================
// vxu_slice.sv  Execution slice with two lanes and their registers
// ===========================================================================

module vxu_slice
  import vxu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                cg_en,

  // Issue broadcast, in BC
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

  // Load write, in cycle 7
  input  logic                ldw_valid,
  input  logic [TAG_W-1:0]    ldw_dst,
  input  logic [1:0]          ldw_emask,
  input  logic [63:0]         ldw_data,

  // Store data, in cycle 5
  output logic [63:0]         std_data,

  // MBIST
  input  logic                mbist_start,
  output logic [5:0]          mbist_done,
  output logic [5:0]          mbist_fail,
  output logic                mbist_running,

  // Test
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  // =========================================================================
  // Root clock gate
  // =========================================================================
  // The MBIST terms keep the macros and the engine clocked through a run
  // even if the enable from the top starts a cycle after the start pulse.
  logic gclk;

  vxu_icg u_root_icg (
    .clk  (clk),
    .en   (cg_en | test_mode | mbist_start | mbist_running),
    .se   (scan_en),
    .gclk (gclk)
  );

  // Chains are stitched by the flow
  assign scan_out = '0;

  // =========================================================================
  // Pipe control
  // =========================================================================
  logic [2:0]             even_ren;
  logic [2:0]             odd_ren;
  logic [2:0][5:0]        raddr;
  logic [2:0][6:0]        rr_src;
  logic                   rr_signed;
  logic                   rr_wide;
  logic                   rr_invert;
  logic                   rr_ones;
  logic                   std_clk;

  logic [3:1]             alu_clk;
  logic                   alu_c_clk;
  logic [3:0]             alu_e1_op;
  logic [3:1]             alu_e1_start;
  logic                   alu_e1_carry;
  logic [3:0]             alu_e2_op;
  logic [1:0]             alu_e2_esize;
  logic                   alu_e2_signed;
  logic                   alu_done;
  logic [TAG_W-1:0]       alu_dst;
  logic [1:0]             alu_emask;

  logic [4:1]             mul_clk;
  logic                   mul_e2_wide;
  logic                   mul_e2_high;
  logic                   mul_done;
  logic [TAG_W-1:0]       mul_dst;
  logic [1:0]             mul_emask;

  logic [5:1]             dot_clk;
  logic                   dot_second_pass;
  logic                   dot_done;
  logic [TAG_W-1:0]       dot_dst;
  logic [1:0]             dot_emask;

  vxu_pipe_ctrl u_ctrl (
    .clk             (gclk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .iss_valid       (iss_valid),
    .iss_class       (iss_class),
    .iss_op          (iss_op),
    .iss_esize       (iss_esize),
    .iss_signed      (iss_signed),
    .iss_dst         (iss_dst),
    .iss_src0        (iss_src0),
    .iss_src1        (iss_src1),
    .iss_src2        (iss_src2),
    .iss_emask       (iss_emask),
    .even_ren        (even_ren),
    .odd_ren         (odd_ren),
    .raddr           (raddr),
    .rr_src          (rr_src),
    .rr_signed       (rr_signed),
    .rr_wide         (rr_wide),
    .rr_invert       (rr_invert),
    .rr_ones         (rr_ones),
    .std_clk         (std_clk),
    .alu_clk         (alu_clk),
    .alu_c_clk       (alu_c_clk),
    .alu_e1_op       (alu_e1_op),
    .alu_e1_start    (alu_e1_start),
    .alu_e1_carry    (alu_e1_carry),
    .alu_e2_op       (alu_e2_op),
    .alu_e2_esize    (alu_e2_esize),
    .alu_e2_signed   (alu_e2_signed),
    .alu_done        (alu_done),
    .alu_dst         (alu_dst),
    .alu_emask       (alu_emask),
    .mul_clk         (mul_clk),
    .mul_e2_wide     (mul_e2_wide),
    .mul_e2_high     (mul_e2_high),
    .mul_done        (mul_done),
    .mul_dst         (mul_dst),
    .mul_emask       (mul_emask),
    .dot_clk         (dot_clk),
    .dot_second_pass (dot_second_pass),
    .dot_done        (dot_done),
    .dot_dst         (dot_dst),
    .dot_emask       (dot_emask)
  );

  // =========================================================================
  // Register file
  // =========================================================================
  logic [2:0][63:0]  even_rdata;
  logic [2:0][63:0]  odd_rdata;

  logic              even_valid;
  logic [5:0]        even_addr;
  logic [1:0]        even_mask;
  logic [63:0]       even_data;
  logic              even_late_valid;
  logic [5:0]        even_late_addr;
  logic [1:0]        even_late_mask;
  logic [63:0]       even_late_data;

  logic              odd_valid;
  logic [5:0]        odd_addr;
  logic [1:0]        odd_mask;
  logic [63:0]       odd_data;
  logic              odd_late_valid;
  logic [5:0]        odd_late_addr;
  logic [1:0]        odd_late_mask;
  logic [63:0]       odd_late_data;

  vxu_rf_bank u_rf (
    .clk           (gclk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .even_ren      (even_ren),
    .odd_ren       (odd_ren),
    .raddr         (raddr),
    .even_rdata    (even_rdata),
    .odd_rdata     (odd_rdata),
    .even_wen      (even_valid & (|even_mask)),
    .even_waddr    (even_addr),
    .even_wmask    (even_mask),
    .even_wdata    (even_data),
    .odd_wen       (odd_valid & (|odd_mask)),
    .odd_waddr     (odd_addr),
    .odd_wmask     (odd_mask),
    .odd_wdata     (odd_data),
    .mbist_start   (mbist_start),
    .mbist_done    (mbist_done),
    .mbist_fail    (mbist_fail),
    .mbist_running (mbist_running)
  );

  // =========================================================================
  // RR operands and store data
  // =========================================================================
  logic [2:0][63:0] operand;

  for (genvar p = 0; p < 3; p++) begin : g_operand
    vxu_operand u_operand (
      .src             (rr_src[p]),
      .even_read       (even_rdata[p]),
      .odd_read        (odd_rdata[p]),
      .even_now_valid  (even_valid),
      .even_now_addr   (even_addr),
      .even_now_mask   (even_mask),
      .even_now_data   (even_data),
      .even_late_valid (even_late_valid),
      .even_late_addr  (even_late_addr),
      .even_late_mask  (even_late_mask),
      .even_late_data  (even_late_data),
      .odd_now_valid   (odd_valid),
      .odd_now_addr    (odd_addr),
      .odd_now_mask    (odd_mask),
      .odd_now_data    (odd_data),
      .odd_late_valid  (odd_late_valid),
      .odd_late_addr   (odd_late_addr),
      .odd_late_mask   (odd_late_mask),
      .odd_late_data   (odd_late_data),
      .operand         (operand[p])
    );
  end

  always_ff @(posedge std_clk) begin
    std_data <= operand[0];
  end

  // =========================================================================
  // Lanes
  // =========================================================================
  logic [63:0] alu_result;
  logic [63:0] mul_result;
  logic [63:0] dot_result;

  for (genvar e = 0; e < 2; e++) begin : g_lane
    vxu_alu_lane u_alu (
      .clk_s1    (alu_clk[1]),
      .clk_c     (alu_c_clk),
      .clk_s2    (alu_clk[2]),
      .clk_s3    (alu_clk[3]),
      .a_in      (operand[0][32*e +: 32]),
      .b_in      (operand[1][32*e +: 32]),
      .c_in      (operand[2][32*e +: 32]),
      .rr_invert (rr_invert),
      .rr_ones   (rr_ones),
      .e1_op     (alu_e1_op),
      .e1_start  (alu_e1_start),
      .e1_carry  (alu_e1_carry),
      .e2_op     (alu_e2_op),
      .e2_esize  (alu_e2_esize),
      .e2_signed (alu_e2_signed),
      .result    (alu_result[32*e +: 32])
    );

    vxu_mul_lane u_mul (
      .clk_s1    (mul_clk[1]),
      .clk_s2    (mul_clk[2]),
      .clk_s3    (mul_clk[3]),
      .clk_s4    (mul_clk[4]),
      .a_in      (operand[0][32*e +: 32]),
      .b_in      (operand[1][32*e +: 32]),
      .rr_wide   (rr_wide),
      .rr_signed (rr_signed),
      .e2_wide   (mul_e2_wide),
      .e2_high   (mul_e2_high),
      .result    (mul_result[32*e +: 32])
    );

    vxu_dot_lane u_dot (
      .clk_s1      (dot_clk[1]),
      .clk_s2      (dot_clk[2]),
      .clk_s3      (dot_clk[3]),
      .clk_s4      (dot_clk[4]),
      .clk_s5      (dot_clk[5]),
      .a_in        (operand[0][32*e +: 32]),
      .b_in        (operand[1][32*e +: 32]),
      .c_in        (operand[2][32*e +: 32]),
      .rr_signed   (rr_signed),
      .second_pass (dot_second_pass),
      .result      (dot_result[32*e +: 32])
    );
  end

  // =========================================================================
  // Result buses
  // =========================================================================
  vxu_result_bus u_even_bus (
    .clk        (gclk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .alu_valid  (alu_done & ~alu_dst[0]),
    .alu_addr   (alu_dst[TAG_W-1:1]),
    .alu_mask   (alu_emask),
    .alu_data   (alu_result),
    .mul_valid  (mul_done & ~mul_dst[0]),
    .mul_addr   (mul_dst[TAG_W-1:1]),
    .mul_mask   (mul_emask),
    .mul_data   (mul_result),
    .dot_valid  (dot_done & ~dot_dst[0]),
    .dot_addr   (dot_dst[TAG_W-1:1]),
    .dot_mask   (dot_emask),
    .dot_data   (dot_result),
    .load_valid (ldw_valid & ~ldw_dst[0]),
    .load_addr  (ldw_dst[TAG_W-1:1]),
    .load_mask  (ldw_emask),
    .load_data  (ldw_data),
    .bus_valid  (even_valid),
    .bus_addr   (even_addr),
    .bus_mask   (even_mask),
    .bus_data   (even_data),
    .late_valid (even_late_valid),
    .late_addr  (even_late_addr),
    .late_mask  (even_late_mask),
    .late_data  (even_late_data)
  );

  vxu_result_bus u_odd_bus (
    .clk        (gclk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .alu_valid  (alu_done & alu_dst[0]),
    .alu_addr   (alu_dst[TAG_W-1:1]),
    .alu_mask   (alu_emask),
    .alu_data   (alu_result),
    .mul_valid  (mul_done & mul_dst[0]),
    .mul_addr   (mul_dst[TAG_W-1:1]),
    .mul_mask   (mul_emask),
    .mul_data   (mul_result),
    .dot_valid  (dot_done & dot_dst[0]),
    .dot_addr   (dot_dst[TAG_W-1:1]),
    .dot_mask   (dot_emask),
    .dot_data   (dot_result),
    .load_valid (ldw_valid & ldw_dst[0]),
    .load_addr  (ldw_dst[TAG_W-1:1]),
    .load_mask  (ldw_emask),
    .load_data  (ldw_data),
    .bus_valid  (odd_valid),
    .bus_addr   (odd_addr),
    .bus_mask   (odd_mask),
    .bus_data   (odd_data),
    .late_valid (odd_late_valid),
    .late_addr  (odd_late_addr),
    .late_mask  (odd_late_mask),
    .late_data  (odd_late_data)
  );

endmodule
