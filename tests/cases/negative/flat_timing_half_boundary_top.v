// ===========================================================================
// flat_timing_half_boundary_top.v  Top broadcasting one flop to four slices
// ===========================================================================

module vxu_top (clk, reg_clk, tck, rst_n, reg_rst_n, trst_n, tms, tdi, tdo, scan_en, test_mode);
  input clk;
  input reg_clk;
  input tck;
  input rst_n;
  input reg_rst_n;
  input trst_n;
  input tms;
  input tdi;
  output tdo;
  input scan_en;
  input test_mode;
  wire core_reset;
  wire reg_reset;
  wire select;
  wire issue;
  wire tap_data;
  wire [3:0] result;

  DFFHQNx1_ASAP7_75t_R \u_rst_sync.u_sync.stage1_reg  (.CLK(clk), .D(rst_n), .QN(core_reset));
  DFFHQNx1_ASAP7_75t_R \u_reg_rst_sync.u_sync.stage1_reg  (.CLK(reg_clk), .D(reg_rst_n), .QN(reg_reset));
  DFFHQNx1_ASAP7_75t_R \u_pl_mbist.mbist_sel_reg  (.CLK(clk), .D(core_reset), .QN(select));
  DFFHQNx1_ASAP7_75t_R broadcast (.CLK(clk), .D(select), .QN(issue));
  DFFHQNx1_ASAP7_75t_R tap (.CLK(tck), .D(tdi), .QN(tap_data));
  BUFx2_ASAP7_75t_R tap_out (.A(tap_data), .Y(tdo));

  vxu_slice u_slice0 (.clk(clk), .data_in(issue), .data_out(result[0]));
  vxu_slice u_slice1 (.clk(clk), .data_in(issue), .data_out(result[1]));
  vxu_slice u_slice2 (.clk(clk), .data_in(issue), .data_out(result[2]));
  vxu_slice u_slice3 (.clk(clk), .data_in(issue), .data_out(result[3]));

endmodule
