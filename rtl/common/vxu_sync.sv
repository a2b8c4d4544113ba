// ===========================================================================
// vxu_sync.sv  Two-stage synchronizer
// ===========================================================================

module vxu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage1_qn;

  // The cell has only an inverted output. Stage 2 takes stage 1's QN
  // directly, so the two inversions cancel and no gate sits between stages.
  DFFHQNx1_ASAP7_75t_R stage1_reg (
    .CLK (clk),
    .D   (d),
    .QN  (stage1_qn)
  );

  DFFHQNx1_ASAP7_75t_R stage2_reg (
    .CLK (clk),
    .D   (stage1_qn),
    .QN  (q)
  );

endmodule
