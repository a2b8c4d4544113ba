// ===========================================================================
// gated_share_ungated.v  Netlist with one of two flip-flops ungated
// ===========================================================================

module gated_share_ungated (clk, en, scan_en, d, q);
  input clk;
  input en;
  input scan_en;
  input [1:0] d;
  output [1:0] q;
  wire gclk;
  wire gclk_buf;
  ICGx1_ASAP7_75t_R u_icg (.CLK(clk), .ENA(en), .SE(scan_en), .GCLK(gclk));
  BUFx2_ASAP7_75t_R u_buf (.A(gclk), .Y(gclk_buf));
  DFFHQNx1_ASAP7_75t_R gated_reg (.CLK(gclk_buf), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_R free_reg (.CLK(clk), .D(d[1]), .QN(q[1]));
endmodule
