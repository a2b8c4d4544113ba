// ===========================================================================
// vxu_lbuf.sv  Load buffer, a 64-entry FIFO of load writes
// ===========================================================================

module vxu_lbuf
  import vxu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // ld_ port
  input  logic                     ld_fire,
  input  logic [TAG_W-1:0]         ld_dst,
  input  logic [ELEMS-1:0]         ld_emask,
  input  logic [4*64-1:0]          ld_data,
  output logic                     ready,
  output logic                     empty,

  // Head entry, registered
  output logic                     head_valid,
  output logic [TAG_W-1:0]         head_dst,
  output logic [LB_IDX_W-1:0]      head_idx,
  input  logic                     pop,

  // Read of a claimed entry, data in the next cycle
  input  logic                     rd_en,
  input  logic [LB_IDX_W-1:0]      rd_idx,
  output logic [4*64-1:0]          rd_data,
  output logic [ELEMS-1:0]         rd_emask,

  // MBIST
  input  logic                     mbist_sel,
  input  logic                     mbist_ren,
  input  logic [5:0]               mbist_raddr,
  input  logic                     mbist_wen,
  input  logic [5:0]               mbist_waddr,
  input  logic [63:0]              mbist_wdata,
  input  logic [63:0]              mbist_wmask
);

  // ---------------------------------------------------------------------------
  // Port capture
  // ---------------------------------------------------------------------------
  // Load data is registered at the port and written to the entry one cycle
  // later, so the ready count includes the captured entry.
  logic                 stage_valid;
  logic [TAG_W-1:0]     stage_dst;
  logic [ELEMS-1:0]     stage_emask;
  logic [4*64-1:0]      stage_data;
  logic                 stage_clk;

  vxu_icg u_stage_icg (
    .clk  (clk),
    .en   (ld_fire),
    .se   (scan_en),
    .gclk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_dst   <= ld_dst;
    stage_emask <= ld_emask;
    stage_data  <= ld_data;
  end

  // ---------------------------------------------------------------------------
  // Pointers and counts
  // ---------------------------------------------------------------------------
  // used counts entries from capture to the read of a claimed entry, pending
  // counts written entries not yet claimed. The head register describes the
  // entry at rd_ptr, taken from the capture register when that entry is the
  // one written in this cycle.
  localparam logic [LB_IDX_W:0] ONE  = 1;
  localparam logic [LB_IDX_W:0] FULL = (LB_IDX_W + 1)'(LB_DEPTH);

  logic [LB_IDX_W-1:0]  wr_ptr;
  logic [LB_IDX_W-1:0]  rd_ptr;
  logic [LB_IDX_W-1:0]  rd_ptr_next;
  logic [LB_IDX_W:0]    used;
  logic [LB_IDX_W:0]    used_freed;
  logic [LB_IDX_W:0]    pending;
  logic [LB_IDX_W:0]    pending_count;
  logic                 pending_none;
  logic [TAG_W-1:0]     next_dst;
  logic                 ctrl_en;
  logic                 ctrl_clk;

  logic [TAG_W-1:0]     dst_mem   [LB_DEPTH];
  logic [ELEMS-1:0]     emask_mem [LB_DEPTH];

  assign used_freed   = rd_en ? used - ONE : used;
  assign pending_none = (pending == '0) | ((pending == ONE) & pop);
  assign rd_ptr_next  = rd_ptr + 1'b1;

  always_comb begin
    pending_count = pending;
    if (pop) begin
      pending_count = pending_count - ONE;
    end
    if (stage_valid) begin
      pending_count = pending_count + ONE;
    end
  end

  assign next_dst = dst_mem[rd_ptr_next];
  assign ctrl_en  = ld_fire | stage_valid | pop | rd_en | ~rst_n;

  vxu_icg u_ctrl_icg (
    .clk  (clk),
    .en   (ctrl_en),
    .se   (scan_en),
    .gclk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      wr_ptr      <= '0;
      rd_ptr      <= '0;
      used        <= '0;
      pending     <= '0;
      ready       <= 1'b1;
      head_valid  <= 1'b0;
    end else begin
      stage_valid <= ld_fire;
      wr_ptr      <= stage_valid ? wr_ptr + 1'b1 : wr_ptr;
      rd_ptr      <= pop ? rd_ptr_next : rd_ptr;
      used        <= ld_fire ? used_freed + ONE : used_freed;
      pending     <= pending_count;
      ready       <= ld_fire ? (used_freed < FULL - ONE) : (used_freed < FULL);
      head_valid  <= ~pending_none | stage_valid;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (pending_none) begin
      head_dst <= stage_dst;
    end else if (pop) begin
      head_dst <= next_dst;
    end
  end

  assign head_idx = rd_ptr;
  assign empty    = (used == '0);

  // ---------------------------------------------------------------------------
  // Destination and mask entries
  // ---------------------------------------------------------------------------
  logic emask_clk;

  for (genvar i = 0; i < LB_DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [TAG_W-1:0] dst_q;
    logic [ELEMS-1:0] emask_q;

    vxu_icg u_icg (
      .clk  (clk),
      .en   (stage_valid & (wr_ptr == LB_IDX_W'(i))),
      .se   (scan_en),
      .gclk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      dst_q   <= stage_dst;
      emask_q <= stage_emask;
    end

    assign dst_mem[i]   = dst_q;
    assign emask_mem[i] = emask_q;
  end

  vxu_icg u_emask_icg (
    .clk  (clk),
    .en   (rd_en),
    .se   (scan_en),
    .gclk (emask_clk)
  );

  always_ff @(posedge emask_clk) begin
    rd_emask <= emask_mem[rd_idx];
  end

  // ---------------------------------------------------------------------------
  // Data macros, macro k holding the share of slice k
  // ---------------------------------------------------------------------------
  for (genvar k = 0; k < 4; k++) begin : g_macro
    vxu_rf64x64 u_rf (
      .clk         (clk),
      .ren         (rd_en),
      .raddr       (rd_idx),
      .rdata       (rd_data[64*k +: 64]),
      .wen         (stage_valid),
      .waddr       (wr_ptr),
      .wdata       (stage_data[64*k +: 64]),
      .wmask       ({64{1'b1}}),
      .mbist_sel   (mbist_sel),
      .mbist_ren   (mbist_ren),
      .mbist_raddr (mbist_raddr),
      .mbist_wen   (mbist_wen),
      .mbist_waddr (mbist_waddr),
      .mbist_wdata (mbist_wdata),
      .mbist_wmask (mbist_wmask)
    );
  end

endmodule
