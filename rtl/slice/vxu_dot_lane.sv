// ===========================================================================
// vxu_dot_lane.sv  Five-cycle INT8 dot-product-accumulate of one element
// ===========================================================================

module vxu_dot_lane
  import vxu_pkg::*;
(
  input  logic         clk_s1,
  input  logic         clk_s2,
  input  logic         clk_s3,
  input  logic         clk_s4,
  input  logic         clk_s5,

  // Operands and signedness in RR
  input  logic [31:0]  a_in,
  input  logic [31:0]  b_in,
  input  logic [31:0]  c_in,
  input  logic         rr_signed,

  // Second pass, in E2
  input  logic         second_pass,

  // Result in E5
  output logic [31:0]  result
);

  // The row sums of the byte products are kept exact, not modulo, so that a
  // single constant row corrects all of them in the 32-bit sum.
  localparam int GROUPS      = (DOT_PRODUCTS + 1) / 2;
  localparam int GROUP_WIDTH = 22;
  localparam int CORRECTION  = DOT_PASSES * DOT_PRODUCTS * ((1 << 9) - (1 << 17));

  localparam logic [31:0] CORRECTION_ROW = 32'(CORRECTION);

  // =========================================================================
  // E1 byte products, reduced in pairs
  // =========================================================================
  // A second pass runs in E2 from the same operand registers. They are not
  // reloaded before it, because the picker holds the next dot product back
  // for DOT_PASSES cycles. The byte sign extensions are formed in RR, so
  // the signedness does not fan out to the products.
  logic [31:0] a;
  logic [31:0] b;
  logic [31:0] c;
  logic [3:0]  a_sign;
  logic [3:0]  b_sign;

  always_ff @(posedge clk_s1) begin
    a <= a_in;
    b <= b_in;
    c <= c_in;
    for (int k = 0; k < 4; k++) begin
      a_sign[k] <= rr_signed & a_in[8*k+7];
      b_sign[k] <= rr_signed & b_in[8*k+7];
    end
  end

  logic [DOT_PRODUCTS-1:0][8:0][16:0] product_rows;

  for (genvar k = 0; k < DOT_PRODUCTS; k++) begin : g_product
    localparam int SECOND = DOT_PRODUCTS + k;

    logic [7:0] a_byte;
    logic [7:0] b_byte;
    logic       a_byte_sign;
    logic       b_byte_sign;

    if (DOT_PASSES == 1) begin : g_one_pass
      assign a_byte      = a[8*k +: 8];
      assign b_byte      = b[8*k +: 8];
      assign a_byte_sign = a_sign[k];
      assign b_byte_sign = b_sign[k];
    end else if (SECOND < 4) begin : g_two_pass
      assign a_byte      = second_pass ? a[8*SECOND +: 8] : a[8*k +: 8];
      assign b_byte      = second_pass ? b[8*SECOND +: 8] : b[8*k +: 8];
      assign a_byte_sign = second_pass ? a_sign[SECOND] : a_sign[k];
      assign b_byte_sign = second_pass ? b_sign[SECOND] : b_sign[k];
    end else begin : g_first_pass
      assign a_byte      = second_pass ? 8'd0 : a[8*k +: 8];
      assign b_byte      = second_pass ? 8'd0 : b[8*k +: 8];
      assign a_byte_sign = ~second_pass & a_sign[k];
      assign b_byte_sign = ~second_pass & b_sign[k];
    end

    vxu_byte_rows u_rows (
      .a      (a_byte),
      .a_sign (a_byte_sign),
      .b      (b_byte),
      .b_sign (b_byte_sign),
      .rows   (product_rows[k])
    );
  end

  // Two products have 18 rows of 17 bits, whose exact sum fits in 22 bits
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] group_sum;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] group_carry;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int MEMBERS = (2*g + 1 < DOT_PRODUCTS) ? 2 : 1;

    logic [9*MEMBERS-1:0][GROUP_WIDTH-1:0] rows;

    for (genvar m = 0; m < MEMBERS; m++) begin : g_member
      for (genvar r = 0; r < 9; r++) begin : g_row
        assign rows[9*m+r] = GROUP_WIDTH'(product_rows[2*g+m][r]);
      end
    end

    vxu_csa_tree #(
      .ROWS  (9 * MEMBERS),
      .WIDTH (GROUP_WIDTH)
    ) u_tree (
      .rows       (rows),
      .carry_keep ('1),
      .sum        (group_sum[g]),
      .carry      (group_carry[g])
    );
  end

  logic [GROUPS-1:0][GROUP_WIDTH-1:0] s2_sum;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] s2_carry;

  always_ff @(posedge clk_s2) begin
    s2_sum   <= group_sum;
    s2_carry <= group_carry;
  end

  logic [2*GROUPS-1:0][31:0] pair_rows;

  for (genvar g = 0; g < GROUPS; g++) begin : g_pair
    assign pair_rows[2*g]   = 32'(s2_sum[g]);
    assign pair_rows[2*g+1] = 32'(s2_carry[g]);
  end

  // =========================================================================
  // E2 to E4 accumulation
  // =========================================================================
  // E2 reduces c, the correction and the first pass to carry-save form.
  // With one pass E3 adds the two rows and E4 holds the sum. With two passes
  // E3 reduces the second pass into the rows and E4 adds them.
  logic [31:0] addend;

  if (DOT_PASSES == 1) begin : g_carry_c
    logic [31:0] s2_c;

    always_ff @(posedge clk_s2) begin
      s2_c <= c;
    end

    assign addend = s2_c;
  end else begin : g_held_c
    assign addend = c;
  end

  logic [2*GROUPS+1:0][31:0] first_rows;
  logic [31:0]               first_sum;
  logic [31:0]               first_carry;
  logic [31:0]               s3_sum;
  logic [31:0]               s3_carry;

  assign first_rows = {pair_rows, CORRECTION_ROW, addend};

  vxu_csa_tree #(
    .ROWS  (2 * GROUPS + 2),
    .WIDTH (32)
  ) u_first_tree (
    .rows       (first_rows),
    .carry_keep ('1),
    .sum        (first_sum),
    .carry      (first_carry)
  );

  always_ff @(posedge clk_s3) begin
    s3_sum   <= first_sum;
    s3_carry <= first_carry;
  end

  logic [31:0] result_next;

  if (DOT_PASSES == 1) begin : g_one_pass_sum
    logic [31:0] s4_sum;

    always_ff @(posedge clk_s4) begin
      s4_sum <= s3_sum + s3_carry;
    end

    assign result_next = s4_sum;
  end else begin : g_two_pass_sum
    logic [2*GROUPS+1:0][31:0] second_rows;
    logic [31:0]               second_sum;
    logic [31:0]               second_carry;
    logic [31:0]               s4_sum;
    logic [31:0]               s4_carry;

    assign second_rows = {pair_rows, s3_carry, s3_sum};

    vxu_csa_tree #(
      .ROWS  (2 * GROUPS + 2),
      .WIDTH (32)
    ) u_second_tree (
      .rows       (second_rows),
      .carry_keep ('1),
      .sum        (second_sum),
      .carry      (second_carry)
    );

    always_ff @(posedge clk_s4) begin
      s4_sum   <= second_sum;
      s4_carry <= second_carry;
    end

    assign result_next = s4_sum + s4_carry;
  end

  // =========================================================================
  // E5 result register, read by the result bus
  // =========================================================================
  always_ff @(posedge clk_s5) begin
    result <= result_next;
  end

endmodule
