// ===========================================================================
// vxu_dump_tb.sv  Testbench wrapper that writes the cluster's activity
// ===========================================================================

module vxu_dump_tb;

  vxu_tb bench ();

  // Scope arguments are ignored, so the whole model is dumped
  string dump_file;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "vxu_dump.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
