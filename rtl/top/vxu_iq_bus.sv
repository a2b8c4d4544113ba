// ===========================================================================
// vxu_iq_bus.sv  Result-bus occupancy mask and wakeup tags
// ===========================================================================

module vxu_iq_bus
  import vxu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             cg_force,

  // Slots taken in this cycle
  input  logic             pick_any,
  input  logic             set_slot8,
  input  logic             set_slot9,
  input  logic             set_slot10,

  // Destinations of the registered pick and of this cycle's load claim
  input  logic             alu_insert,
  input  logic             mul_insert,
  input  logic             dot_insert,
  input  logic [TAG_W-2:0] pick_tag,
  input  logic             load_insert,
  input  logic [TAG_W-2:0] load_tag,

  output logic             slot8_busy,
  output logic             slot9_busy,
  output logic             wake_valid,
  output logic [TAG_W-2:0] wake_tag,
  output logic             busy
);

  // Wakeups leave the tag pipeline five cycles ahead of the bus slot, so a
  // dependent picked in the next cycle reaches RR in the write-back cycle.
  localparam int WAKE_AHEAD = 5;

  // ------------------------------------------------------------------------
  // Clock gate
  // ------------------------------------------------------------------------

  // Enabled ahead of the grant by any eligible entry, to keep the enable off
  // the select path. Tags are inserted only while an occupancy bit is set,
  // except for the load claim.
  logic bus_clk;

  vxu_icg u_icg (
    .clk  (clk),
    .en   (busy | pick_any | load_insert | ~rst_n | cg_force),
    .se   (scan_en),
    .gclk (bus_clk)
  );

  // ------------------------------------------------------------------------
  // Occupancy mask
  // ------------------------------------------------------------------------

  // Bit k is the bus k cycles from now. Slot 10 is always free at select,
  // because nothing picked earlier writes back that late.
  logic [MASK_W-2:0] occupied_q;
  logic [MASK_W-2:0] occupied_d;

  assign occupied_d[SLOT_ALU-2:0] = occupied_q[SLOT_ALU-1:1];
  assign occupied_d[SLOT_ALU-1]   = occupied_q[SLOT_ALU] | set_slot8;
  assign occupied_d[SLOT_MUL-1]   = occupied_q[SLOT_MUL] | set_slot9;
  assign occupied_d[SLOT_DOT-1]   = set_slot10;

  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      occupied_q <= '0;
    end else begin
      occupied_q <= occupied_d;
    end
  end

  assign slot8_busy = occupied_q[SLOT_ALU];
  assign slot9_busy = occupied_q[SLOT_MUL];
  assign busy       = |occupied_q;

  // ------------------------------------------------------------------------
  // Tag pipeline
  // ------------------------------------------------------------------------

  // Stage k holds the destination of the result due k cycles from now. Its
  // valid bit is occupancy bit k, and every tag is in place by stage 6.
  logic [TAG_W-2:0] tag_q [WAKE_AHEAD:SLOT_DOT-2];

  always_ff @(posedge bus_clk) begin
    tag_q[5] <= tag_q[6];

    if (alu_insert) begin
      tag_q[6] <= pick_tag;
    end else begin
      tag_q[6] <= tag_q[7];
    end

    if (mul_insert) begin
      tag_q[7] <= pick_tag;
    end else if (load_insert) begin
      tag_q[7] <= load_tag;
    end else begin
      tag_q[7] <= tag_q[8];
    end

    if (dot_insert) begin
      tag_q[8] <= pick_tag;
    end
  end

  assign wake_valid = occupied_q[WAKE_AHEAD];
  assign wake_tag   = tag_q[WAKE_AHEAD];

endmodule
