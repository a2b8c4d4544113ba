// ===========================================================================
// vxu_tap.sv  IEEE 1149.1 test access port with MBIST registers
// ===========================================================================

module vxu_tap (
  input  logic         tck,
  input  logic         trst_n,
  input  logic         tms,
  input  logic         tdi,
  output logic         tdo,

  // Handshake to the clk domain
  output logic         tap_req,
  output logic         tap_start,
  input  logic         tap_ack,
  input  logic [61:0]  tap_status
);

  // ---------------------------------------------------------------------------
  // Instructions
  // ---------------------------------------------------------------------------
  localparam logic [3:0]  IR_IDCODE       = 4'h1;
  localparam logic [3:0]  IR_MBIST_START  = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
  localparam logic [31:0] IDCODE          = 32'h27C0_A001;

  // ---------------------------------------------------------------------------
  // Controller
  // ---------------------------------------------------------------------------
  typedef enum logic [3:0] {
    TEST_LOGIC_RESET,
    RUN_TEST_IDLE,
    SELECT_DR,
    CAPTURE_DR,
    SHIFT_DR,
    EXIT1_DR,
    PAUSE_DR,
    EXIT2_DR,
    UPDATE_DR,
    SELECT_IR,
    CAPTURE_IR,
    SHIFT_IR,
    EXIT1_IR,
    PAUSE_IR,
    EXIT2_IR,
    UPDATE_IR
  } tap_state_e;

  tap_state_e  state;
  tap_state_e  state_next;

  always_comb begin
    if (tms) begin
      case (state)
        TEST_LOGIC_RESET: state_next = TEST_LOGIC_RESET;
        RUN_TEST_IDLE:    state_next = SELECT_DR;
        SELECT_DR:        state_next = SELECT_IR;
        CAPTURE_DR:       state_next = EXIT1_DR;
        SHIFT_DR:         state_next = EXIT1_DR;
        EXIT1_DR:         state_next = UPDATE_DR;
        PAUSE_DR:         state_next = EXIT2_DR;
        EXIT2_DR:         state_next = UPDATE_DR;
        UPDATE_DR:        state_next = SELECT_DR;
        SELECT_IR:        state_next = TEST_LOGIC_RESET;
        CAPTURE_IR:       state_next = EXIT1_IR;
        SHIFT_IR:         state_next = EXIT1_IR;
        EXIT1_IR:         state_next = UPDATE_IR;
        PAUSE_IR:         state_next = EXIT2_IR;
        EXIT2_IR:         state_next = UPDATE_IR;
        default:          state_next = SELECT_DR;
      endcase
    end else begin
      case (state)
        TEST_LOGIC_RESET: state_next = RUN_TEST_IDLE;
        RUN_TEST_IDLE:    state_next = RUN_TEST_IDLE;
        SELECT_DR:        state_next = CAPTURE_DR;
        CAPTURE_DR:       state_next = SHIFT_DR;
        SHIFT_DR:         state_next = SHIFT_DR;
        EXIT1_DR:         state_next = PAUSE_DR;
        PAUSE_DR:         state_next = PAUSE_DR;
        EXIT2_DR:         state_next = SHIFT_DR;
        UPDATE_DR:        state_next = RUN_TEST_IDLE;
        SELECT_IR:        state_next = CAPTURE_IR;
        CAPTURE_IR:       state_next = SHIFT_IR;
        SHIFT_IR:         state_next = SHIFT_IR;
        EXIT1_IR:         state_next = PAUSE_IR;
        PAUSE_IR:         state_next = PAUSE_IR;
        EXIT2_IR:         state_next = SHIFT_IR;
        default:          state_next = RUN_TEST_IDLE;
      endcase
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Instruction register
  // ---------------------------------------------------------------------------
  logic        ir_clk;
  logic [3:0]  ir_shift;
  logic [3:0]  ir;

  vxu_icg u_icg_ir (
    .clk  (tck),
    .en   ((state == CAPTURE_IR) | (state == SHIFT_IR)),
    .se   (1'b0),
    .gclk (ir_clk)
  );

  always_ff @(posedge ir_clk) begin
    if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // ---------------------------------------------------------------------------
  // Data registers
  // ---------------------------------------------------------------------------
  // One shift register serves every data register. Its length follows the
  // instruction: 32 for IDCODE, 62 for MBIST_STATUS, 1 otherwise.
  logic         dr_clk;
  logic [61:0]  dr_shift;
  logic [61:0]  dr_next;
  logic [61:0]  status_copy;
  logic         sel_idcode;
  logic         sel_status;

  assign sel_idcode = (ir == IR_IDCODE);
  assign sel_status = (ir == IR_MBIST_STATUS);

  vxu_icg u_icg_dr (
    .clk  (tck),
    .en   ((state == CAPTURE_DR) | (state == SHIFT_DR)),
    .se   (1'b0),
    .gclk (dr_clk)
  );

  always_comb begin
    if (state == CAPTURE_DR) begin
      if (sel_idcode) begin
        dr_next = {30'd0, IDCODE};
      end else if (sel_status) begin
        dr_next = status_copy;
      end else begin
        dr_next = '0;
      end
    end else begin
      dr_next = {tdi, dr_shift[61:1]};
      if (sel_idcode) begin
        dr_next[31] = tdi;
      end else if (!sel_status) begin
        dr_next[0] = tdi;
      end
    end
  end

  always_ff @(posedge dr_clk) begin
    dr_shift <= dr_next;
  end

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // MBIST_START raises a start request at Update-DR. While MBIST_STATUS is the
  // instruction, status requests repeat whenever the handshake is closed, and
  // each acknowledge loads a fresh copy of the clk-domain status.
  logic  ack_sync;
  logic  start_pending;
  logic  copy_clk;

  vxu_sync u_ack_sync (
    .clk (tck),
    .d   (tap_ack),
    .q   (ack_sync)
  );

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      start_pending <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_START && dr_shift[0]) begin
      start_pending <= 1'b1;
    end else if (!tap_req && !ack_sync) begin
      start_pending <= 1'b0;
    end
  end

  // The request and its data have no reset, so trst_n never clears an open
  // handshake. The clk side holds the acknowledge high while the core is in
  // reset, which closes any request left from power-up without acting on it.
  always_ff @(posedge tck) begin
    if (tap_req) begin
      if (ack_sync) begin
        tap_req <= 1'b0;
      end
    end else if (!ack_sync && (start_pending || sel_status)) begin
      tap_req   <= 1'b1;
      tap_start <= start_pending;
    end
  end

  vxu_icg u_icg_copy (
    .clk  (tck),
    .en   (tap_req & ack_sync),
    .se   (1'b0),
    .gclk (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge trst_n) begin
    if (!trst_n) begin
      status_copy <= '0;
    end else begin
      status_copy <= tap_status;
    end
  end

  // ---------------------------------------------------------------------------
  // Test data out
  // ---------------------------------------------------------------------------
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

endmodule
