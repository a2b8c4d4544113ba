// ===========================================================================
// vxu_regs.sv  AXI4-Lite register port on reg_clk
// ===========================================================================

module vxu_regs (
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         core_rst_n,
  input  logic         scan_en,

  // AXI4-Lite slave
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // Controls to the core domain
  output logic         cg_force,
  output logic         cnt_en,
  output logic [2:0]   cnt_clear,
  output logic         cnt_snap,
  output logic         mbist_start_req,

  // Core-domain state
  input  logic [4:0]   status,
  input  logic [31:0]  cycles,
  input  logic [31:0]  idle_cycles,
  input  logic [31:0]  issued,
  input  logic [31:0]  snap_cycles,
  input  logic [31:0]  snap_idle,
  input  logic [31:0]  snap_issued,
  input  logic         mbist_running,
  input  logic         mbist_done_all,
  input  logic         mbist_fail_any,
  input  logic [29:0]  mbist_done,
  input  logic [29:0]  mbist_fail
);

  // ---------------------------------------------------------------------------
  // Register map
  // ---------------------------------------------------------------------------
  localparam logic [9:0]  WORD_ID           = 10'h000;
  localparam logic [9:0]  WORD_CTRL         = 10'h001;
  localparam logic [9:0]  WORD_STATUS       = 10'h002;
  localparam logic [9:0]  WORD_CYCLES       = 10'h004;
  localparam logic [9:0]  WORD_IDLE_CYCLES  = 10'h005;
  localparam logic [9:0]  WORD_ISSUED       = 10'h006;
  localparam logic [9:0]  WORD_MBIST_CTRL   = 10'h008;
  localparam logic [9:0]  WORD_MBIST_STATUS = 10'h009;
  localparam logic [9:0]  WORD_MBIST_DONE   = 10'h00A;
  localparam logic [9:0]  WORD_MBIST_FAIL   = 10'h00B;
  localparam logic [9:0]  WORD_SNAP_CYCLES  = 10'h00C;
  localparam logic [9:0]  WORD_SNAP_IDLE    = 10'h00D;
  localparam logic [9:0]  WORD_SNAP_ISSUED  = 10'h00E;

  localparam logic [31:0] ID_VALUE          = 32'h7C0A_0101;
  localparam logic [1:0]  RESP_OKAY         = 2'b00;
  localparam logic [1:0]  RESP_SLVERR       = 2'b10;

  // ---------------------------------------------------------------------------
  // Channel state
  // ---------------------------------------------------------------------------
  logic         aw_full;
  logic         w_full;
  logic         ar_full;
  logic         b_valid;
  logic         r_valid;

  logic         aw_take;
  logic         w_take;
  logic         ar_take;
  logic         b_done;
  logic         r_done;

  logic [9:0]   aw_word;
  logic [2:0]   w_data;
  logic         w_strb;
  logic [9:0]   ar_word;

  // Every handshake output is gated by the reset, so no transfer is offered
  // or accepted from the edge at which this domain enters reset.
  assign s_axi_awready = reg_rst_n & ~aw_full;
  assign s_axi_wready  = reg_rst_n & ~w_full;
  assign s_axi_arready = reg_rst_n & ~ar_full;
  assign s_axi_bvalid  = reg_rst_n & b_valid;
  assign s_axi_rvalid  = reg_rst_n & r_valid;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take  = s_axi_wvalid  & s_axi_wready;
  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign b_done  = s_axi_bvalid  & s_axi_bready;
  assign r_done  = s_axi_rvalid  & s_axi_rready;

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic  aw_mapped;
  logic  aw_core;
  logic  ar_mapped;
  logic  ar_core;
  logic  core_ready;
  logic  write_go;
  logic  read_go;

  always_comb begin
    case (aw_word)
      WORD_ID, WORD_CTRL, WORD_STATUS: begin
        aw_mapped = 1'b1;
        aw_core   = 1'b0;
      end
      WORD_CYCLES, WORD_IDLE_CYCLES, WORD_ISSUED,
      WORD_MBIST_CTRL, WORD_MBIST_STATUS, WORD_MBIST_DONE, WORD_MBIST_FAIL,
      WORD_SNAP_CYCLES, WORD_SNAP_IDLE, WORD_SNAP_ISSUED: begin
        aw_mapped = 1'b1;
        aw_core   = 1'b1;
      end
      default: begin
        aw_mapped = 1'b0;
        aw_core   = 1'b0;
      end
    endcase
  end

  always_comb begin
    case (ar_word)
      WORD_ID, WORD_CTRL, WORD_STATUS: begin
        ar_mapped = 1'b1;
        ar_core   = 1'b0;
      end
      WORD_CYCLES, WORD_IDLE_CYCLES, WORD_ISSUED,
      WORD_MBIST_CTRL, WORD_MBIST_STATUS, WORD_MBIST_DONE, WORD_MBIST_FAIL,
      WORD_SNAP_CYCLES, WORD_SNAP_IDLE, WORD_SNAP_ISSUED: begin
        ar_mapped = 1'b1;
        ar_core   = 1'b1;
      end
      default: begin
        ar_mapped = 1'b0;
        ar_core   = 1'b0;
      end
    endcase
  end

  // Core-domain registers wait while the core is in reset
  assign core_ready = core_rst_n;
  assign write_go   = aw_full & w_full & ~b_valid & (core_ready | ~aw_core);
  assign read_go    = ar_full & ~r_valid & (core_ready | ~ar_core);

  // ---------------------------------------------------------------------------
  // Handshake control
  // ---------------------------------------------------------------------------
  // A channel is freed only with its response, so one write and one read
  // are outstanding at most.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      aw_full     <= 1'b0;
      w_full      <= 1'b0;
      b_valid     <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      if (aw_take) begin
        aw_full <= 1'b1;
      end else if (b_done) begin
        aw_full <= 1'b0;
      end

      if (w_take) begin
        w_full <= 1'b1;
      end else if (b_done) begin
        w_full <= 1'b0;
      end

      if (write_go) begin
        b_valid     <= 1'b1;
        s_axi_bresp <= aw_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (b_done) begin
        b_valid     <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      ar_full <= 1'b0;
      r_valid <= 1'b0;
    end else begin
      if (ar_take) begin
        ar_full <= 1'b1;
      end else if (r_done) begin
        ar_full <= 1'b0;
      end

      if (read_go) begin
        r_valid <= 1'b1;
      end else if (r_done) begin
        r_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------
  logic  aw_clk;
  logic  ar_clk;

  vxu_icg u_icg_aw (
    .clk  (reg_clk),
    .en   (aw_take),
    .se   (scan_en),
    .gclk (aw_clk)
  );

  vxu_icg u_icg_ar (
    .clk  (reg_clk),
    .en   (ar_take),
    .se   (scan_en),
    .gclk (ar_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_word <= s_axi_awaddr[11:2];
  end

  // Only the bits that some register stores are kept
  always_ff @(posedge reg_clk) begin
    if (w_take) begin
      w_data <= s_axi_wdata[2:0];
      w_strb <= s_axi_wstrb[0];
    end
  end

  always_ff @(posedge ar_clk) begin
    ar_word <= s_axi_araddr[11:2];
  end

  // ---------------------------------------------------------------------------
  // Register writes
  // ---------------------------------------------------------------------------
  // A write to a counter clears it whatever the data and strobes. Each pulse
  // lasts one reg_clk cycle, so the core side sees it on two clk edges.
  // SNAP is not stored and reads 0.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      cg_force        <= 1'b0;
      cnt_en          <= 1'b1;
      cnt_clear       <= '0;
      cnt_snap        <= 1'b0;
      mbist_start_req <= 1'b0;
    end else begin
      if (write_go && aw_word == WORD_CTRL && w_strb) begin
        cg_force <= w_data[0];
        cnt_en   <= w_data[1];
      end
      cnt_clear[0]    <= write_go & (aw_word == WORD_CYCLES);
      cnt_clear[1]    <= write_go & (aw_word == WORD_IDLE_CYCLES);
      cnt_clear[2]    <= write_go & (aw_word == WORD_ISSUED);
      cnt_snap        <= write_go & (aw_word == WORD_CTRL) & w_strb & w_data[2];
      mbist_start_req <= write_go & (aw_word == WORD_MBIST_CTRL) & w_strb & w_data[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  // Read data is taken in the same edge as a write to the same register
  // takes effect, so a read and a write accepted together return the old value.
  logic         r_clk;
  logic [31:0]  read_value;

  vxu_icg u_icg_r (
    .clk  (reg_clk),
    .en   (read_go | ~reg_rst_n),
    .se   (scan_en),
    .gclk (r_clk)
  );

  always_comb begin
    case (ar_word)
      WORD_ID:           read_value = ID_VALUE;
      WORD_CTRL:         read_value = {30'd0, cnt_en, cg_force};
      WORD_STATUS:       read_value = {27'd0, status};
      WORD_CYCLES:       read_value = cycles;
      WORD_IDLE_CYCLES:  read_value = idle_cycles;
      WORD_ISSUED:       read_value = issued;
      WORD_MBIST_STATUS: read_value = {29'd0, mbist_fail_any, mbist_done_all, mbist_running};
      WORD_MBIST_DONE:   read_value = {2'd0, mbist_done};
      WORD_MBIST_FAIL:   read_value = {2'd0, mbist_fail};
      WORD_SNAP_CYCLES:  read_value = snap_cycles;
      WORD_SNAP_IDLE:    read_value = snap_idle;
      WORD_SNAP_ISSUED:  read_value = snap_issued;
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge r_clk) begin
    if (!reg_rst_n) begin
      s_axi_rdata <= '0;
      s_axi_rresp <= RESP_OKAY;
    end else begin
      s_axi_rdata <= read_value;
      s_axi_rresp <= ar_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

endmodule
