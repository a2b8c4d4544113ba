// ===========================================================================
// vxu_ldw.sv  Load writer from claim to slice result bus
// ===========================================================================

module vxu_ldw
  import vxu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

  // Claim of the head entry in cycle 0
  input  logic                          claim,
  input  logic [TAG_W-1:0]              claim_dst,
  input  logic [LB_IDX_W-1:0]           claim_idx,
  output logic                          claimed,

  // Load buffer read in cycle 5, data in cycle 6
  output logic                          rd_en,
  output logic [LB_IDX_W-1:0]           rd_idx,
  input  logic [4*64-1:0]               rd_data,
  input  logic [ELEMS-1:0]              rd_emask,

  // Slice load-write ports in cycle 7
  output logic [3:0]                    ldw_valid,
  output logic [3:0][TAG_W-1:0]         ldw_dst,
  output logic [3:0][1:0]               ldw_emask,
  output logic [3:0][63:0]              ldw_data,

  // Completion in cycle 8, before reset gating
  output logic                          cmpl_valid,
  output logic [TAG_W-1:0]              cmpl_dst,

  output logic                          busy
);

  // ---------------------------------------------------------------------------
  // Claim pipeline, indexed by cycle
  // ---------------------------------------------------------------------------
  // The entry index is read in cycle 5 and the destination in cycle 7.
  // Fields that no later stage reads are left to synthesis to remove.
  logic [7:1]           valid;
  logic [7:1]           valid_in;
  logic [TAG_W-1:0]     dst [0:7];
  logic [LB_IDX_W-1:0]  idx [0:7];

  assign valid_in = {valid[6:1], claim};
  assign dst[0]   = claim_dst;
  assign idx[0]   = claim_idx;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_in;
    end
  end

  for (genvar s = 1; s <= 7; s++) begin : g_stage
    logic                stage_clk;
    logic [TAG_W-1:0]    dst_q;
    logic [LB_IDX_W-1:0] idx_q;

    vxu_icg u_icg (
      .clk  (clk),
      .en   (valid_in[s]),
      .se   (scan_en),
      .gclk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      dst_q <= dst[s-1];
      idx_q <= idx[s-1];
    end

    assign dst[s] = dst_q;
    assign idx[s] = idx_q;
  end

  assign claimed = valid[1];
  assign rd_en   = valid[5];
  assign rd_idx  = idx[5];

  // ---------------------------------------------------------------------------
  // Slice load-write registers
  // ---------------------------------------------------------------------------
  // One copy per slice, placed at its pins. The keep stops synthesis from
  // merging the copies of valid and destination.
  for (genvar k = 0; k < 4; k++) begin : g_slice
    logic             slice_clk;
    logic             valid_q;
    logic [TAG_W-1:0] dst_q;
    logic [1:0]       emask_q;
    logic [63:0]      data_q;

    vxu_icg u_icg (
      .clk  (clk),
      .en   (valid[6]),
      .se   (scan_en),
      .gclk (slice_clk)
    );

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid[6];
      end
    end

    (* keep *)
    always_ff @(posedge slice_clk) begin
      dst_q   <= dst[6];
      emask_q <= rd_emask[2*k +: 2];
      data_q  <= rd_data[64*k +: 64];
    end

    assign ldw_valid[k] = valid_q;
    assign ldw_dst[k]   = dst_q;
    assign ldw_emask[k] = emask_q;
    assign ldw_data[k]  = data_q;
  end

  // ---------------------------------------------------------------------------
  // Completion
  // ---------------------------------------------------------------------------
  logic cmpl_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmpl_valid <= 1'b0;
    end else begin
      cmpl_valid <= valid[7];
    end
  end

  vxu_icg u_cmpl_icg (
    .clk  (clk),
    .en   (valid[7] | ~rst_n),
    .se   (scan_en),
    .gclk (cmpl_clk)
  );

  // Reported tags are reset too, so no port output is unknown after reset
  always_ff @(posedge cmpl_clk) begin
    if (!rst_n) begin
      cmpl_dst <= '0;
    end else begin
      cmpl_dst <= dst[7];
    end
  end

  assign busy = (|valid) | cmpl_valid;

endmodule
