// ===========================================================================
// vxu_csa_tree.sv  Carry-save reduction of rows to two
// ===========================================================================

module vxu_csa_tree #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0]  rows,
  input  logic [WIDTH-2:0]            carry_keep,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  function automatic int next_rows(int count);
    return (count / 3) * 2 + count % 3;
  endfunction

  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = next_rows(count);
    end
    return count;
  endfunction

  function automatic int level_count();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    while (count > 2) begin
      count  = next_rows(count);
      levels = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Full-adder layers
  // Every layer adds the rows in groups of three and passes the rest on.
  // Carries leaving the top bit are dropped, so the result is modulo
  // 2**WIDTH. A carry out of column k is kept only where carry_keep[k] is
  // set, which splits the rows into independent fields.
  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int COUNT  = rows_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT   = next_rows(COUNT);

    logic [COUNT-1:0][WIDTH-1:0] in_rows;
    logic [NEXT-1:0][WIDTH-1:0]  out_rows;

    if (l == 0) begin : g_first
      assign in_rows = rows;
    end else begin : g_next
      assign in_rows = g_level[l-1].out_rows;
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_adder
      logic [WIDTH-1:0] x;
      logic [WIDTH-1:0] y;
      logic [WIDTH-1:0] z;
      logic [WIDTH-2:0] majority;

      assign x        = in_rows[3*g];
      assign y        = in_rows[3*g+1];
      assign z        = in_rows[3*g+2];
      assign majority = ((x[WIDTH-2:0] & y[WIDTH-2:0]) |
                         (x[WIDTH-2:0] & z[WIDTH-2:0]) |
                         (y[WIDTH-2:0] & z[WIDTH-2:0])) & carry_keep;

      assign out_rows[2*g]   = x ^ y ^ z;
      assign out_rows[2*g+1] = {majority, 1'b0};
    end

    for (genvar r = 0; r < COUNT % 3; r++) begin : g_pass
      assign out_rows[2*GROUPS+r] = in_rows[3*GROUPS+r];
    end
  end

  if (LEVELS == 0 && ROWS == 1) begin : g_single
    assign sum   = rows[0];
    assign carry = '0;
  end else if (LEVELS == 0) begin : g_pair
    assign sum   = rows[0];
    assign carry = rows[1];
  end else begin : g_tree
    assign sum   = g_level[LEVELS-1].out_rows[0];
    assign carry = g_level[LEVELS-1].out_rows[1];
  end

endmodule
