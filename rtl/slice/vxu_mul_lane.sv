// ===========================================================================
// vxu_mul_lane.sv  Four-cycle 8- and 16-bit multiplier of one element
// ===========================================================================

module vxu_mul_lane (
  input  logic         clk_s1,
  input  logic         clk_s2,
  input  logic         clk_s3,
  input  logic         clk_s4,

  // Operands and element size in RR
  input  logic [31:0]  a_in,
  input  logic [31:0]  b_in,
  input  logic         rr_wide,
  input  logic         rr_signed,

  // Control in E2
  input  logic         e2_wide,
  input  logic         e2_high,

  // Result in E4
  output logic [31:0]  result
);

  // =========================================================================
  // E1 partial products and carry-save reduction
  // =========================================================================
  // Each 16-bit half has one array. With 16-bit elements it is a 17-by-17
  // bit Baugh-Wooley multiplier. With bytes the cross terms are zero, bits
  // 15..0 hold the low byte product and bits 31..16 the high one, and no
  // carry crosses from bit 15 to bit 16.
  //
  // The low byte product takes its sign terms as x7 * ~y and y7 * ~x plus x7
  // and y7 at bit 8, which is exact modulo 2**16. The high byte product
  // shares the inverted sign terms of the 16-bit product. Those that fall
  // into bits 23..16 are all ones for bytes, and with the byte correction
  // 2**25 they leave 2**17, so both modes add the same constant.
  //
  // RR forms the masked cross-term bytes and the sign bits of each half.
  // Only the carry cut at bit 15 then depends on the element size in E1.
  logic [1:0][15:0] x;
  logic [1:0][15:0] y;
  logic [1:0][15:0] x_cross;
  logic [1:0]       x_sign;
  logic [1:0]       y_sign;
  logic [1:0]       x_wide_sign;
  logic [1:0]       y_wide_sign;
  logic [1:0]       x_low_sign;
  logic [1:0]       y_low_sign;
  logic             wide;

  always_ff @(posedge clk_s1) begin
    for (int h = 0; h < 2; h++) begin
      x[h]           <= a_in[16*h +: 16];
      y[h]           <= b_in[16*h +: 16];
      x_cross[h]     <= a_in[16*h +: 16] & {16{rr_wide}};
      x_sign[h]      <= rr_signed & a_in[16*h+15];
      y_sign[h]      <= rr_signed & b_in[16*h+15];
      x_wide_sign[h] <= rr_signed & rr_wide & a_in[16*h+15];
      y_wide_sign[h] <= rr_signed & rr_wide & b_in[16*h+15];
      x_low_sign[h]  <= rr_signed & ~rr_wide & a_in[16*h+7];
      y_low_sign[h]  <= rr_signed & ~rr_wide & b_in[16*h+7];
    end
    wide <= rr_wide;
  end

  logic [1:0][31:0] tree_sum;
  logic [1:0][31:0] tree_carry;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [17:0][31:0] rows;

    // Rows 0..15, one per bit of y
    // Cross terms take the masked bytes, and bit 8 of rows 0..7 also holds
    // the low byte sign term.
    for (genvar j = 0; j < 16; j++) begin : g_row
      logic [15:0] terms;
      logic        sign_term;

      if (j < 8) begin : g_low
        assign terms     = ({x_cross[h][15:8], x[h][7:0]} & {16{y[h][j]}}) |
                           {7'd0, x_low_sign[h] & ~y[h][j], 8'd0};
        assign sign_term = ~(x_wide_sign[h] & y[h][j]);
      end else begin : g_high
        assign terms     = {x[h][15:8], x_cross[h][7:0]} & {16{y[h][j]}};
        assign sign_term = ~(x_sign[h] & y[h][j]);
      end

      if (j == 0) begin : g_correction
        assign rows[j] = {15'd0, sign_term, terms} | 32'h0002_0000;
      end else if (j == 8) begin : g_low_sign_x
        assign rows[j] = ({15'd0, sign_term, terms} << j) | {23'd0, x_low_sign[h], 8'd0};
      end else if (j == 9) begin : g_low_sign_y
        assign rows[j] = ({15'd0, sign_term, terms} << j) | {23'd0, y_low_sign[h], 8'd0};
      end else begin : g_plain
        assign rows[j] = {15'd0, sign_term, terms} << j;
      end
    end

    // Sign row of the 16-bit and high byte products
    assign rows[16] = {~(x[h][15:8] & {8{y_sign[h]}}), ~(x[h][7:0] & {8{y_wide_sign[h]}}), 16'd0};

    // Second sign term of the low byte product
    assign rows[17] = {16'd0, ~x[h][7:0] & {8{y_low_sign[h]}}, 8'd0};

    vxu_csa_tree #(
      .ROWS  (18),
      .WIDTH (32)
    ) u_tree (
      .rows       (rows),
      .carry_keep ({15'h7fff, wide, 15'h7fff}),
      .sum        (tree_sum[h]),
      .carry      (tree_carry[h])
    );
  end

  // =========================================================================
  // E2 carry-propagate add and half select
  // =========================================================================
  logic [1:0][31:0] s2_sum;
  logic [1:0][31:0] s2_carry;

  always_ff @(posedge clk_s2) begin
    s2_sum   <= tree_sum;
    s2_carry <= tree_carry;
  end

  logic [31:0] result_next;

  for (genvar h = 0; h < 2; h++) begin : g_add
    // The bit inserted above bit 15 passes the carry for 16-bit elements
    // and stops it for bytes
    logic [32:0] sum_wide;
    logic [31:0] product;
    logic [15:0] half_result;

    assign sum_wide = {s2_sum[h][31:16], e2_wide, s2_sum[h][15:0]} +
                      {s2_carry[h][31:16], 1'b0, s2_carry[h][15:0]};
    assign product  = {sum_wide[32:17], sum_wide[15:0]};

    always_comb begin
      case ({e2_wide, e2_high})
        2'b00:   half_result = {product[23:16], product[7:0]};
        2'b01:   half_result = {product[31:24], product[15:8]};
        2'b10:   half_result = product[15:0];
        default: half_result = product[31:16];
      endcase
    end

    assign result_next[16*h +: 16] = half_result;
  end

  // =========================================================================
  // E3 and E4 result registers, the second read by the result bus
  // =========================================================================
  logic [31:0] s3_result;

  always_ff @(posedge clk_s3) begin
    s3_result <= result_next;
  end

  always_ff @(posedge clk_s4) begin
    result <= s3_result;
  end

endmodule
