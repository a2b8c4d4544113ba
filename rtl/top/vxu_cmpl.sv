// ===========================================================================
// vxu_cmpl.sv  Issue control pipeline and completion reports
// ===========================================================================

module vxu_cmpl
  import vxu_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Registered pick in PA
  input  logic                pick_valid,
  input  logic [1:0]          pick_class,
  input  logic                pick_bus,

  // PD
  output logic                pd_valid,
  input  logic [ROB_W-1:0]    pd_rob,
  input  logic [STID_W-1:0]   pd_stid,

  // Store data operation in cycle 5
  output logic                std_valid,
  output logic [ROB_W-1:0]    std_rob,
  output logic [STID_W-1:0]   std_stid,

  // Completion in WB, before reset gating
  output logic                even_valid,
  output logic [ROB_W-1:0]    even_rob,
  output logic                odd_valid,
  output logic [ROB_W-1:0]    odd_rob,

  output logic                busy
);

  // ---------------------------------------------------------------------------
  // PD control
  // ---------------------------------------------------------------------------
  logic        pd_clk;
  logic [1:0]  pd_class;
  logic        pd_bus;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pd_valid <= 1'b0;
    end else begin
      pd_valid <= pick_valid;
    end
  end

  vxu_icg u_pd_icg (
    .clk  (clk),
    .en   (pick_valid),
    .se   (scan_en),
    .gclk (pd_clk)
  );

  always_ff @(posedge pd_clk) begin
    pd_class <= pick_class;
    pd_bus   <= pick_bus;
  end

  // ---------------------------------------------------------------------------
  // Delay line, indexed by the cycle in which a stage is seen
  // ---------------------------------------------------------------------------
  // A store-data operation leaves after cycle 5, an ALU operation after 7
  // and a multiply after 8, so only dot products reach cycle 9. Fields that
  // no later stage reads are left to synthesis to remove.
  logic [9:3]        valid;
  logic [9:3]        valid_in;
  logic [1:0]        op_class [2:9];
  logic              bus      [2:9];
  logic [ROB_W-1:0]  rob      [2:9];
  logic [STID_W-1:0] stid     [2:9];

  assign op_class[2] = pd_class;
  assign bus[2]      = pd_bus;
  assign rob[2]      = pd_rob;
  assign stid[2]     = pd_stid;

  assign valid_in[3] = pd_valid;
  assign valid_in[4] = valid[3];
  assign valid_in[5] = valid[4];
  assign valid_in[6] = valid[5] & (op_class[5] != CLASS_STD);
  assign valid_in[7] = valid[6];
  assign valid_in[8] = valid[7] & (op_class[7] != CLASS_ALU);
  assign valid_in[9] = valid[8] & (op_class[8] == CLASS_DOT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= valid_in;
    end
  end

  for (genvar s = 3; s <= 9; s++) begin : g_stage
    logic              stage_clk;
    logic [1:0]        op_class_q;
    logic              bus_q;
    logic [ROB_W-1:0]  rob_q;
    logic [STID_W-1:0] stid_q;

    vxu_icg u_icg (
      .clk  (clk),
      .en   (valid_in[s]),
      .se   (scan_en),
      .gclk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      op_class_q <= op_class[s-1];
      bus_q      <= bus[s-1];
      rob_q      <= rob[s-1];
      stid_q     <= stid[s-1];
    end

    assign op_class[s] = op_class_q;
    assign bus[s]      = bus_q;
    assign rob[s]      = rob_q;
    assign stid[s]     = stid_q;
  end

  // Store data
  assign std_valid = valid[5] & (op_class[5] == CLASS_STD);
  assign std_rob   = rob[5];
  assign std_stid  = stid[5];

  // ---------------------------------------------------------------------------
  // Completion select
  // ---------------------------------------------------------------------------
  // The occupancy masks allow at most one of the three candidates per bus
  logic [2:0] even_sel;
  logic [2:0] odd_sel;
  logic [2:0] done;
  logic       even_next;
  logic       odd_next;
  logic       even_clk;
  logic       odd_clk;

  assign done[0] = valid[7] & (op_class[7] == CLASS_ALU);
  assign done[1] = valid[8] & (op_class[8] == CLASS_MUL);
  assign done[2] = valid[9];

  assign even_sel = done & ~{bus[9], bus[8], bus[7]};
  assign odd_sel  = done &  {bus[9], bus[8], bus[7]};

  assign even_next = |even_sel;
  assign odd_next  = |odd_sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_valid <= 1'b0;
      odd_valid  <= 1'b0;
    end else begin
      even_valid <= even_next;
      odd_valid  <= odd_next;
    end
  end

  vxu_icg u_even_icg (
    .clk  (clk),
    .en   (even_next | ~rst_n),
    .se   (scan_en),
    .gclk (even_clk)
  );

  vxu_icg u_odd_icg (
    .clk  (clk),
    .en   (odd_next | ~rst_n),
    .se   (scan_en),
    .gclk (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    if (!rst_n) begin
      even_rob <= '0;
    end else begin
      even_rob <= ({ROB_W{even_sel[0]}} & rob[7])
                | ({ROB_W{even_sel[1]}} & rob[8])
                | ({ROB_W{even_sel[2]}} & rob[9]);
    end
  end

  always_ff @(posedge odd_clk) begin
    if (!rst_n) begin
      odd_rob <= '0;
    end else begin
      odd_rob <= ({ROB_W{odd_sel[0]}} & rob[7])
               | ({ROB_W{odd_sel[1]}} & rob[8])
               | ({ROB_W{odd_sel[2]}} & rob[9]);
    end
  end

  assign busy = pd_valid | (|valid) | even_valid | odd_valid;

endmodule
