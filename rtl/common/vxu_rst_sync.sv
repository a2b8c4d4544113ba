// ===========================================================================
// vxu_rst_sync.sv  Reset synchronizer with test-mode bypass
// ===========================================================================

module vxu_rst_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic rst_meta_n;

  // Assertion and release both pass the two stages, so the domain's logic
  // and the gating of its port handshakes enter and leave reset on one edge.
  vxu_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_meta_n)
  );

  // Scan test drives the reset from the port
  assign rst_sync_n = test_mode ? rst_n : rst_meta_n;

endmodule
