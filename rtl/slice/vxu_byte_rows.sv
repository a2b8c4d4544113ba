// ===========================================================================
// vxu_byte_rows.sv  Baugh-Wooley partial products of a byte product
// ===========================================================================

module vxu_byte_rows (
  input  logic [7:0]        a,
  input  logic              a_sign,
  input  logic [7:0]        b,
  input  logic              b_sign,
  output logic [8:0][16:0]  rows
);

  // Each operand is a 9-bit two's complement number whose top bit is the
  // sign extension (0 for unsigned). The sign row and sign column are
  // inverted, so the rows are never negative and their plain sum is the
  // product plus 2**17 - 2**9. The caller adds the correction once for all
  // products of a sum.
  for (genvar j = 0; j < 8; j++) begin : g_row
    assign rows[j] = {8'd0, ~(a_sign & b[j]), a & {8{b[j]}}} << j;
  end

  assign rows[8] = {a_sign & b_sign, ~(a & {8{b_sign}}), 8'd0};

endmodule
