// ===========================================================================
// scan_shift_open_se.v  Two chains, one flop's scan enable tied low
// ===========================================================================

module scan_shift_open_se (clk, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input scan_en;
  input test_mode;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire a0;
  wire a1;
  wire b0;
  wire b1;
  wire b1_buf;
  SDFHx1_ASAP7_75t_R a0_reg (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R a1_reg (.CLK(clk), .D(a0), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_R a2_reg (.CLK(clk), .D(a1), .SE(scan_en), .SI(a1), .QN(scan_out[0]));
  SDFHx1_ASAP7_75t_R b0_reg (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R b1_reg (.CLK(clk), .D(1'b1), .SE(1'b0), .SI(b0), .QN(b1));
  BUFx2_ASAP7_75t_R b1_buf_cell (.A(b1), .Y(b1_buf));
  SDFHx1_ASAP7_75t_R b2_reg (.CLK(clk), .D(b1_buf), .SE(scan_en), .SI(b1_buf), .QN(scan_out[1]));
endmodule
