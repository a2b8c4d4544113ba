// ===========================================================================
// flat_timing_unclocked_slice.v  Slice whose only flop has no clock
// ===========================================================================

module vxu_slice (clk, rst_n, cg_en, iss_valid, iss_class, iss_op, iss_esize, iss_signed, iss_dst, iss_src0,
                  iss_src1, iss_src2, iss_emask, ldw_valid, ldw_dst, ldw_emask, ldw_data, std_data,
                  mbist_start, mbist_done, mbist_fail, mbist_running, scan_en, test_mode, scan_in, scan_out);
  input clk;
  input rst_n;
  input cg_en;
  input iss_valid;
  input [1:0] iss_class;
  input [3:0] iss_op;
  input [1:0] iss_esize;
  input iss_signed;
  input [6:0] iss_dst;
  input [6:0] iss_src0;
  input [6:0] iss_src1;
  input [6:0] iss_src2;
  input [1:0] iss_emask;
  input ldw_valid;
  input [6:0] ldw_dst;
  input [1:0] ldw_emask;
  input [63:0] ldw_data;
  output [63:0] std_data;
  input mbist_start;
  output [5:0] mbist_done;
  output [5:0] mbist_fail;
  output mbist_running;
  input scan_en;
  input test_mode;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire tied;
  wire select;

  TIELOx1_ASAP7_75t_R tie (.L(tied));
  DFFHQNx1_ASAP7_75t_R \u_rf.u_mbist.mbist_sel_reg  (.CLK(tied), .D(mbist_start), .QN(select));
  BUFx2_ASAP7_75t_R running (.A(select), .Y(mbist_running));

endmodule
