// ===========================================================================
// vxu_iq_age.sv  Age matrix and oldest-first select
// ===========================================================================

module vxu_iq_age
  import vxu_pkg::*;
(
  input  logic                clk,
  input  logic                scan_en,
  input  logic                cg_force,

  // Entry written by dispatch
  input  logic                alloc_valid,
  input  logic [IQ_DEPTH-1:0] alloc_onehot,

  // Select
  input  logic [IQ_DEPTH-1:0] eligible,
  input  logic [IQ_DEPTH-1:0] claimed,
  output logic [IQ_DEPTH-1:0] grant,
  output logic                claim_blocks_oldest
);

  localparam int PAIRS = IQ_DEPTH * (IQ_DEPTH - 1) / 2;

  function automatic int pair_index(int low, int high);
    return low * IQ_DEPTH - low * (low + 1) / 2 + high - low - 1;
  endfunction

  // ------------------------------------------------------------------------
  // Order storage
  // ------------------------------------------------------------------------

  // One bit per pair of entries (low < high), set when low is the older.
  // A new entry is younger than every other one, valid or not.
  logic [PAIRS-1:0] low_older_q;
  logic [PAIRS-1:0] low_older_d;
  logic             order_clk;

  for (genvar low = 0; low < IQ_DEPTH; low++) begin : g_low
    for (genvar high = low + 1; high < IQ_DEPTH; high++) begin : g_high
      localparam int P = pair_index(low, high);
      assign low_older_d[P] = ~alloc_onehot[low] & (alloc_onehot[high] | low_older_q[P]);
    end
  end

  // Without a write the next state equals the current one, so the gate
  // alone holds the matrix.
  vxu_icg u_icg (
    .clk  (clk),
    .en   (alloc_valid | cg_force),
    .se   (scan_en),
    .gclk (order_clk)
  );

  always_ff @(posedge order_clk) begin
    low_older_q <= low_older_d;
  end

  // Row i lists the entries older than entry i
  logic [IQ_DEPTH-1:0] older [IQ_DEPTH];

  always_comb begin
    for (int i = 0; i < IQ_DEPTH; i++) begin
      for (int j = 0; j < IQ_DEPTH; j++) begin
        if (j < i) begin
          older[i][j] = low_older_q[pair_index(j, i)];
        end else if (j > i) begin
          older[i][j] = ~low_older_q[pair_index(i, j)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Oldest-first select
  // ------------------------------------------------------------------------

  logic [IQ_DEPTH-1:0] older_eligible;
  logic [IQ_DEPTH-1:0] claim_stall;

  always_comb begin
    for (int i = 0; i < IQ_DEPTH; i++) begin
      older_eligible[i] = |(eligible & older[i]);
    end
  end

  assign grant       = eligible & ~older_eligible;
  assign claim_stall = claimed & ~older_eligible;

  // An entry held back only by the claim, with nothing eligible ahead of it,
  // is the oldest operation that would otherwise have been picked.
  assign claim_blocks_oldest = |claim_stall;

endmodule
