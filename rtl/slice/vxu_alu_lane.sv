// ===========================================================================
// vxu_alu_lane.sv  Three-cycle ALU of one 32-bit element
// ===========================================================================

module vxu_alu_lane
  import vxu_pkg::*;
(
  input  logic         clk_s1,
  input  logic         clk_c,
  input  logic         clk_s2,
  input  logic         clk_s3,

  // Operands and adder setup in RR
  input  logic [31:0]  a_in,
  input  logic [31:0]  b_in,
  input  logic [31:0]  c_in,
  input  logic         rr_invert,
  input  logic         rr_ones,

  // Control in E1 and E2
  input  logic [3:0]   e1_op,
  input  logic [3:1]   e1_start,
  input  logic         e1_carry,
  input  logic [3:0]   e2_op,
  input  logic [1:0]   e2_esize,
  input  logic         e2_signed,

  // Result in E3
  output logic [31:0]  result
);

  // =========================================================================
  // RR operand registers
  // =========================================================================
  // The adder always adds a and y. y is ~b for a - b (SUB, SUBS and the
  // compares), all ones for ABS, which forms a - 1 and inverts it to get -a,
  // and b otherwise. y is set up in RR to keep the decode off the adder.
  logic [31:0] a;
  logic [31:0] y;
  logic [31:0] c;

  always_ff @(posedge clk_s1) begin
    a <= a_in;
    y <= rr_ones ? 32'hffff_ffff : (b_in ^ {32{rr_invert}});
  end

  always_ff @(posedge clk_c) begin
    c <= c_in;
  end

  // =========================================================================
  // E1 segmented adder and logic results
  // =========================================================================
  // One bit is inserted below every byte. At the start of an element it
  // holds the carry in on both operands, and elsewhere 1 and 0 to pass the
  // carry of the byte below. Its sum bit then shows that carry.
  logic [3:0]  start;
  logic [35:0] x_wide;
  logic [35:0] y_wide;
  logic [36:0] sum_wide;

  assign start = {e1_start, 1'b1};

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      x_wide[9*k]        = start[k] ? e1_carry : 1'b1;
      y_wide[9*k]        = start[k] & e1_carry;
      x_wide[9*k+1 +: 8] = a[8*k +: 8];
      y_wide[9*k+1 +: 8] = y[8*k +: 8];
    end
  end

  assign sum_wide = {1'b0, x_wide} + {1'b0, y_wide};

  logic [31:0] sum;
  logic [3:0]  carry_out;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum[8*k +: 8] = sum_wide[9*k+1 +: 8];
    end
    for (int k = 0; k < 3; k++) begin
      carry_out[k] = sum_wide[9*k+9] ^ ~start[k+1];
    end
    carry_out[3] = sum_wide[36];
  end

  // Logic results, with y equal to b
  // MIN, MAX and AVG take b to E2 in the same register.
  logic [31:0] other;

  always_comb begin
    case (e1_op)
      ALU_AND:  other = a & y;
      ALU_OR:   other = a | y;
      ALU_XOR:  other = a ^ y;
      ALU_ANDN: other = a & ~y;
      ALU_SEL:  other = (c & a) | (~c & y);
      ALU_MIN,
      ALU_MAX:  other = ~y;
      default:  other = y;
    endcase
  end

  // =========================================================================
  // E2 element flags and result select
  // =========================================================================
  logic [31:0] s2_sum;
  logic [31:0] s2_a;
  logic [31:0] s2_other;
  logic [3:0]  s2_carry;
  logic [3:0]  s2_y_sign;

  always_ff @(posedge clk_s2) begin
    s2_sum    <= sum;
    s2_a      <= a;
    s2_other  <= other;
    s2_carry  <= carry_out;
    s2_y_sign <= {y[31], y[23], y[15], y[7]};
  end

  logic        e2_size8;
  logic        e2_size16;
  logic [31:0] sum_half;
  logic [3:0]  zero;

  assign e2_size8  = (e2_esize == ESIZE_8);
  assign e2_size16 = (e2_esize == ESIZE_16);
  assign sum_half  = {1'b0, s2_sum[31:1]};

  // Byte zero flags of a - b give equality
  for (genvar k = 0; k < 4; k++) begin : g_zero
    assign zero[k] = ~|s2_sum[8*k +: 8];
  end

  logic [31:0] result_next;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      int   top;
      logic is_top;
      logic equal_elem;
      logic carry;
      logic over;
      logic negative;
      logic a_sign;
      logic b_sign;
      logic greater_equal;
      logic greater;
      logic saturate;
      logic average_top;
      logic [7:0] limit_byte;
      logic [7:0] average_byte;
      logic [7:0] byte_sum;
      logic [7:0] byte_a;
      logic [7:0] byte_other;

      // Top byte of the element holding byte k
      if (e2_size8) begin
        top        = k;
        equal_elem = zero[k];
      end else if (e2_size16) begin
        top        = k | 1;
        equal_elem = zero[k & 2] & zero[k | 1];
      end else begin
        top        = 3;
        equal_elem = &zero;
      end
      is_top = (top == k);

      carry    = s2_carry[top];
      negative = s2_sum[8*top+7];
      a_sign   = s2_a[8*top+7];
      b_sign   = s2_other[8*top+7];

      // Signed overflow of a + y
      over = (a_sign == s2_y_sign[top]) & (negative != a_sign);

      // a >= b from a - b
      greater_equal = e2_signed ? (negative == over) : carry;
      greater       = greater_equal & ~equal_elem;

      // Saturation limits
      if (e2_signed) begin
        saturate   = over;
        limit_byte = {is_top ? a_sign : ~a_sign, {7{~a_sign}}};
      end else if (e2_op == ALU_ADDS) begin
        saturate   = carry;
        limit_byte = 8'hff;
      end else begin
        saturate   = ~carry;
        limit_byte = 8'h00;
      end

      // AVG takes the bit above the element from the carry and, for signed
      // operands, from the sign extensions
      average_top  = carry ^ (e2_signed & (a_sign ^ b_sign));
      average_byte = {is_top ? average_top : sum_half[8*k+7], sum_half[8*k +: 7]};

      byte_sum   = s2_sum[8*k +: 8];
      byte_a     = s2_a[8*k +: 8];
      byte_other = s2_other[8*k +: 8];

      case (e2_op)
        ALU_ADD,
        ALU_SUB:   result_next[8*k +: 8] = byte_sum;
        ALU_ADDS,
        ALU_SUBS:  result_next[8*k +: 8] = saturate ? limit_byte : byte_sum;
        ALU_CMPEQ: result_next[8*k +: 8] = {8{equal_elem}};
        ALU_CMPGT: result_next[8*k +: 8] = {8{greater}};
        ALU_MIN:   result_next[8*k +: 8] = greater ? byte_other : byte_a;
        ALU_MAX:   result_next[8*k +: 8] = greater ? byte_a : byte_other;
        ALU_ABS:   result_next[8*k +: 8] = (e2_signed & a_sign) ? ~byte_sum : byte_a;
        ALU_MOV:   result_next[8*k +: 8] = byte_a;
        ALU_AVG:   result_next[8*k +: 8] = average_byte;
        default:   result_next[8*k +: 8] = byte_other;
      endcase
    end
  end

  // =========================================================================
  // E3 result register, read by the result bus
  // =========================================================================
  always_ff @(posedge clk_s3) begin
    result <= result_next;
  end

endmodule
