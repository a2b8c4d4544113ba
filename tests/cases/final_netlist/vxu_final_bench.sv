// ===========================================================================
// vxu_final_bench.sv  Testbench wrapper with TAP traffic beside its runs
// ===========================================================================

module vxu_final_bench;

  vxu_tb bench ();

  // The testbench holds trst_n low in runs that do not use the TAP. With
  // +tap_traffic the TAP leaves test reset after the power-up reset and
  // scans IDCODE until the run ends, so that rst_n and reg_rst_n fall
  // alone and the TAP is seen to run through them.
  int scans;
  int scans_across_reset;
  bit reset_seen;

  always @(posedge bench.clk) begin
    if (bench.stream.in_reset || bench.axi.in_reset)
      reset_seen = 1'b1;
  end

  initial begin
    scans = 0;
    scans_across_reset = 0;
    reset_seen = 1'b0;
    if ($test$plusargs("tap_traffic")) begin
      #1;
      wait (bench.stream.armed && bench.axi.armed);
      while (bench.stream.in_reset || bench.axi.in_reset)
        @(posedge bench.clk);
      bench.tap.reset_by_trst();
      forever begin
        reset_seen = 1'b0;
        bench.tap.expect_idcode("while another domain resets");
        scans++;
        scans_across_reset += int'(reset_seen);
      end
    end
  end

  final begin
    if ($test$plusargs("tap_traffic"))
      $display("tap_traffic: %0d IDCODE scans, %0d across a core or register-port reset", scans,
               scans_across_reset);
  end

endmodule
