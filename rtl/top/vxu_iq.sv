// ===========================================================================
// vxu_iq.sv  Issue queue, scoreboard and picker
// ===========================================================================

module vxu_iq
  import vxu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                cg_force,
  input  logic                hold,

  // Operations
  input  logic                disp_valid,
  output logic                disp_ready,
  input  logic [1:0]          disp_class,
  input  logic [TAG_W-1:0]    disp_dst,
  input  logic [TAG_W-1:0]    disp_src0,
  input  logic [TAG_W-1:0]    disp_src1,
  input  logic [TAG_W-1:0]    disp_src2,
  input  logic [2:0]          disp_srcv,
  output logic [IQ_IDX_W-1:0] alloc_idx,

  // Load destinations
  input  logic                disp_ld_fire,
  input  logic [TAG_W-1:0]    disp_ld_dst,

  // Load-writer claim
  input  logic                ldc_req,
  input  logic [TAG_W-1:0]    ldc_dst,
  output logic                ldc_grant,

  // Pick
  output logic                pick_valid,
  output logic [IQ_IDX_W-1:0] pick_idx,
  output logic [1:0]          pick_class,
  output logic [TAG_W-1:0]    pick_dst,

  // Status
  output logic                empty,
  output logic                pipes_busy
);

  localparam int SRCS = 3;

  function automatic logic [IQ_IDX_W-1:0] encode(logic [IQ_DEPTH-1:0] onehot);
    logic [IQ_IDX_W-1:0] index;
    index = '0;
    for (int i = 0; i < IQ_DEPTH; i++) begin
      index = index | ({IQ_IDX_W{onehot[i]}} & IQ_IDX_W'(i));
    end
    return index;
  endfunction

  // Entries
  logic [IQ_DEPTH-1:0]   valid_q;
  logic [1:0]            entry_class [IQ_DEPTH];
  logic [TAG_W-1:0]      entry_dst   [IQ_DEPTH];
  logic [TAG_W-1:0]      entry_src   [IQ_DEPTH][SRCS];
  logic [SRCS-1:0]       ready_q     [IQ_DEPTH];

  // Buses
  logic                  even_slot8_busy;
  logic                  even_slot9_busy;
  logic                  even_wake_valid;
  logic [TAG_W-2:0]      even_wake_tag;
  logic                  even_busy;
  logic                  odd_slot8_busy;
  logic                  odd_slot9_busy;
  logic                  odd_wake_valid;
  logic [TAG_W-2:0]      odd_wake_tag;
  logic                  odd_busy;

  // Select
  logic [IQ_DEPTH-1:0]   base_eligible;
  logic [IQ_DEPTH-1:0]   claimed;
  logic [IQ_DEPTH-1:0]   eligible;
  logic [IQ_DEPTH-1:0]   grant;
  logic                  claim_blocks_oldest;
  logic                  claim_refused_q;
  logic                  claim_try;
  logic                  pick_any;
  logic                  dot_block;

  // ------------------------------------------------------------------------
  // Allocation
  // ------------------------------------------------------------------------

  // An entry is reused only after the cycle that reads its payload
  logic [IQ_DEPTH-1:0]   payload_reading;
  logic [IQ_DEPTH-1:0]   free;
  logic [IQ_DEPTH-1:0]   first_free;
  logic [IQ_DEPTH-1:0]   alloc_onehot;
  logic                  disp_fire;
  logic                  free_found;

  always_comb begin
    for (int i = 0; i < IQ_DEPTH; i++) begin
      payload_reading[i] = pick_valid & (pick_idx == IQ_IDX_W'(i));
    end
  end

  assign free = ~valid_q & ~payload_reading;

  always_comb begin
    free_found = 1'b0;
    for (int i = 0; i < IQ_DEPTH; i++) begin
      first_free[i] = free[i] & ~free_found;
      free_found    = free_found | free[i];
    end
  end

  assign alloc_idx    = encode(first_free);
  assign disp_ready   = free_found & ~hold & rst_n;
  assign disp_fire    = disp_valid & disp_ready;
  assign alloc_onehot = first_free & {IQ_DEPTH{disp_fire}};

  // ------------------------------------------------------------------------
  // Scoreboard
  // ------------------------------------------------------------------------

  logic [SRCS-1:0]       lookup_ready;
  logic [SRCS-1:0]       alloc_ready;

  vxu_iq_scoreboard u_scoreboard (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .cg_force        (cg_force),
    .even_wake_valid (even_wake_valid),
    .even_wake_tag   (even_wake_tag),
    .odd_wake_valid  (odd_wake_valid),
    .odd_wake_tag    (odd_wake_tag),
    .op_dst_valid    (disp_fire & (disp_class != CLASS_STD)),
    .op_dst          (disp_dst),
    .load_dst_valid  (disp_ld_fire),
    .load_dst        (disp_ld_dst),
    .src0            (disp_src0),
    .src1            (disp_src1),
    .src2            (disp_src2),
    .src0_ready      (lookup_ready[0]),
    .src1_ready      (lookup_ready[1]),
    .src2_ready      (lookup_ready[2])
  );

  assign alloc_ready = lookup_ready | ~disp_srcv;

  // ------------------------------------------------------------------------
  // Entry state
  // ------------------------------------------------------------------------

  function automatic logic woken(logic [TAG_W-1:0] tag);
    if (tag[0]) begin
      return odd_wake_valid & (odd_wake_tag == tag[TAG_W-1:1]);
    end
    return even_wake_valid & (even_wake_tag == tag[TAG_W-1:1]);
  endfunction

  // Valid bits
  logic valid_clk;

  vxu_icg u_valid_icg (
    .clk  (clk),
    .en   (disp_fire | pick_any | ~rst_n | cg_force),
    .se   (scan_en),
    .gclk (valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= (valid_q & ~grant) | alloc_onehot;
    end
  end

  // Entry fields, one clock gate per entry
  for (genvar i = 0; i < IQ_DEPTH; i++) begin : g_entry
    logic                       entry_clk;
    logic [1:0]                 class_q;
    logic [TAG_W-1:0]           dst_q;
    logic [SRCS-1:0][TAG_W-1:0] src_q;

    vxu_icg u_icg (
      .clk  (clk),
      .en   (alloc_onehot[i] | cg_force),
      .se   (scan_en),
      .gclk (entry_clk)
    );

    // The write enable stays on the data, so that the entry holds while
    // cg_force keeps its gate open.
    always_ff @(posedge entry_clk) begin
      if (alloc_onehot[i]) begin
        class_q  <= disp_class;
        dst_q    <= disp_dst;
        src_q[0] <= disp_src0;
        src_q[1] <= disp_src1;
        src_q[2] <= disp_src2;
      end
    end

    assign entry_class[i]  = class_q;
    assign entry_dst[i]    = dst_q;
    assign entry_src[i][0] = src_q[0];
    assign entry_src[i][1] = src_q[1];
    assign entry_src[i][2] = src_q[2];
  end

  // The scoreboard lookup lands in one shared register, which stands in for
  // the ready bits of the entry written in the cycle before. This keeps the
  // 128-way lookup off the fanout to every entry.
  logic [IQ_DEPTH-1:0]   new_entry_q;
  logic [SRCS-1:0]       new_entry_ready_q;
  logic [SRCS-1:0]       ready_now [IQ_DEPTH];
  logic                  new_entry_clk;
  logic                  ready_clk;

  vxu_icg u_new_entry_icg (
    .clk  (clk),
    .en   (disp_fire | (|new_entry_q) | ~rst_n | cg_force),
    .se   (scan_en),
    .gclk (new_entry_clk)
  );

  always_ff @(posedge new_entry_clk) begin
    if (!rst_n) begin
      new_entry_q <= '0;
    end else begin
      new_entry_q <= alloc_onehot;
    end
  end

  always_ff @(posedge new_entry_clk) begin
    new_entry_ready_q <= alloc_ready;
  end

  always_comb begin
    for (int i = 0; i < IQ_DEPTH; i++) begin
      if (new_entry_q[i]) begin
        ready_now[i] = new_entry_ready_q;
      end else begin
        ready_now[i] = ready_q[i];
      end
    end
  end

  // Ready bits change only on a new entry or a wakeup
  vxu_icg u_ready_icg (
    .clk  (clk),
    .en   ((|new_entry_q) | even_wake_valid | odd_wake_valid | cg_force),
    .se   (scan_en),
    .gclk (ready_clk)
  );

  always_ff @(posedge ready_clk) begin
    for (int i = 0; i < IQ_DEPTH; i++) begin
      for (int s = 0; s < SRCS; s++) begin
        ready_q[i][s] <= ready_now[i][s] | woken(entry_src[i][s]);
      end
    end
  end

  // ------------------------------------------------------------------------
  // Eligibility
  // ------------------------------------------------------------------------

  // The load claim is granted from registered state ahead of the picker and
  // only takes slot 8, so it removes ALU operations on its bus alone.
  logic claim_odd;

  assign claim_odd = ldc_dst[0];
  assign claim_try = ldc_req & ~claim_refused_q;
  assign ldc_grant = claim_try & ~(claim_odd ? odd_slot8_busy : even_slot8_busy) & rst_n;

  logic [IQ_DEPTH-1:0]   is_alu;
  logic [IQ_DEPTH-1:0]   is_mul;
  logic [IQ_DEPTH-1:0]   is_dot;
  logic [IQ_DEPTH-1:0]   odd_dst;

  for (genvar i = 0; i < IQ_DEPTH; i++) begin : g_eligible
    logic slot_busy;

    assign odd_dst[i] = entry_dst[i][0];
    assign is_alu[i]  = entry_class[i] == CLASS_ALU;
    assign is_mul[i]  = entry_class[i] == CLASS_MUL;
    assign is_dot[i]  = entry_class[i] == CLASS_DOT;

    assign slot_busy = is_alu[i] & (odd_dst[i] ? odd_slot8_busy : even_slot8_busy)
                     | is_mul[i] & (odd_dst[i] ? odd_slot9_busy : even_slot9_busy)
                     | is_dot[i] & dot_block;

    assign base_eligible[i] = valid_q[i] & (&ready_now[i]) & ~slot_busy;
    assign claimed[i]       = base_eligible[i] & is_alu[i] & (odd_dst[i] == claim_odd) & claim_try;
  end

  assign eligible = base_eligible & ~claimed;
  assign pick_any = |eligible;

  vxu_iq_age u_age (
    .clk                 (clk),
    .scan_en             (scan_en),
    .cg_force            (cg_force),
    .alloc_valid         (disp_fire),
    .alloc_onehot        (alloc_onehot),
    .eligible            (eligible),
    .claimed             (claimed),
    .grant               (grant),
    .claim_blocks_oldest (claim_blocks_oldest)
  );

  // Anti-starvation: no claim in the cycle after one that held back the oldest
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_refused_q <= 1'b0;
    end else begin
      claim_refused_q <= claim_blocks_oldest;
    end
  end

  // ------------------------------------------------------------------------
  // Granted entry
  // ------------------------------------------------------------------------

  logic [1:0]            grant_class;
  logic [TAG_W-1:0]      grant_dst;

  always_comb begin
    grant_class = '0;
    grant_dst   = '0;
    for (int i = 0; i < IQ_DEPTH; i++) begin
      grant_class = grant_class | ({2{grant[i]}} & entry_class[i]);
      grant_dst   = grant_dst | ({TAG_W{grant[i]}} & entry_dst[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= pick_any;
    end
  end

  // The pick fields hold their last value while nothing is picked
  logic pick_clk;

  vxu_icg u_pick_icg (
    .clk  (clk),
    .en   (pick_any | cg_force),
    .se   (scan_en),
    .gclk (pick_clk)
  );

  always_ff @(posedge pick_clk) begin
    pick_idx   <= encode(grant);
    pick_class <= grant_class;
    pick_dst   <= grant_dst;
  end

  // ------------------------------------------------------------------------
  // Dot-product pipe reuse
  // ------------------------------------------------------------------------

  if (DOT_PASSES > 1) begin : g_dot_block
    logic dot_picked;

    assign dot_picked = |(grant & is_dot);

    // Bit k set: a dot product was picked k+1 cycles ago
    logic [DOT_PASSES-2:0] dot_history_q;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        dot_history_q <= '0;
      end else begin
        dot_history_q <= (DOT_PASSES - 1)'({dot_history_q, dot_picked});
      end
    end

    assign dot_block = |dot_history_q;
  end else begin : g_dot_free
    assign dot_block = 1'b0;
  end

  // ------------------------------------------------------------------------
  // Result buses
  // ------------------------------------------------------------------------

  logic pick_alu;
  logic pick_mul;
  logic pick_dot;

  assign pick_alu = pick_valid & (pick_class == CLASS_ALU);
  assign pick_mul = pick_valid & (pick_class == CLASS_MUL);
  assign pick_dot = pick_valid & (pick_class == CLASS_DOT);

  vxu_iq_bus u_even_bus (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_force    (cg_force),
    .pick_any    (pick_any),
    .set_slot8   (|(grant & is_alu & ~odd_dst) | ldc_grant & ~claim_odd),
    .set_slot9   (|(grant & is_mul & ~odd_dst)),
    .set_slot10  (|(grant & is_dot & ~odd_dst)),
    .alu_insert  (pick_alu & ~pick_dst[0]),
    .mul_insert  (pick_mul & ~pick_dst[0]),
    .dot_insert  (pick_dot & ~pick_dst[0]),
    .pick_tag    (pick_dst[TAG_W-1:1]),
    .load_insert (ldc_grant & ~claim_odd),
    .load_tag    (ldc_dst[TAG_W-1:1]),
    .slot8_busy  (even_slot8_busy),
    .slot9_busy  (even_slot9_busy),
    .wake_valid  (even_wake_valid),
    .wake_tag    (even_wake_tag),
    .busy        (even_busy)
  );

  vxu_iq_bus u_odd_bus (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .cg_force    (cg_force),
    .pick_any    (pick_any),
    .set_slot8   (|(grant & is_alu & odd_dst) | ldc_grant & claim_odd),
    .set_slot9   (|(grant & is_mul & odd_dst)),
    .set_slot10  (|(grant & is_dot & odd_dst)),
    .alu_insert  (pick_alu & pick_dst[0]),
    .mul_insert  (pick_mul & pick_dst[0]),
    .dot_insert  (pick_dot & pick_dst[0]),
    .pick_tag    (pick_dst[TAG_W-1:1]),
    .load_insert (ldc_grant & claim_odd),
    .load_tag    (ldc_dst[TAG_W-1:1]),
    .slot8_busy  (odd_slot8_busy),
    .slot9_busy  (odd_slot9_busy),
    .wake_valid  (odd_wake_valid),
    .wake_tag    (odd_wake_tag),
    .busy        (odd_busy)
  );

  // ------------------------------------------------------------------------
  // Status
  // ------------------------------------------------------------------------

  assign empty      = ~|valid_q;
  assign pipes_busy = even_busy | odd_busy;

endmodule
