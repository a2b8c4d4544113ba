// ===========================================================================
// flat_timing_half_boundary_slice.v  Slice of two flops behind one input
// ===========================================================================

module vxu_slice (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire capture;
  wire held;
  wire select;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(data_in), .QN(capture));
  DFFHQNx1_ASAP7_75t_R second (.CLK(clk), .D(capture), .QN(held));
  DFFHQNx1_ASAP7_75t_R \u_rf.u_mbist.mbist_sel_reg  (.CLK(clk), .D(held), .QN(select));
  BUFx2_ASAP7_75t_R out (.A(held), .Y(data_out));

endmodule
