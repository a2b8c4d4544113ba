// ===========================================================================
// vxu_counters.sv  Status and activity counters for the register port
// ===========================================================================

module vxu_counters (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // From the register port
  input  logic              cnt_en,
  input  logic [2:0]        cnt_clear,
  input  logic              cnt_snap,

  // Activity
  input  logic              pick_valid,
  input  logic              queue_empty,
  input  logic              lbuf_empty,
  input  logic              pipes_empty,
  input  logic              mbist_running,

  output logic [4:0]        status,
  output logic              idle,
  output logic [2:0][31:0]  count,
  output logic [2:0][31:0]  snap_count
);

  // ---------------------------------------------------------------------------
  // Status
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status <= 5'b10111;
    end else begin
      status <= {1'b0, mbist_running, pipes_empty, lbuf_empty, queue_empty};
    end
  end

  assign idle = &status[2:0];

  // ---------------------------------------------------------------------------
  // Counters: CYCLES, IDLE_CYCLES, ISSUED
  // ---------------------------------------------------------------------------
  // A clear from the register port lasts one register-clock cycle, which is
  // two core cycles, so only its first core cycle clears.
  logic [2:0] clear_seen;
  logic [2:0] clear;
  logic [2:0] inc;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= '0;
    end else begin
      clear_seen <= cnt_clear;
    end
  end

  assign clear = cnt_clear & ~clear_seen;

  assign inc[0] = cnt_en;
  assign inc[1] = cnt_en & idle;
  assign inc[2] = cnt_en & pick_valid;

  // The upper 24 bits are clocked only on a carry out of the low byte
  for (genvar c = 0; c < 3; c++) begin : g_count
    logic [7:0]  low;
    logic [23:0] high;
    logic        low_clk;
    logic        high_clk;
    logic        carry;

    assign carry = inc[c] & (&low);

    vxu_icg u_low_icg (
      .clk  (clk),
      .en   (inc[c] | clear[c] | ~rst_n),
      .se   (scan_en),
      .gclk (low_clk)
    );

    vxu_icg u_high_icg (
      .clk  (clk),
      .en   (carry | clear[c] | ~rst_n),
      .se   (scan_en),
      .gclk (high_clk)
    );

    always_ff @(posedge low_clk) begin
      if (!rst_n || clear[c]) begin
        low <= '0;
      end else begin
        low <= low + 1'b1;
      end
    end

    always_ff @(posedge high_clk) begin
      if (!rst_n || clear[c]) begin
        high <= '0;
      end else begin
        high <= high + 1'b1;
      end
    end

    assign count[c] = {high, low};
  end

  // ---------------------------------------------------------------------------
  // Snapshot of all three counters
  // ---------------------------------------------------------------------------
  // SNAP arrives as a one reg_clk cycle pulse, and only its first core
  // cycle copies.
  logic snap_seen;
  logic snap;
  logic snap_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      snap_seen <= 1'b0;
    end else begin
      snap_seen <= cnt_snap;
    end
  end

  assign snap = cnt_snap & ~snap_seen;

  // Open on a SNAP, and during reset so that the copies clear
  vxu_icg u_snap_icg (
    .clk  (clk),
    .en   (snap | ~rst_n),
    .se   (scan_en),
    .gclk (snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    if (!rst_n) begin
      snap_count <= '0;
    end else begin
      snap_count <= count;
    end
  end

endmodule
