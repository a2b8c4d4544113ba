// ===========================================================================
// flat_timing_one_slice.v  Top netlist with one slice copy instead of four
// ===========================================================================

module vxu_top (
  input clk
);

  vxu_slice u_slice0 (
    .clk (clk)
  );

endmodule
