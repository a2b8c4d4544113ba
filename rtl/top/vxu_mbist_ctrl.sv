// ===========================================================================
// vxu_mbist_ctrl.sv  MBIST start, status and TAP handshake
// ===========================================================================

module vxu_mbist_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Start sources
  input  logic         mbist_start_req,
  input  logic         tap_req,
  input  logic         tap_start,
  output logic         tap_ack,
  output logic [61:0]  tap_status,

  // Cluster
  input  logic         cluster_idle,
  output logic         mbist_active,
  output logic         mbist_start,

  // Engines
  input  logic [5:0]   engine_running,
  input  logic [29:0]  engine_done,
  input  logic [29:0]  engine_fail,

  // Status
  output logic         mbist_running,
  output logic         mbist_done_all,
  output logic         mbist_fail_any,
  output logic [29:0]  mbist_done,
  output logic [29:0]  mbist_fail
);

  // ---------------------------------------------------------------------------
  // Register-port start
  // ---------------------------------------------------------------------------
  // The request lasts one reg_clk cycle, which is two clk cycles. The delayed
  // copy resets high, so a request still up as the core leaves reset is
  // not taken as new.
  logic  reg_req_q;
  logic  reg_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_req_q <= 1'b1;
    end else begin
      reg_req_q <= mbist_start_req;
    end
  end

  assign reg_start = mbist_start_req & ~reg_req_q;

  // ---------------------------------------------------------------------------
  // TAP handshake
  // ---------------------------------------------------------------------------
  // The acknowledge resets high and then follows the synchronized request.
  // A request that is still up after the core reset is therefore answered
  // without being acted on, and the TAP sees an open acknowledge while the
  // core is in reset.
  logic  tap_req_sync;
  logic  tap_take;
  logic  tap_begin;

  vxu_sync u_req_sync (
    .clk (clk),
    .d   (tap_req),
    .q   (tap_req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_ack <= 1'b1;
    end else begin
      tap_ack <= tap_req_sync;
    end
  end

  // tap_start and tap_status are stable while the request and acknowledge are up
  assign tap_take  = tap_req_sync & ~tap_ack & rst_n;
  assign tap_begin = tap_take & tap_start;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  // The start is decided in the cycle of the request, from an idle signal
  // that includes the transfers of that cycle, so the ready outputs fall
  // only for a run that really starts.
  localparam logic [2:0] LAUNCH = 3'd5;
  localparam logic [2:0] DRAIN  = 3'd2;

  typedef enum logic [1:0] {
    ST_IDLE,
    ST_LAUNCH,
    ST_RUN,
    ST_DRAIN
  } state_e;

  state_e       state;
  logic [2:0]   wait_count;
  logic         any_running;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      any_running <= 1'b0;
    end else begin
      any_running <= |engine_running;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= ST_IDLE;
      wait_count   <= '0;
      mbist_active <= 1'b0;
      mbist_start  <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      case (state)
        ST_IDLE: begin
          if ((reg_start || tap_begin) && cluster_idle) begin
            state        <= ST_LAUNCH;
            wait_count   <= LAUNCH;
            mbist_active <= 1'b1;
            mbist_start  <= 1'b1;
          end
        end
        ST_LAUNCH: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == '0) begin
            state <= ST_RUN;
          end
        end
        ST_RUN: begin
          if (!any_running) begin
            state      <= ST_DRAIN;
            wait_count <= DRAIN;
          end
        end
        default: begin
          wait_count <= wait_count - 1'b1;
          if (wait_count == '0) begin
            state        <= ST_IDLE;
            mbist_active <= 1'b0;
          end
        end
      endcase
    end
  end

  assign mbist_running = mbist_active;

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  logic  result_clk;
  logic  snapshot_clk;

  vxu_icg u_icg_result (
    .clk  (clk),
    .en   (mbist_active | ~rst_n),
    .se   (scan_en),
    .gclk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      mbist_done <= '0;
      mbist_fail <= '0;
    end else begin
      mbist_done <= engine_done;
      mbist_fail <= engine_fail;
    end
  end

  assign mbist_done_all = &mbist_done;
  assign mbist_fail_any = |mbist_fail;

  // Snapshot for the TAP, loaded only when a request is taken
  vxu_icg u_icg_snapshot (
    .clk  (clk),
    .en   (tap_take),
    .se   (scan_en),
    .gclk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    tap_status <= {mbist_fail_any, mbist_running, mbist_fail, mbist_done};
  end

endmodule
