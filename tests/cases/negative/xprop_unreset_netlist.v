// ===========================================================================
// xprop_unreset_netlist.v  Gate-level valid flag that no reset reaches
// ===========================================================================

module xprop_unreset_netlist (clk, rst_n, valid);
  input clk;
  input rst_n;
  output valid;
  wire toggle_qn;

  DFFHQNx1_ASAP7_75t_R toggle_reg (.CLK(clk), .D(toggle_qn), .QN(toggle_qn));
  INVx1_ASAP7_75t_R valid_driver (.A(toggle_qn), .Y(valid));

endmodule
