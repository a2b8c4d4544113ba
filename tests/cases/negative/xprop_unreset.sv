// ===========================================================================
// xprop_unreset.sv  Completion register loaded but never reset
// ===========================================================================

module xprop_unreset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       disp_valid,
  input  logic [7:0] disp_rob,
  output logic       cmpl_valid,
  output logic [7:0] cmpl_rob
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmpl_valid <= 1'b0;
    end else begin
      cmpl_valid <= disp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (disp_valid) begin
      cmpl_rob <= disp_rob;
    end
  end

endmodule
