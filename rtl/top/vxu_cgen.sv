// ===========================================================================
// vxu_cgen.sv  Root clock-gate enables of the slices
// ===========================================================================

module vxu_cgen
  import vxu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // Registered pick in PA and load claim in cycle 1
  input  logic        pick_valid,
  input  logic [1:0]  pick_class,
  input  logic        claimed,

  // Forces
  input  logic        force_on,

  output logic [3:0]  cg_en
);

  // ---------------------------------------------------------------------------
  // Demand horizon
  // ---------------------------------------------------------------------------
  // Bit j set in cycle t: a slice needs its clock in cycle t + 1 + j. An
  // operation seen in PA needs the cycles from BC to its WB (BC and RR for a
  // store-data operation), a claim seen in cycle 1 needs cycles 7 and 8.
  localparam int SPAN = SLOT_DOT - 2;

  logic [SPAN-1:0] demand;
  logic [SPAN-1:0] pick_need;
  logic [SPAN-1:0] claim_need;
  logic [SPAN-1:0] demand_next;

  always_comb begin
    pick_need = '0;
    if (pick_valid) begin
      case (pick_class)
        CLASS_ALU: pick_need = SPAN'((1 << (SLOT_ALU - 2)) - 1);
        CLASS_MUL: pick_need = SPAN'((1 << (SLOT_MUL - 2)) - 1);
        CLASS_DOT: pick_need = SPAN'((1 << (SLOT_DOT - 2)) - 1);
        default:   pick_need = SPAN'(2'b11);
      endcase
    end
  end

  assign claim_need  = claimed ? SPAN'(2'b11 << (SLOT_LOAD - 4)) : '0;
  assign demand_next = {1'b0, demand[SPAN-1:1]} | pick_need | claim_need;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      demand <= '0;
    end else begin
      demand <= demand_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Enable registers
  // ---------------------------------------------------------------------------
  // Reset sets the enables, so the slices are clocked through reset and in
  // the cycle after it. One copy per slice is kept for placement at its pins.
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic enable_q;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q <= 1'b1;
      end else begin
        enable_q <= demand[0] | force_on;
      end
    end

    assign cg_en[k] = enable_q;
  end

endmodule
