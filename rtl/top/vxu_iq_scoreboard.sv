// ===========================================================================
// vxu_iq_scoreboard.sv  Ready state of the physical registers
// ===========================================================================

module vxu_iq_scoreboard
  import vxu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cg_force,

  // Wakeups, one per result bus
  input  logic             even_wake_valid,
  input  logic [TAG_W-2:0] even_wake_tag,
  input  logic             odd_wake_valid,
  input  logic [TAG_W-2:0] odd_wake_tag,

  // Destinations accepted in this cycle
  input  logic             op_dst_valid,
  input  logic [TAG_W-1:0] op_dst,
  input  logic             load_dst_valid,
  input  logic [TAG_W-1:0] load_dst,

  // Source lookup
  input  logic [TAG_W-1:0] src0,
  input  logic [TAG_W-1:0] src1,
  input  logic [TAG_W-1:0] src2,
  output logic             src0_ready,
  output logic             src1_ready,
  output logic             src2_ready
);

  localparam int GROUP_W = 3;
  localparam int GROUP   = 1 << GROUP_W;
  localparam int GROUPS  = NUM_PREGS / GROUP;
  localparam int HIGH_W  = TAG_W - GROUP_W;

  logic [NUM_PREGS-1:0] ready_q;
  logic [NUM_PREGS-1:0] ready_d;
  logic [NUM_PREGS-1:0] woken;
  logic [NUM_PREGS-1:0] ready_now;

  // ------------------------------------------------------------------------
  // Update
  // ------------------------------------------------------------------------

  always_comb begin
    for (int r = 0; r < NUM_PREGS; r++) begin
      if (r % 2 == 0) begin
        woken[r] = even_wake_valid & (even_wake_tag == (TAG_W-1)'(r / 2));
      end else begin
        woken[r] = odd_wake_valid & (odd_wake_tag == (TAG_W-1)'(r / 2));
      end
    end
  end

  // Ready state with this cycle's wakeups, from registers only
  assign ready_now = ready_q | woken;

  always_comb begin
    for (int r = 0; r < NUM_PREGS; r++) begin
      ready_d[r] = ready_now[r];
      if (op_dst_valid && op_dst == TAG_W'(r)) begin
        ready_d[r] = 1'b0;
      end
      if (load_dst_valid && load_dst == TAG_W'(r)) begin
        ready_d[r] = 1'b0;
      end
    end
  end

  // One clock gate per group of eight registers, opened by a cleared
  // destination or a wakeup in the group
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic             group_write;
    logic             group_clk;
    logic [GROUP-1:0] group_ready_q;

    assign group_write = op_dst_valid & (op_dst[TAG_W-1:GROUP_W] == HIGH_W'(g))
                       | load_dst_valid & (load_dst[TAG_W-1:GROUP_W] == HIGH_W'(g))
                       | even_wake_valid & (even_wake_tag[TAG_W-2:GROUP_W-1] == HIGH_W'(g))
                       | odd_wake_valid & (odd_wake_tag[TAG_W-2:GROUP_W-1] == HIGH_W'(g));

    vxu_icg u_icg (
      .clk  (clk),
      .en   (group_write | ~rst_n | cg_force),
      .se   (scan_en),
      .gclk (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        group_ready_q <= '1;
      end else begin
        group_ready_q <= ready_d[g*GROUP +: GROUP];
      end
    end

    assign ready_q[g*GROUP +: GROUP] = group_ready_q;
  end

  // ------------------------------------------------------------------------
  // Lookup
  // ------------------------------------------------------------------------

  // A load destination accepted with the operation is older than it, so a
  // source naming it waits even though its bit clears only at the clock edge.
  function automatic logic lookup(logic [TAG_W-1:0] tag);
    logic [GROUP-1:0]  low_select;
    logic [GROUPS-1:0] high_select;
    logic [GROUPS-1:0] group_ready;
    low_select  = GROUP'(1) << tag[GROUP_W-1:0];
    high_select = GROUPS'(1) << tag[TAG_W-1:GROUP_W];
    for (int g = 0; g < GROUPS; g++) begin
      group_ready[g] = |(low_select & ready_now[g*GROUP +: GROUP]);
    end
    return |(high_select & group_ready) & ~(load_dst_valid & load_dst == tag);
  endfunction

  assign src0_ready = lookup(src0);
  assign src1_ready = lookup(src1);
  assign src2_ready = lookup(src2);

endmodule
