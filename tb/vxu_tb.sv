// ===========================================================================
// vxu_tb.sv  Self-checking testbench of the cluster
// ===========================================================================

module vxu_tb;
  import vxu_tb_pkg::*;

  // =========================================================================
  // Ports of the cluster
  // =========================================================================

  logic         clk;
  logic         reg_clk;
  logic         rst_n;
  logic         reg_rst_n;
  logic         tck;
  logic         trst_n;
  logic         tms;
  logic         tdi;
  logic         tdo;
  logic         scan_en;
  logic         test_mode;
  logic [21:0]  scan_in;
  logic [21:0]  scan_out;

  logic         disp_valid;
  logic         disp_ready;
  logic [1:0]   disp_class;
  logic [3:0]   disp_op;
  logic [1:0]   disp_esize;
  logic         disp_signed;
  logic [6:0]   disp_dst;
  logic [6:0]   disp_src0;
  logic [6:0]   disp_src1;
  logic [6:0]   disp_src2;
  logic [2:0]   disp_srcv;
  logic [7:0]   disp_emask;
  logic [7:0]   disp_rob;
  logic [5:0]   disp_stid;
  logic         disp_ld_valid;
  logic         disp_ld_ready;
  logic [6:0]   disp_ld_dst;

  logic         ld_valid;
  logic         ld_ready;
  logic [6:0]   ld_dst;
  logic [7:0]   ld_emask;
  logic [255:0] ld_data;

  logic         st_valid;
  logic [5:0]   st_stid;
  logic [7:0]   st_rob;
  logic [255:0] st_data;
  logic         cmpl_even_valid;
  logic [7:0]   cmpl_even_rob;
  logic         cmpl_odd_valid;
  logic [7:0]   cmpl_odd_rob;
  logic         cmpl_ld_valid;
  logic [6:0]   cmpl_ld_dst;

  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [11:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [11:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  vxu_top dut (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .reg_rst_n       (reg_rst_n),
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_class      (disp_class),
    .disp_op         (disp_op),
    .disp_esize      (disp_esize),
    .disp_signed     (disp_signed),
    .disp_dst        (disp_dst),
    .disp_src0       (disp_src0),
    .disp_src1       (disp_src1),
    .disp_src2       (disp_src2),
    .disp_srcv       (disp_srcv),
    .disp_emask      (disp_emask),
    .disp_rob        (disp_rob),
    .disp_stid       (disp_stid),
    .disp_ld_valid   (disp_ld_valid),
    .disp_ld_ready   (disp_ld_ready),
    .disp_ld_dst     (disp_ld_dst),
    .ld_valid        (ld_valid),
    .ld_ready        (ld_ready),
    .ld_dst          (ld_dst),
    .ld_emask        (ld_emask),
    .ld_data         (ld_data),
    .st_valid        (st_valid),
    .st_stid         (st_stid),
    .st_rob          (st_rob),
    .st_data         (st_data),
    .cmpl_even_valid (cmpl_even_valid),
    .cmpl_even_rob   (cmpl_even_rob),
    .cmpl_odd_valid  (cmpl_odd_valid),
    .cmpl_odd_rob    (cmpl_odd_rob),
    .cmpl_ld_valid   (cmpl_ld_valid),
    .cmpl_ld_dst     (cmpl_ld_dst),
    .s_axi_awvalid   (s_axi_awvalid),
    .s_axi_awready   (s_axi_awready),
    .s_axi_awaddr    (s_axi_awaddr),
    .s_axi_wvalid    (s_axi_wvalid),
    .s_axi_wready    (s_axi_wready),
    .s_axi_wdata     (s_axi_wdata),
    .s_axi_wstrb     (s_axi_wstrb),
    .s_axi_bvalid    (s_axi_bvalid),
    .s_axi_bready    (s_axi_bready),
    .s_axi_bresp     (s_axi_bresp),
    .s_axi_arvalid   (s_axi_arvalid),
    .s_axi_arready   (s_axi_arready),
    .s_axi_araddr    (s_axi_araddr),
    .s_axi_rvalid    (s_axi_rvalid),
    .s_axi_rready    (s_axi_rready),
    .s_axi_rdata     (s_axi_rdata),
    .s_axi_rresp     (s_axi_rresp)
  );

  vxu_tb_stream stream (
    .clk             (clk),
    .rst_n           (rst_n),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_class      (disp_class),
    .disp_op         (disp_op),
    .disp_esize      (disp_esize),
    .disp_signed     (disp_signed),
    .disp_dst        (disp_dst),
    .disp_src0       (disp_src0),
    .disp_src1       (disp_src1),
    .disp_src2       (disp_src2),
    .disp_srcv       (disp_srcv),
    .disp_emask      (disp_emask),
    .disp_rob        (disp_rob),
    .disp_stid       (disp_stid),
    .disp_ld_valid   (disp_ld_valid),
    .disp_ld_ready   (disp_ld_ready),
    .disp_ld_dst     (disp_ld_dst),
    .ld_valid        (ld_valid),
    .ld_ready        (ld_ready),
    .ld_dst          (ld_dst),
    .ld_emask        (ld_emask),
    .ld_data         (ld_data),
    .st_valid        (st_valid),
    .st_stid         (st_stid),
    .st_rob          (st_rob),
    .st_data         (st_data),
    .cmpl_even_valid (cmpl_even_valid),
    .cmpl_even_rob   (cmpl_even_rob),
    .cmpl_odd_valid  (cmpl_odd_valid),
    .cmpl_odd_rob    (cmpl_odd_rob),
    .cmpl_ld_valid   (cmpl_ld_valid),
    .cmpl_ld_dst     (cmpl_ld_dst)
  );

  vxu_tb_axi axi (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

  vxu_tb_tap tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo)
  );

  // =========================================================================
  // Run settings, clocks and bookkeeping
  // =========================================================================

  string       test;
  int          seed;
  real         period_ns;
  int          errors;
  logic [31:0] seed_state;
  logic [31:0] ctrl_shadow;
  bit          traffic_done;
  bit          want_access;
  bit          access_waiting;
  int          release_cycle;
  int          bvalid_rise;
  int          bvalid_rise_before;
  int          rvalid_rise;
  bit          bvalid_last;
  bit          rvalid_last;
  bit          reset_seen;
  int          reset_fall_edge;
  int          reset_rise_edge;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: %s (cycle %0d, %0.1f ns)", message, stream.cycle, $realtime);
  endtask

  function automatic int random_below(int limit);
    seed_state = seed_state ^ (seed_state << 13);
    seed_state = seed_state ^ (seed_state >> 17);
    seed_state = seed_state ^ (seed_state << 5);
    return limit <= 1 ? 0 : int'(seed_state % 32'(limit));
  endfunction

  function automatic real random_phase_ns();
    return period_ns * real'(50 + random_below(900)) / 1000.0;
  endfunction

  // reg_clk rises with every second rising edge of clk
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      reg_clk = ~reg_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Watchdog
  initial begin
    #1ms;
    $display("ERROR: watchdog expired: segment %0d running %0d, op %0d of %0d, load %0d of %0d, AR %0d/%0d AW %0d/%0d W %0d/%0d B %0d/%0d R %0d/%0d",
             stream.segment, stream.running, stream.op_next, stream.op_end, stream.load_next, stream.load_end,
             s_axi_arvalid, s_axi_arready, s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready,
             s_axi_bvalid, s_axi_bready, s_axi_rvalid, s_axi_rready);
    $display("BENCH FAIL: watchdog expired in test %s", test);
    $finish;
  end

  // Cycles in which BVALID and RVALID last rose, counted like the stream's
  // cycles. A response is registered at the edge at which a write takes
  // effect or a read takes its data, so these give the edges of both.
  always @(negedge clk) begin
    #(0.01ns);
    if (s_axi_bvalid && !bvalid_last) begin
      bvalid_rise_before = bvalid_rise;
      bvalid_rise = stream.cycle;
    end
    if (s_axi_rvalid && !rvalid_last)
      rvalid_rise = stream.cycle;
    bvalid_last = s_axi_bvalid;
    rvalid_last = s_axi_rvalid;
  end

  // Edges that first sample rst_n low (E0) and high again (R0), numbered
  // like bvalid_rise
  always @(posedge clk) begin
    if (!rst_n && !reset_seen) begin
      reset_seen = 1'b1;
      reset_fall_edge = stream.cycle + 1;
    end else if (rst_n && reset_seen) begin
      reset_seen = 1'b0;
      reset_rise_edge = stream.cycle + 1;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  // rst_n falls between edges. Once the logic is in reset the next segment,
  // if any, is offered so that its first transfers wait at the ports and go
  // in the first cycle out of reset.
  task automatic core_reset(input int low_cycles, input int next_segment);
    @(posedge clk);
    #(random_phase_ns());
    rst_n = 1'b0;
    while (!stream.in_reset)
      @(posedge clk);
    if (next_segment >= 0)
      stream.start_segment(next_segment);
    repeat (low_cycles) @(posedge clk);
    #(random_phase_ns());
    rst_n = 1'b1;
  endtask

  task automatic reg_reset(input int low_cycles);
    @(posedge reg_clk);
    #(random_phase_ns() * 2.0);
    reg_rst_n = 1'b0;
    while (!axi.in_reset)
      @(posedge reg_clk);
    ctrl_shadow = CTRL_RESET;
    repeat (low_cycles) @(posedge reg_clk);
    #(random_phase_ns() * 2.0);
    reg_rst_n = 1'b1;
  endtask

  // =========================================================================
  // Register port helpers
  // =========================================================================

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data, input string what);
    axi.expect_write(addr, data, 4'hF, 0, 0, RESP_OKAY, what);
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data, input string what);
    axi.read_value(addr, data, what);
  endtask

  // A counter read must lie between the cycles from the end of the clearing
  // write to the start of the read and those from the start of the write to
  // the end of the read.
  task automatic check_count(input logic [11:0] addr, input string what, input int clear_start,
                             input int clear_end, input int scale_percent);
    logic [31:0] value;
    int read_start;
    int low;
    int high;
    read_start = stream.cycle;
    read_reg(addr, value, what);
    low = ((read_start - clear_end) * scale_percent) / 100 - 4;
    high = stream.cycle - clear_start + 4;
    if (int'(value) < low || int'(value) > high)
      fail($sformatf("%s reads %0d, expected %0d to %0d", what, value, low, high));
  endtask

  // A counter that counts in every cycle after a clear answered at
  // clear_edge holds this value from the given edge on
  function automatic logic [31:0] counted(input int clear_edge, input int edge_number);
    return 32'(edge_number - clear_edge - 1);
  endfunction

  // Reads a counter that has counted in every cycle since its clear
  task automatic expect_counted(input logic [11:0] addr, input int clear_edge, input string what);
    logic [31:0] value;
    read_reg(addr, value, what);
    if (value != counted(clear_edge, rvalid_rise - 1))
      fail($sformatf("%s reads %0d, expected %0d", what, value, counted(clear_edge, rvalid_rise - 1)));
  endtask

  task automatic expect_snapshot(input logic [31:0] cycles, input logic [31:0] idle, input logic [31:0] issued,
                                 input string when);
    axi.expect_read(ADDR_SNAP_CYCLES, cycles, 32'hFFFF_FFFF, RESP_OKAY, {"SNAP_CYCLES ", when});
    axi.expect_read(ADDR_SNAP_IDLE, idle, 32'hFFFF_FFFF, RESP_OKAY, {"SNAP_IDLE_CYCLES ", when});
    axi.expect_read(ADDR_SNAP_ISSUED, issued, 32'hFFFF_FFFF, RESP_OKAY, {"SNAP_ISSUED ", when});
  endtask

  // Must be called at a rising edge of reg_clk with the port idle. The write
  // is then taken at the next reg_clk edge and answered (W) at the one after,
  // four clk edges on, and the copy edge is the clk edge after W.
  task automatic snap_now(input logic [31:0] value, input string what, output int copy_edge);
    int start;
    start = stream.cycle + 1;
    copy_edge = start + 5;
    write_reg(ADDR_CTRL, value, what);
    if (bvalid_rise != start + 4)
      fail($sformatf("%s answered at edge %0d, expected %0d", what, bvalid_rise, start + 4));
  endtask

  task automatic snap_at(input int snap_edge, input string what);
    int unused;
    do
      @(posedge reg_clk);
    while (stream.cycle + 5 < snap_edge);
    if (stream.cycle + 5 != snap_edge)
      fail($sformatf("%s cannot be answered at edge %0d", what, snap_edge));
    snap_now(CTRL_SNAP, what, unused);
  endtask

  // SNAP with rst_n moved to level so that the first clk edge that samples
  // it is copy_edge - 4 + delay
  task automatic snap_with_reset(input int delay, input bit level, input string what, output int copy_edge);
    @(posedge reg_clk);
    fork
      snap_now(CTRL_SNAP, what, copy_edge);
      begin
        repeat (delay) @(posedge clk);
        #(random_phase_ns());
        rst_n = level;
      end
    join
  endtask

  // Done bits appear as macros finish and stay until the next start
  task automatic check_done_bits(input string how, input logic [31:0] done, input logic [31:0] done_before,
                                 input int elapsed);
    if ((done & ~ALL_MACROS) != '0)
      fail($sformatf("MBIST_DONE reads %08h, with reserved bits set", done));
    if ((done_before & ~done) != '0)
      fail($sformatf("MBIST_DONE reads %08h after %08h in the run started by %s", done, done_before, how));
    if (elapsed < MARCH_64_CYCLES && (done & MACROS_64) != '0)
      fail($sformatf("MBIST_DONE reads %08h %0d cycles after the start by %s, before any 64-entry macro can finish",
                     done, elapsed, how));
    if (elapsed < MARCH_32_CYCLES && (done & MACROS_32) != '0)
      fail($sformatf("MBIST_DONE reads %08h %0d cycles after the start by %s, before a payload macro can finish",
                     done, elapsed, how));
  endtask

  // Clears a counter that advances in every cycle and reads it back. The
  // offset counts the edges from the answered write to the edge from which
  // the counter counts again.
  task automatic clear_offset(input logic [11:0] addr, input int order, input string what, output int offset,
                              output int write_edge, output int read_edge);
    logic [31:0] value;
    axi.expect_write(addr, 32'hFFFF_FFFF, 4'(order * 5), order, order, RESP_OKAY, what);
    write_edge = bvalid_rise;
    read_reg(addr, value, what);
    read_edge = rvalid_rise;
    offset = read_edge - 1 - int'(value) - write_edge;
  endtask

  // Waits for the run that follows runs_before to start and finish, with
  // its status polled on the way. With restart set, a second start is
  // written while the run goes on; it must be ignored.
  task automatic wait_mbist_done(input string how, input int runs_before, output int cycles, input bit restart = 1'b0);
    logic [31:0] status;
    logic [31:0] done;
    logic [31:0] done_before;
    logic [31:0] failed;
    int started;
    bit seen_running;
    started = stream.cycle;
    cycles = 0;
    while (stream.mbist_runs == runs_before) begin
      @(negedge clk);
      if (stream.cycle - started > 2000) begin
        fail($sformatf("MBIST started by %s did not start", how));
        return;
      end
    end

    // Poll
    started = stream.ready_low_start;
    seen_running = 1'b0;
    done_before = '0;
    forever begin
      read_reg(ADDR_MBIST_DONE, done, "MBIST_DONE");
      check_done_bits(how, done, done_before, rvalid_rise - started);
      done_before = done;
      read_reg(ADDR_MBIST_FAIL, failed, "MBIST_FAIL");
      if (failed != '0)
        fail($sformatf("MBIST_FAIL reads %08h in the run started by %s", failed, how));
      read_reg(ADDR_MBIST_STATUS, status, "MBIST_STATUS");
      if (status[0] && !seen_running) begin
        seen_running = 1'b1;
        axi.expect_read(ADDR_STATUS, 32'h0000_0008, 32'h0000_0018, RESP_OKAY, "STATUS while MBIST runs");
        if (restart)
          write_reg(ADDR_MBIST_CTRL, 32'h1, "MBIST_CTRL while MBIST runs");
      end
      if (!status[0] && status[1])
        break;
      if (stream.cycle - started > MBIST_TIMEOUT) begin
        fail($sformatf("MBIST started by %s did not finish (MBIST_STATUS %08h)", how, status));
        break;
      end
      reg_cycles(8);
    end
    if (!seen_running)
      fail($sformatf("MBIST_STATUS never showed the run started by %s as running", how));
    if (status[2])
      fail($sformatf("MBIST started by %s reports a failing macro", how));
    axi.expect_read(ADDR_MBIST_DONE, ALL_MACROS, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_DONE");
    axi.expect_read(ADDR_MBIST_FAIL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_FAIL");
    while (!disp_ld_ready)
      @(negedge clk);
    core_cycles(2);

    // Run length, from the ready outputs
    cycles = stream.mbist_length;
    if (cycles != MBIST_RUN_CYCLES)
      fail($sformatf("MBIST started by %s held the ready outputs low for %0d cycles, expected %0d",
                     how, cycles, MBIST_RUN_CYCLES));
  endtask

  // The TAP's status copy is refreshed by handshakes, so it is read until it
  // shows the finished run
  task automatic check_tap_status(input string how);
    logic [63:0] status;
    for (int i = 0; i < 4; i++) begin
      tap.read_status(status);
      if (!status[60] && status[29:0] == ALL_MACROS[29:0])
        break;
    end
    if (status[60] || status[29:0] != ALL_MACROS[29:0] || status[59:30] != '0 || status[61])
      fail($sformatf("TAP MBIST_STATUS after %s reads %016h", how, status));
  endtask

  task automatic mbist_by_registers(input bit restart = 1'b0);
    int runs;
    int cycles;
    runs = stream.mbist_runs;
    stream.mbist_allowed = 1'b1;
    write_reg(ADDR_MBIST_CTRL, 32'h1, "MBIST_CTRL");
    wait_mbist_done("MBIST_CTRL", runs, cycles, restart);
    core_cycles(40);
    stream.mbist_allowed = 1'b0;
    if (stream.mbist_runs != runs + 1)
      fail($sformatf("MBIST_CTRL started %0d runs, expected 1", stream.mbist_runs - runs));
    $display("FIGURE mbist_cycles %0d", cycles);
  endtask

  // A core reset in the middle of a run stops it and clears its results
  task automatic mbist_cut_by_reset();
    logic [31:0] done;
    int runs;
    runs = stream.mbist_runs;
    stream.mbist_allowed = 1'b1;
    write_reg(ADDR_MBIST_CTRL, 32'h1, "MBIST_CTRL");
    while (stream.mbist_runs == runs)
      @(negedge clk);
    core_cycles(300);
    read_reg(ADDR_MBIST_DONE, done, "MBIST_DONE");
    check_done_bits("MBIST_CTRL", done, '0, rvalid_rise - stream.ready_low_start);
    core_reset(4, -1);
    while (stream.in_reset)
      @(posedge clk);
    stream.mbist_allowed = 1'b0;
    axi.expect_read(ADDR_STATUS, 32'h0000_0007, 32'hFFFF_FFFF, RESP_OKAY, "STATUS after a core reset during MBIST");
    axi.expect_read(ADDR_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_STATUS after a core reset during MBIST");
    axi.expect_read(ADDR_MBIST_DONE, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_DONE after a core reset during MBIST");
    axi.expect_read(ADDR_MBIST_FAIL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_FAIL after a core reset during MBIST");
    core_cycles(100);
    if (stream.mbist_runs != runs + 1)
      fail($sformatf("%0d MBIST runs after a core reset stopped one", stream.mbist_runs - runs - 1));
  endtask

  // After a finished run and a core reset, a start from the TAP with a read
  // of MBIST_DONE that takes its data in the second cycle of the new run. No
  // macro can have finished then, so a done bit that the reset failed to
  // clear shows. The register port takes data only on reg_clk edges, so the
  // request is moved along tck until the start lands on one.
  task automatic mbist_by_tap_after_reset();
    logic [63:0] unused;
    logic [31:0] done;
    logic [1:0] resp;
    bit ok;
    bit aligned;
    int runs;
    int cycles;
    int requested;
    aligned = 1'b0;
    for (int attempt = 0; attempt < 8 && !aligned; attempt++) begin
      core_reset(4, -1);
      while (stream.in_reset)
        @(posedge clk);
      core_cycles(8);
      axi.expect_read(ADDR_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_STATUS after a core reset");
      axi.expect_read(ADDR_MBIST_DONE, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_DONE after a core reset");
      runs = stream.mbist_runs;
      stream.mbist_allowed = 1'b1;

      // Exit1-DR to Pause-DR for attempt cycles, then Update-DR. The request
      // rises two tck edges later and is taken on the third clk edge after it.
      tap.load_ir(IR_MBIST_START);
      tap.shift(1'b0, 64'd1, 1, unused);
      tap.steps(1'b0, 1 + attempt);
      tap.steps(1'b1, 2);
      tap.steps(1'b0, 2);
      requested = stream.cycle;
      @(posedge clk);
      #(0.05ns);
      if (reg_clk) begin
        axi.read(ADDR_MBIST_DONE, done, resp, ok);
        aligned = ok && stream.ready_low_start > requested && rvalid_rise == stream.ready_low_start + 2;
        if (aligned)
          check_done_bits("MBIST_START after a core reset", done, '0, 2);
      end
      tap.steps(1'b0, 10);
      wait_mbist_done("MBIST_START", runs, cycles);
      check_tap_status("a run started by the TAP");
      core_cycles(40);
      stream.mbist_allowed = 1'b0;
      if (stream.mbist_runs != runs + 1)
        fail($sformatf("MBIST_START started %0d runs, expected 1", stream.mbist_runs - runs));
    end
    if (!aligned)
      fail("no MBIST_DONE read took its data in the second cycle of a run started from the TAP");
  endtask

  // One random access with the register port's checks, for traffic tests
  task automatic register_access(input bit tolerant);
    logic [31:0] data;
    logic [31:0] value;
    logic [1:0] resp;
    bit ok;
    logic [11:0] unmapped [4] = '{12'h00C, 12'h01C, 12'h03C, 12'hFFC};
    case (random_below(9))
      0: begin
        axi.read(ADDR_ID, data, resp, ok);
        if (ok && (resp != RESP_OKAY || data != ID_VALUE))
          fail($sformatf("ID reads %08h response %0d", data, resp));
      end
      1: begin
        axi.read(ADDR_CTRL, data, resp, ok);
        if (ok && (resp != RESP_OKAY || data != ctrl_shadow))
          fail($sformatf("CTRL reads %08h, expected %08h", data, ctrl_shadow));
      end
      2: begin
        value = {30'(random_below(1 << 30)), 1'b1, 1'(random_below(2))};
        axi.write(ADDR_CTRL, value, 4'hF, random_below(3), random_below(4), resp, ok);
        if (ok) begin
          if (resp != RESP_OKAY)
            fail($sformatf("CTRL write response %0d", resp));
          ctrl_shadow = value & 32'h3;
        end
      end
      3: begin
        axi.read(ADDR_STATUS, data, resp, ok);
        if (ok && (resp != RESP_OKAY || data[31:4] != '0 || data[3]))
          fail($sformatf("STATUS reads %08h in traffic", data));
      end
      4: begin
        axi.read(ADDR_CYCLES, data, resp, ok);
        if (ok && resp != RESP_OKAY)
          fail($sformatf("CYCLES read response %0d", resp));
      end
      5: begin
        axi.read(unmapped[random_below(4)], data, resp, ok);
        if (ok && resp != RESP_SLVERR)
          fail($sformatf("read of an unmapped address answered %0d", resp));
      end
      6: begin
        axi.write(unmapped[random_below(4)], 32'hFFFF_FFFF, 4'hF, random_below(3), random_below(3), resp, ok);
        if (ok && resp != RESP_SLVERR)
          fail($sformatf("write to an unmapped address answered %0d", resp));
      end
      7: begin
        axi.read(ADDR_MBIST_STATUS, data, resp, ok);
        if (ok && (resp != RESP_OKAY || data[0]))
          fail($sformatf("MBIST_STATUS reads %08h in traffic", data));
      end
      default: begin
        axi.read(ADDR_ISSUED, data, resp, ok);
        if (ok && resp != RESP_OKAY)
          fail($sformatf("ISSUED read response %0d", resp));
      end
    endcase
    if (!ok && !tolerant)
      fail("a register access was dropped with no reset");
    reg_cycles(random_below(6));
  endtask

  // =========================================================================
  // Power workloads
  // =========================================================================

  task automatic test_full_load();
    int window;
    int model_busy;
    longint ops_per_kcycle;
    longint busy_x100;
    real start_ns;
    real end_ns;
    window = int'(stream.info_mem[5]);
    model_busy = int'(stream.info_mem[4]);

    stream.run_segment(0);
    stream.start_segment(1);
    while (stream.ops_completed < 64)
      @(posedge clk);
    start_ns = $realtime;
    stream.window_left = window;
    while (stream.window_left > 0)
      @(posedge clk);
    end_ns = $realtime;
    stream.wait_segment();
    stream.run_segment(2);

    ops_per_kcycle = stream.window_ops * 1000 / longint'(window);
    busy_x100 = stream.window_busy * 3200 / longint'(2 * window);
    $display("FIGURE ops_per_kcycle %0d", ops_per_kcycle);
    $display("FIGURE bus_busy_per_32 %0d.%02d", busy_x100 / 100, busy_x100 % 100);
    $display("model schedule: %0d.%02d of 32 bus-cycles busy", model_busy / 100, model_busy % 100);
    $display("FIGURE steady_start_ns %0.3f", start_ns);
    $display("FIGURE steady_end_ns %0.3f", end_ns);
    if (ops_per_kcycle < 1000)
      fail($sformatf("full load completed %0d operations per 1,000 cycles, expected at least 1,000", ops_per_kcycle));
    if (busy_x100 < longint'(model_busy))
      fail($sformatf("buses busy in %0d.%02d of 32 bus-cycles, the model's schedule gives %0d.%02d",
                     busy_x100 / 100, busy_x100 % 100, model_busy / 100, model_busy % 100));
  endtask

  task automatic test_idle();
    int clear_start;
    int clear_end;
    int window;
    real start_ns;
    window = 2000;
    stream.run_segment(0);
    core_cycles(40);
    clear_start = stream.cycle;
    write_reg(ADDR_IDLE_CYCLES, 32'h0, "IDLE_CYCLES");
    write_reg(ADDR_CYCLES, 32'h0, "CYCLES");
    clear_end = stream.cycle;
    core_cycles(20);

    // Quiet window: no port activity at all
    start_ns = $realtime;
    repeat (window) begin
      @(negedge clk);
      if (!(disp_ready && disp_ld_ready && ld_ready))
        fail("a ready output is low in an idle cluster");
    end
    $display("FIGURE idle_start_ns %0.3f", start_ns);
    $display("FIGURE idle_end_ns %0.3f", $realtime);

    axi.expect_read(ADDR_STATUS, 32'h0000_0007, 32'hFFFF_FFFF, RESP_OKAY, "STATUS of an idle cluster");
    check_count(ADDR_IDLE_CYCLES, "IDLE_CYCLES", clear_start, clear_end, 100);
    check_count(ADDR_CYCLES, "CYCLES", clear_start, clear_end, 100);
  endtask

  task automatic test_partial_load();
    int start_cycle;
    longint start_ops;
    longint rate;
    real start_ns;
    stream.run_segment(0);
    core_cycles(20);
    start_ns = $realtime;
    start_cycle = stream.cycle;
    start_ops = stream.ops_completed;
    stream.run_segment(1);
    rate = (stream.ops_completed - start_ops) * 1000 / longint'(stream.cycle - start_cycle);
    $display("FIGURE partial_start_ns %0.3f", start_ns);
    $display("FIGURE partial_end_ns %0.3f", $realtime);
    $display("partial load: %0d operations per 1,000 cycles", rate);
    if (rate < 230 || rate > 251)
      fail($sformatf("ALU stream completed %0d operations per 1,000 cycles, expected one every four cycles", rate));
    stream.run_segment(2);
  endtask

  // =========================================================================
  // Operation checks
  // =========================================================================

  task automatic test_bypass();
    string kinds [4] = '{"ALU", "MUL", "DOT", "load"};
    string windows [3] = '{"bus", "late bus", "register file"};
    stream.random_delay_max = 4;
    stream.run_segment(0);

    // Every producer with a partial mask meets operation and store-data
    // consumers in each bypass window
    for (int kind = 0; kind < 4; kind++)
      for (int window = 0; window < 3; window++) begin
        $display("bypass of a partial %s write from the %s: %0d operations, %0d store-data operations",
                 kinds[kind], windows[window], stream.bypass_cover[kind][window][0], stream.bypass_cover[kind][window][1]);
        for (int consumer = 0; consumer < 2; consumer++)
          if (stream.bypass_cover[kind][window][consumer] == 0)
            fail($sformatf("no %s consumer read a partial %s write from the %s", consumer != 0 ? "store-data" : "ALU",
                           kinds[kind], windows[window]));
      end

    // Each class alone after an idle gap
    stream.run_segment(1);
  endtask

  task automatic test_mixed();
    logic [31:0] issued;
    axi.stall_percent = 40;
    stream.random_delay_max = 60;
    write_reg(ADDR_ISSUED, 32'h0, "ISSUED");
    traffic_done = 1'b0;
    fork
      begin
        for (int s = 0; s < stream.segment_count; s++)
          stream.run_segment(s);
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done)
          register_access(1'b0);
      end
    join
    core_cycles(8);
    read_reg(ADDR_ISSUED, issued, "ISSUED");
    if (longint'(issued) != stream.ops_completed)
      fail($sformatf("ISSUED reads %0d after %0d operations", issued, stream.ops_completed));
    if (stream.same_cycle_pairs == 0)
      fail("no operation was accepted in the same cycle as its load destination");
    if (stream.ld_backpressure == 0)
      fail("ld_ready never held back load data");
  endtask

  task automatic test_queue_full();
    longint alu;
    longint loads;
    stream.random_delay_max = 16;
    for (int s = 0; s < stream.segment_count; s++) begin
      if (stream.segment_mode(s) == MODE_WINDOW) begin
        // Claims against slot-8 operations: both must progress
        stream.start_segment(s);
        while (stream.ops_completed < 40)
          @(posedge clk);
        alu = stream.ops_completed;
        loads = stream.loads_written;
        stream.window_left = 100;
        while (stream.window_left > 0)
          @(posedge clk);
        stream.wait_segment();
        if (stream.window_ops < 40 || stream.window_loads < 40)
          fail($sformatf("slot 8 shared unfairly: %0d ALU results and %0d load writes in 100 cycles",
                         stream.window_ops, stream.window_loads));
      end else begin
        stream.run_segment(s);
      end
    end
    if (stream.loads_while_queue_full == 0)
      fail("no load destination was accepted while the queue was full");
    if (stream.full_queue_cycles < 20)
      fail($sformatf("the queue was full for only %0d cycles", stream.full_queue_cycles));
    if (stream.ld_backpressure == 0)
      fail("ld_ready never held back load data");
  endtask

  // =========================================================================
  // Resets
  // =========================================================================

  task automatic test_reset_core();
    int s;
    int mode;
    bit started;
    bit long_done;
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    s = 0;
    started = 1'b0;
    long_done = 1'b0;
    while (s < stream.segment_count) begin
      mode = stream.segment_mode(s);
      if (!started)
        stream.start_segment(s);
      started = 1'b0;
      if (mode == MODE_CUT && s + 1 < stream.segment_count) begin
        repeat (80 + random_below(200)) begin
          if (stream.segment_done())
            break;
          @(posedge clk);
        end
        if (stream.segment_done()) begin
          stream.wait_segment();
        end else if (!long_done) begin
          // A long reset with register accesses inside it
          long_done = 1'b1;
          fork
            core_reset(60, s + 1);
            begin
              while (!stream.in_reset)
                @(posedge clk);
              axi.expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY, "ID during a core reset");
              axi.expect_read(ADDR_STATUS, 32'h17, 32'hFFFF_FFFF, RESP_OKAY, "STATUS during a core reset");
              axi.expect_read(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, RESP_OKAY, "CTRL during a core reset");
              axi.read(ADDR_ISSUED, data, resp, ok);
              if (stream.in_reset)
                fail("a core-domain register answered while the core was in reset");
              if (!ok || resp != RESP_OKAY || data > 32'd8)
                fail($sformatf("ISSUED read held through a core reset: %08h response %0d", data, resp));
            end
          join
          started = 1'b1;
        end else begin
          core_reset(2 + random_below(5), s + 1);
          started = 1'b1;
        end
      end else if (mode >= MODE_DOT_CUT && mode < MODE_DOT_CUT + 20) begin
        // The dot product is picked a cycle or two after its acceptance
        while (stream.op_next < stream.op_end)
          @(posedge clk);
        repeat (mode - MODE_DOT_CUT) @(posedge clk);
        core_reset(2, s + 1);
        started = 1'b1;
      end else begin
        stream.wait_segment();
      end
      s++;
    end
    if (stream.flushes < 15)
      fail($sformatf("only %0d core resets reached the logic", stream.flushes));
    if (stream.first_cycle_offers < stream.flushes - 1)
      fail($sformatf("only %0d of %0d core resets had a transfer offered in the first cycle after",
                     stream.first_cycle_offers, stream.flushes - 1));
    snapshot_core_reset();
    status_write_in_core_reset();
  endtask

  task automatic test_reset_reg();
    bit resets_done;
    axi.stall_percent = 30;
    resets_done = 1'b0;
    traffic_done = 1'b0;
    want_access = 1'b0;
    access_waiting = 1'b0;
    fork
      begin
        stream.run_segment(0);
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done || !resets_done) begin
          if (want_access) begin
            access_waiting = 1'b1;
            axi.expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY, "ID in the first cycle after a reset");
            access_waiting = 1'b0;
          end else begin
            register_access(1'b1);
          end
        end
      end
      begin
        for (int i = 0; i < 4; i++) begin
          core_cycles(150 + random_below(300));
          fork
            reg_reset(1 + random_below(4));
            begin
              while (!axi.in_reset)
                @(posedge reg_clk);
              want_access = 1'b1;
              repeat (20) begin
                if (access_waiting)
                  break;
                @(posedge reg_clk);
              end
            end
          join
          want_access = 1'b0;
        end
        resets_done = 1'b1;
      end
    join
    axi.expect_read(ADDR_CTRL, ctrl_shadow, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after register-port resets");

    // The counters run on through register-port resets
    write_reg(ADDR_CTRL, CTRL_RESET, "CTRL");
    check_count(ADDR_CYCLES, "CYCLES after register-port resets", release_cycle, release_cycle, 100);
    if (axi.epoch < 5)
      fail($sformatf("only %0d register-port resets reached the logic", axi.epoch));
    if (axi.first_cycle_requests < 4)
      fail($sformatf("only %0d register-port resets had an access offered in the first cycle after",
                     axi.first_cycle_requests));
    snapshot_reg_reset();
  endtask

  // =========================================================================
  // MBIST and test access port
  // =========================================================================

  task automatic test_mbist();
    int runs;
    stream.run_segment(0);
    core_cycles(10);
    mbist_by_registers(1'b1);
    stream.run_segment(1);
    snapshot_during_mbist();

    // A start while operations wait in the queue is ignored
    runs = stream.mbist_runs;
    stream.start_segment(2);
    while (stream.op_next < stream.op_end)
      @(posedge clk);
    axi.expect_read(ADDR_STATUS, 32'h0000_0006, 32'hFFFF_FFFF, RESP_OKAY, "STATUS with operations waiting");
    write_reg(ADDR_MBIST_CTRL, 32'h1, "MBIST_CTRL in traffic");
    axi.expect_read(ADDR_MBIST_STATUS, 32'h2, 32'h3, RESP_OKAY, "MBIST_STATUS after an ignored start");
    stream.wait_segment();
    core_cycles(40);
    if (stream.mbist_runs != runs)
      fail("the ready outputs fell after a start written with operations in the queue");

    // A run cut by a core reset, traffic, a full run, and one from the TAP
    // after a core reset
    mbist_cut_by_reset();
    stream.run_segment(3);
    mbist_by_registers();
    tap.reset_by_trst();
    mbist_by_tap_after_reset();
    stream.run_segment(4);

    // Starts around a lone STD
    mbist_around_lone_std(5);
  endtask

  task automatic test_reset_tap();
    logic [63:0] status;
    int runs;
    int cycles;
    int edges;

    // IDCODE after the test reset, instructions and bypass
    tap.reset_by_trst();
    tap.expect_idcode("after trst_n");
    tap.load_ir(IR_BYPASS);
    tap.reset_by_tms();
    tap.expect_idcode("after Test-Logic-Reset by TMS");
    tap.load_ir(IR_IDCODE, 2);
    tap.expect_idcode("by instruction");
    tap.expect_idcode("with a pause in Shift-DR", 13);
    tap.capture_only();
    tap.finish_scan();
    tap.expect_idcode("after a capture with no shift");
    tap.expect_bypass(IR_BYPASS);
    tap.expect_bypass(4'h3);
    tap.expect_bypass(4'h0);
    tap.read_status(status);
    if (status[60])
      fail($sformatf("TAP status shows MBIST running before any start (%016h)", status));

    stream.run_segment(0);
    core_cycles(10);

    // MBIST from the TAP with tck stopped in Run-Test/Idle as soon as the
    // run starts, so that the handshake stays open; then rst_n alone
    runs = stream.mbist_runs;
    stream.mbist_allowed = 1'b1;
    tap.load_ir(IR_MBIST_START);
    tap.scan_dr(64'd1, 1, status);
    tap.stop_clock();
    edges = 1;
    while (stream.mbist_runs == runs && edges < 10) begin
      core_cycles(30);
      if (stream.mbist_runs != runs)
        break;
      tap.start_clock();
      tap.steps(1'b0, 1);
      tap.stop_clock();
      edges++;
    end
    $display("MBIST request taken after %0d tck cycles in Run-Test/Idle", edges);
    wait_mbist_done("the TAP with tck stopped", runs, cycles);
    core_cycles(4);
    stream.mbist_allowed = 1'b0;
    core_reset(4, 1);
    stream.wait_segment();
    core_cycles(200);
    axi.expect_read(ADDR_MBIST_STATUS, 32'h0, 32'h7, RESP_OKAY, "MBIST_STATUS after a core reset");
    if (stream.mbist_runs != runs + 1)
      fail($sformatf("%0d MBIST runs from one TAP request across a core reset", stream.mbist_runs - runs));
    tap.start_clock();
    tap.steps(1'b0, 12);
    tap.load_ir(IR_IDCODE);
    tap.expect_idcode("after the handshake closed");

    // trst_n one to three clk cycles after the Update-DR and after each of
    // the next three rising edges of tck. A request that has risen must
    // start exactly one run; one that trst_n caught before it rose may be lost.
    for (int edge_count = 0; edge_count < 4; edge_count++) begin
      for (int delay = 1; delay <= 3; delay++) begin
        runs = stream.mbist_runs;
        stream.mbist_allowed = 1'b1;
        tap.request_mbist_to_update();
        tap.complete_update();
        repeat (edge_count) @(posedge tck);
        repeat (delay) @(posedge clk);
        #(random_phase_ns());
        tap.set_trst(1'b0);
        #25ns;
        tap.set_trst(1'b1);
        tap.steps(1'b0, 12);
        core_cycles(100);
        if (stream.mbist_runs != runs)
          wait_mbist_done($sformatf("the TAP with trst_n %0d cycles after tck edge %0d", delay, edge_count), runs, cycles);
        core_cycles(600);
        stream.mbist_allowed = 1'b0;
        if (stream.mbist_runs > runs + 1 || (edge_count >= 2 && stream.mbist_runs != runs + 1))
          fail($sformatf("%0d MBIST runs from a request followed by trst_n %0d clk cycles after tck edge %0d",
                         stream.mbist_runs - runs, delay, edge_count));
        tap.expect_idcode($sformatf("after trst_n %0d cycles after tck edge %0d", delay, edge_count));
      end
    end
    stream.run_segment(2);
  endtask

  // =========================================================================
  // Register port
  // =========================================================================

  task automatic test_registers();
    logic [31:0] data;
    logic [31:0] first;
    logic [1:0] resp;
    bit ok;
    bit read_ok;
    logic [31:0] read_data;
    logic [1:0] read_resp;
    int clear_start;
    int clear_end;
    int reference;
    int offset;
    int write_edge;
    int read_edge;
    int picks;
    int idle_edge;
    int cycles_edge;
    int stop_edge;
    longint start_ops;
    logic [11:0] unmapped [8] = '{12'h00C, 12'h01C, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h7FC, 12'hFFC};
    axi.stall_percent = 25;

    // Identity, with the two low address bits ignored
    for (int a = 0; a < 4; a++)
      axi.expect_read(12'(a), ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY, "ID");
    axi.expect_read(ADDR_STATUS, 32'h0000_0007, 32'hFFFF_FFFF, RESP_OKAY, "STATUS after reset");
    axi.expect_read(ADDR_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_STATUS after reset");
    axi.expect_read(ADDR_MBIST_DONE, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_DONE after reset");
    axi.expect_read(ADDR_MBIST_FAIL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_FAIL after reset");
    axi.expect_read(ADDR_MBIST_CTRL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_CTRL");
    expect_snapshot(32'h0, 32'h0, 32'h0, "after reset");

    // CTRL, reserved bits and byte strobes, in every AW/W order
    axi.expect_read(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after reset");
    axi.expect_write(ADDR_CTRL, 32'hFFFF_FFFF, 4'hF, 0, 0, RESP_OKAY, "CTRL");
    axi.expect_read(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after writing all ones");
    axi.expect_write(ADDR_CTRL, 32'h0, 4'hE, 1, 2, RESP_OKAY, "CTRL without byte 0");
    axi.expect_read(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after a write without byte 0");
    axi.expect_write(ADDR_CTRL, 32'hFFFF_FF00, 4'h1, 2, 1, RESP_OKAY, "CTRL byte 0");
    axi.expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after a byte-0 write");
    axi.expect_write(ADDR_CTRL, 32'h5, 4'hF, 0, 0, RESP_OKAY, "CTRL with SNAP");
    axi.expect_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after a write with SNAP");
    for (int order = 0; order < 3; order++) begin
      for (int lead = 0; lead < 4; lead++) begin
        data = 32'((order * 4 + lead) % 4);
        axi.expect_write(ADDR_CTRL, data, 4'hF, order, lead, RESP_OKAY, "CTRL");
        axi.expect_read(ADDR_CTRL, data, 32'hFFFF_FFFF, RESP_OKAY, "CTRL written in order");
      end
    end
    write_reg(ADDR_CTRL, 32'h2, "CTRL");

    // Read-only registers ignore writes; MBIST_CTRL with bit 0 clear starts nothing
    axi.expect_write(ADDR_ID, 32'h0, 4'hF, 0, 0, RESP_OKAY, "ID");
    axi.expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 1, 1, RESP_OKAY, "STATUS");
    axi.expect_write(ADDR_MBIST_STATUS, 32'hFFFF_FFFF, 4'hF, 2, 1, RESP_OKAY, "MBIST_STATUS");
    axi.expect_write(ADDR_MBIST_DONE, 32'hFFFF_FFFF, 4'hF, 0, 0, RESP_OKAY, "MBIST_DONE");
    axi.expect_write(ADDR_MBIST_FAIL, 32'hFFFF_FFFF, 4'hF, 0, 0, RESP_OKAY, "MBIST_FAIL");
    axi.expect_write(ADDR_MBIST_CTRL, 32'hFFFF_FFFE, 4'hF, 0, 0, RESP_OKAY, "MBIST_CTRL without START");
    axi.expect_write(ADDR_MBIST_CTRL, 32'h1, 4'hE, 0, 0, RESP_OKAY, "MBIST_CTRL without byte 0");
    axi.expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY, "ID after a write");
    axi.expect_read(ADDR_STATUS, 32'h0000_0007, 32'hFFFF_FFFF, RESP_OKAY, "STATUS after a write");
    axi.expect_read(ADDR_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_STATUS after a write");
    axi.expect_read(ADDR_MBIST_DONE, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_DONE after a write");
    core_cycles(40);
    if (stream.mbist_runs != 0)
      fail("a write without START started MBIST");

    // Unmapped addresses
    foreach (unmapped[i]) begin
      axi.expect_read(unmapped[i], 32'h0, 32'h0, RESP_SLVERR, "an unmapped address");
      axi.expect_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, i % 3, i % 2, RESP_SLVERR, "an unmapped address");
    end

    // Back-to-back writes: the second write's data must not replace the first's
    for (int lead = 0; lead < 3; lead++) begin
      logic [11:0] pair_addr [2];
      logic [31:0] pair_data [2];
      logic [1:0]  pair_resp [2];
      pair_addr = '{ADDR_CTRL, 12'h03C};
      pair_data = '{32'(lead % 2 + 1), 32'h0000_0003 - 32'(lead % 2 + 1)};
      axi.write_pair(pair_addr, pair_data, pair_resp, lead);
      if (pair_resp[0] != RESP_OKAY || pair_resp[1] != RESP_SLVERR)
        fail($sformatf("back-to-back writes answered %0d and %0d, expected OKAY and SLVERR", pair_resp[0], pair_resp[1]));
      axi.expect_read(ADDR_CTRL, pair_data[0], 32'hFFFF_FFFF, RESP_OKAY, "CTRL after back-to-back writes");
    end
    write_reg(ADDR_CTRL, 32'h2, "CTRL");

    // A read and a write of one register in one cycle: either order is allowed
    first = 32'h2;
    write_reg(ADDR_CTRL, first, "CTRL");
    for (int order = 0; order < 3; order++) begin
      data = first ^ 32'h1;
      fork
        axi.write(ADDR_CTRL, data, 4'hF, order, 0, resp, ok);
        axi.read(ADDR_CTRL, read_data, read_resp, read_ok);
      join
      if (!ok || resp != RESP_OKAY || !read_ok || read_resp != RESP_OKAY)
        fail("a read and a write of CTRL together were not both answered OKAY");
      else if (read_data != first && read_data != data)
        fail($sformatf("CTRL read together with a write of %08h over %08h returned %08h", data, first, read_data));
      axi.expect_read(ADDR_CTRL, data, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after a write with a read");
      first = data;
    end
    write_reg(ADDR_CTRL, 32'h2, "CTRL");

    // Exact clears. CYCLES, and IDLE_CYCLES in an idle cluster, count in
    // every cycle, so each read fixes the edge of its clear. Every counter
    // and every order of address and data must give the same offset.
    clear_offset(ADDR_CYCLES, 0, "CYCLES", reference, write_edge, read_edge);
    for (int order = 0; order < 3; order++) begin
      clear_offset(ADDR_CYCLES, order, "CYCLES", offset, write_edge, read_edge);
      if (offset != reference)
        fail($sformatf("CYCLES cleared %0d cycles after its write, %0d the first time", offset, reference));
      clear_offset(ADDR_IDLE_CYCLES, order, "IDLE_CYCLES", offset, write_edge, read_edge);
      if (offset != reference)
        fail($sformatf("IDLE_CYCLES cleared %0d cycles after its write, CYCLES %0d", offset, reference));
    end

    // Counters: a write clears them whatever its data and strobes
    clear_start = stream.cycle;
    axi.expect_write(ADDR_CYCLES, 32'hFFFF_FFFF, 4'h0, 1, 1, RESP_OKAY, "CYCLES");
    clear_end = stream.cycle;
    reg_cycles(100);
    check_count(ADDR_CYCLES, "CYCLES", clear_start, clear_end, 100);
    clear_start = stream.cycle;
    axi.expect_write(ADDR_IDLE_CYCLES, 32'h1234_5678, 4'h5, 2, 1, RESP_OKAY, "IDLE_CYCLES");
    clear_end = stream.cycle;
    reg_cycles(60);
    check_count(ADDR_IDLE_CYCLES, "IDLE_CYCLES", clear_start, clear_end, 100);

    // CNT_EN clear holds the counters
    write_reg(ADDR_CTRL, 32'h0, "CTRL");
    read_reg(ADDR_CYCLES, first, "CYCLES");
    reg_cycles(50);
    axi.expect_read(ADDR_CYCLES, first, 32'hFFFF_FFFF, RESP_OKAY, "CYCLES with CNT_EN clear");
    read_reg(ADDR_IDLE_CYCLES, first, "IDLE_CYCLES");
    reg_cycles(20);
    axi.expect_read(ADDR_IDLE_CYCLES, first, 32'hFFFF_FFFF, RESP_OKAY, "IDLE_CYCLES with CNT_EN clear");
    write_reg(ADDR_CTRL, 32'h2, "CTRL");

    // ISSUED and IDLE_CYCLES under traffic
    write_reg(ADDR_ISSUED, 32'h0, "ISSUED");
    write_reg(ADDR_IDLE_CYCLES, 32'h0, "IDLE_CYCLES");
    clear_start = stream.cycle;
    write_reg(ADDR_CYCLES, 32'h0, "CYCLES");
    stream.run_segment(0);
    core_cycles(8);
    axi.expect_read(ADDR_ISSUED, 32'(stream.ops_completed), 32'hFFFF_FFFF, RESP_OKAY, "ISSUED after traffic");
    read_reg(ADDR_IDLE_CYCLES, first, "IDLE_CYCLES");
    read_reg(ADDR_CYCLES, data, "CYCLES");
    if (first + 32'd100 > data)
      fail($sformatf("IDLE_CYCLES %0d against CYCLES %0d after traffic", first, data));

    // STATUS while operations wait on a slow load
    stream.start_segment(1);
    while (stream.op_next < stream.op_end)
      @(posedge clk);
    core_cycles(10);
    axi.expect_read(ADDR_STATUS, 32'h0000_0006, 32'hFFFF_FFFF, RESP_OKAY, "STATUS with operations waiting");
    stream.wait_segment();
    core_cycles(10);
    axi.expect_read(ADDR_STATUS, 32'h0000_0007, 32'hFFFF_FFFF, RESP_OKAY, "STATUS after traffic");

    snapshot_registers();

    // ISSUED cleared while one operation is picked in every cycle counts
    // like CYCLES. A SNAP that clears CNT_EN then stops all three counters
    // at a copy in which CYCLES and ISSUED both move in every cycle.
    stream.start_segment(2);
    start_ops = stream.ops_completed;
    while (stream.ops_completed < start_ops + 30)
      @(posedge clk);
    write_reg(ADDR_IDLE_CYCLES, 32'h0, "IDLE_CYCLES in traffic");
    idle_edge = bvalid_rise;
    write_reg(ADDR_CYCLES, 32'h0, "CYCLES in traffic");
    cycles_edge = bvalid_rise;
    clear_offset(ADDR_ISSUED, 1, "ISSUED in traffic", offset, write_edge, read_edge);
    write_reg(ADDR_CTRL, CTRL_SNAP_STOP, "CTRL with SNAP and CNT_EN clear in traffic");
    stop_edge = bvalid_rise;
    stream.wait_segment();
    picks = 0;
    for (int k = stream.op_first; k < stream.op_end; k++)
      if (stream.op_pick[k] >= write_edge - 12 && stream.op_pick[k] <= read_edge + 12)
        picks++;
    if (picks != read_edge - write_edge + 25)
      fail($sformatf("only %0d picks in the %0d cycles around the ISSUED clear", picks, read_edge - write_edge + 25));
    else if (offset != reference)
      fail($sformatf("ISSUED cleared %0d cycles after its write, CYCLES %0d", offset, reference));

    // Copy in traffic
    picks = 0;
    for (int k = stream.op_first; k < stream.op_end; k++)
      if (stream.op_pick[k] >= idle_edge - 12 && stream.op_pick[k] <= stop_edge + 12)
        picks++;
    if (picks != stop_edge - idle_edge + 25)
      fail($sformatf("only %0d picks in the %0d cycles around the SNAP in traffic", picks, stop_edge - idle_edge + 25));
    expect_snapshot(counted(cycles_edge, stop_edge), 32'h0, counted(write_edge, stop_edge), "in traffic");
    axi.expect_read(ADDR_CYCLES, counted(cycles_edge, stop_edge), 32'hFFFF_FFFF, RESP_OKAY,
                    "CYCLES stopped by a SNAP in traffic");
    axi.expect_read(ADDR_IDLE_CYCLES, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "IDLE_CYCLES stopped by a SNAP in traffic");
    axi.expect_read(ADDR_ISSUED, counted(write_edge, stop_edge), 32'hFFFF_FFFF, RESP_OKAY,
                    "ISSUED stopped by a SNAP in traffic");
    write_reg(ADDR_CTRL, CTRL_RESET, "CTRL");

    // Lone STD and ALU operation
    status_around_lone_std(3);
    busy_of_lone_op(3, 7, "STD");
    busy_of_lone_op(4, 9, "ALU operation");
  endtask

  // =========================================================================
  // Counter snapshot
  // =========================================================================

  // A clear and a SNAP n reg_clk cycles apart, back to back (gap below 0)
  // or with gap idle reg_clk cycles between two writes. With the counter
  // counting in every cycle, the copy is 2n - 1.
  task automatic snap_after_clear(input logic [11:0] addr, input logic [11:0] snap_addr, input string name,
                                  input int gap, output int spacing);
    logic [11:0] pair_addr [2];
    logic [31:0] pair_data [2];
    logic [1:0]  pair_resp [2];
    if (gap < 0) begin
      pair_addr = '{addr, ADDR_CTRL};
      pair_data = '{32'h0, CTRL_SNAP};
      axi.write_pair(pair_addr, pair_data, pair_resp, 0);
      if (pair_resp[0] != RESP_OKAY || pair_resp[1] != RESP_OKAY)
        fail($sformatf("a clear of %s and a SNAP back to back answered %0d and %0d", name, pair_resp[0],
                       pair_resp[1]));
    end else begin
      write_reg(addr, 32'h0, name);
      reg_cycles(gap);
      write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP after a clear");
    end
    spacing = (bvalid_rise - bvalid_rise_before) / 2;
    $display("SNAP %0d reg_clk cycles after a clear of %s", spacing, name);
    axi.expect_read(snap_addr, 32'(2 * spacing - 1), 32'hFFFF_FFFF, RESP_OKAY,
                    $sformatf("copy %0d reg_clk cycles after a clear of %s", spacing, name));
  endtask

  // In an idle cluster CYCLES and IDLE_CYCLES count in every cycle, so each
  // copy is known exactly from the edges of the clears and of the SNAP
  task automatic snapshot_registers();
    logic [31:0] issued;
    logic [31:0] idle;
    logic [31:0] data;
    logic [31:0] copy;
    logic [31:0] previous;
    logic [31:0] want;
    logic [1:0] resp;
    logic [1:0] read_resp;
    bit ok;
    bit read_ok;
    int idle_edge;
    int cycles_edge;
    int snap_edge;
    int stop_edge;
    int spacing;
    int closest;
    int read_order [3];
    string when;

    // One clk cycle for all three counters
    read_reg(ADDR_ISSUED, issued, "ISSUED");
    write_reg(ADDR_IDLE_CYCLES, 32'h0, "IDLE_CYCLES");
    idle_edge = bvalid_rise;
    write_reg(ADDR_CYCLES, 32'h0, "CYCLES");
    cycles_edge = bvalid_rise;
    write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP");
    snap_edge = bvalid_rise;
    expect_snapshot(counted(cycles_edge, snap_edge), counted(idle_edge, snap_edge), issued, "of an idle cluster");
    axi.expect_read(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after a SNAP");

    // SNAP after a counter clear, back to back and with gaps
    axi.stall_percent = 0;
    snap_after_clear(ADDR_IDLE_CYCLES, ADDR_SNAP_IDLE, "IDLE_CYCLES", -1, closest);
    snap_after_clear(ADDR_CYCLES, ADDR_SNAP_CYCLES, "CYCLES", -1, spacing);
    for (int gap = 0; gap < 4; gap += 3) begin
      snap_after_clear(ADDR_CYCLES, ADDR_SNAP_CYCLES, "CYCLES", gap, spacing);
      if (spacing <= closest)
        fail($sformatf("a SNAP %0d reg_clk cycles after a clear, back to back %0d", spacing, closest));
    end
    axi.stall_percent = 25;

    // A read of SNAP_CYCLES with a SNAP, in every order of their responses
    write_reg(ADDR_CYCLES, 32'h0, "CYCLES");
    cycles_edge = bvalid_rise;
    write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP");
    previous = counted(cycles_edge, bvalid_rise);
    read_order = '{0, 0, 0};
    for (int order = 0; order < 3; order++) begin
      for (int delay = 0; delay < 3; delay++) begin
        fork
          axi.write(ADDR_CTRL, CTRL_SNAP, 4'hF, order, order == 0 ? 0 : 1, resp, ok);
          begin
            reg_cycles(delay);
            axi.read(ADDR_SNAP_CYCLES, data, read_resp, read_ok);
          end
        join
        copy = counted(cycles_edge, bvalid_rise);
        want = rvalid_rise > bvalid_rise ? copy : previous;
        read_order[rvalid_rise < bvalid_rise ? 0 : rvalid_rise == bvalid_rise ? 1 : 2]++;
        if (!ok || resp != RESP_OKAY || !read_ok || read_resp != RESP_OKAY)
          fail("a SNAP and a read of SNAP_CYCLES together were not both answered OKAY");
        else if (data != want)
          fail($sformatf("SNAP_CYCLES read %0d edges after the BVALID of a SNAP returned %0d, expected %0d",
                         rvalid_rise - bvalid_rise, data, want));
        previous = copy;
      end
    end
    if (read_order[0] == 0 || read_order[1] == 0 || read_order[2] == 0)
      fail($sformatf("a read of SNAP_CYCLES answered %0d times before, %0d with and %0d after a SNAP",
                     read_order[0], read_order[1], read_order[2]));

    // Writes to the snapshot registers and a SNAP without byte 0 change nothing
    read_reg(ADDR_SNAP_IDLE, idle, "SNAP_IDLE_CYCLES");
    read_reg(ADDR_SNAP_ISSUED, issued, "SNAP_ISSUED");
    axi.expect_write(ADDR_SNAP_CYCLES, 32'hFFFF_FFFF, 4'hF, 0, 0, RESP_OKAY, "SNAP_CYCLES");
    axi.expect_write(ADDR_SNAP_IDLE, 32'h0, 4'hF, 1, 1, RESP_OKAY, "SNAP_IDLE_CYCLES");
    axi.expect_write(ADDR_SNAP_ISSUED, 32'hFFFF_FFFF, 4'hF, 2, 2, RESP_OKAY, "SNAP_ISSUED");
    axi.expect_write(ADDR_CTRL, CTRL_SNAP_STOP, 4'hE, 0, 0, RESP_OKAY, "CTRL with SNAP without byte 0");
    expect_snapshot(previous, idle, issued, "after writes that must not copy");
    axi.expect_read(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after a SNAP without byte 0");
    expect_counted(ADDR_CYCLES, cycles_edge, "CYCLES after writes to the snapshot registers");
    read_reg(ADDR_ISSUED, issued, "ISSUED");

    // SNAP that clears CNT_EN: the counters stop at the copy
    write_reg(ADDR_IDLE_CYCLES, 32'h0, "IDLE_CYCLES");
    idle_edge = bvalid_rise;
    write_reg(ADDR_CYCLES, 32'h0, "CYCLES");
    cycles_edge = bvalid_rise;
    write_reg(ADDR_CTRL, CTRL_SNAP_STOP, "CTRL with SNAP and CNT_EN clear");
    stop_edge = bvalid_rise;
    when = "stopped by a SNAP";
    expect_snapshot(counted(cycles_edge, stop_edge), counted(idle_edge, stop_edge), issued, when);
    axi.expect_read(ADDR_CYCLES, counted(cycles_edge, stop_edge), 32'hFFFF_FFFF, RESP_OKAY, {"CYCLES ", when});
    axi.expect_read(ADDR_IDLE_CYCLES, counted(idle_edge, stop_edge), 32'hFFFF_FFFF, RESP_OKAY,
                    {"IDLE_CYCLES ", when});
    axi.expect_read(ADDR_ISSUED, issued, 32'hFFFF_FFFF, RESP_OKAY, {"ISSUED ", when});
    axi.expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after a SNAP with CNT_EN clear");

    // SNAP while CNT_EN is clear copies the stopped counters
    write_reg(ADDR_CYCLES, 32'h0, "CYCLES with CNT_EN clear");
    reg_cycles(10);
    write_reg(ADDR_CTRL, CTRL_SNAP_STOP, "CTRL with SNAP while CNT_EN is clear");
    expect_snapshot(32'h0, counted(idle_edge, stop_edge), issued, "with CNT_EN clear");

    // SNAP that sets CNT_EN copies the stopped counters, which count on from W
    write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP and CNT_EN set");
    snap_edge = bvalid_rise;
    expect_snapshot(32'h0, counted(idle_edge, stop_edge), issued, "of a SNAP that sets CNT_EN");
    read_reg(ADDR_CYCLES, data, "CYCLES");
    want = counted(snap_edge, rvalid_rise);
    if (data != want)
      fail($sformatf("CYCLES after a SNAP that set CNT_EN reads %0d, expected %0d", data, want));
    read_reg(ADDR_IDLE_CYCLES, data, "IDLE_CYCLES");
    want = counted(idle_edge, stop_edge) + counted(snap_edge, rvalid_rise);
    if (data != want)
      fail($sformatf("IDLE_CYCLES after a SNAP that set CNT_EN reads %0d, expected %0d", data, want));
  endtask

  // A SNAP whose copy edge falls at E0 to E2, inside the reset, and at R1 to
  // R4. The snapshot holds a copy of running counters before each reset, so
  // a copy that the reset fails to clear shows.
  task automatic snapshot_core_reset();
    int copy_edge;
    int idle_edge;
    int carry_edge;
    logic [31:0] expected [5][3] = '{'{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{1, 1, 0}, '{2, 2, 0}};
    string when;

    // Copy edge at E0, E1 and E2
    for (int k = 0; k < 3; k++) begin
      write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP");
      when = $sformatf("with its copy edge at E%0d", k);
      snap_with_reset(4 - k, 1'b0, {"CTRL with SNAP ", when}, copy_edge);
      core_cycles(6);
      if (reset_fall_edge != copy_edge - k)
        fail($sformatf("rst_n first sampled low at edge %0d, expected %0d", reset_fall_edge, copy_edge - k));
      #(random_phase_ns());
      rst_n = 1'b1;
      while (stream.in_reset)
        @(posedge clk);
      expect_snapshot(32'h0, 32'h0, 32'h0, {"after a core reset, SNAP ", when});
    end

    // Copy edge inside the reset, then at R1 to R4
    for (int k = 0; k < 5; k++) begin
      write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP");
      @(posedge clk);
      #(random_phase_ns());
      rst_n = 1'b0;
      core_cycles(8);
      when = k == 0 ? "with its copy edge inside a core reset" : $sformatf("with its copy edge at R%0d", k);
      snap_with_reset(k == 0 ? 6 : 4 - k, 1'b1, {"CTRL with SNAP ", when}, copy_edge);
      while (stream.in_reset)
        @(posedge clk);
      if (k > 0 && reset_rise_edge != copy_edge - k)
        fail($sformatf("rst_n first sampled high at edge %0d, expected %0d", reset_rise_edge, copy_edge - k));
      if (k == 0 && (copy_edge < reset_fall_edge + 2 || copy_edge > reset_rise_edge + 1))
        fail($sformatf("copy edge %0d outside the core reset from edge %0d to %0d", copy_edge, reset_fall_edge,
                       reset_rise_edge));
      expect_snapshot(expected[k][0], expected[k][1], expected[k][2], when);
    end

    // Carries into bit 16, with rst_n released just after a reg_clk edge so
    // that CYCLES is even at reg_clk edges. A run cannot count to 2^32, so
    // the half-word carry stands in for the wrap.
    @(posedge clk);
    #(random_phase_ns());
    rst_n = 1'b0;
    core_cycles(6);
    @(posedge reg_clk);
    #(random_phase_ns());
    rst_n = 1'b1;
    while (stream.in_reset)
      @(posedge clk);
    core_cycles(100);
    write_reg(ADDR_IDLE_CYCLES, 32'h0, "IDLE_CYCLES");
    idle_edge = bvalid_rise;
    carry_edge = reset_rise_edge + 32'h1_0001;
    snap_at(carry_edge, "CTRL with SNAP as CYCLES carries at W");
    expect_snapshot(32'h1_0000, counted(idle_edge, carry_edge), 32'h0, "as CYCLES carries into bit 16 at W");
    carry_edge = idle_edge + 32'h1_0000;
    snap_at(carry_edge, "CTRL with SNAP as IDLE_CYCLES carries at the copy edge");
    expect_snapshot(counted(reset_rise_edge, carry_edge), 32'h0_FFFF, 32'h0,
                    "as IDLE_CYCLES carries into bit 16 at the copy edge");
  endtask

  // A copy before a register-port reset is kept, and a SNAP taken in the
  // first reg_clk cycle after one copies as usual
  task automatic snapshot_reg_reset();
    logic [31:0] issued;
    int idle_edge;
    int cycles_edge;
    int snap_edge;
    int requests;
    read_reg(ADDR_ISSUED, issued, "ISSUED");
    write_reg(ADDR_IDLE_CYCLES, 32'h0, "IDLE_CYCLES");
    idle_edge = bvalid_rise;
    write_reg(ADDR_CYCLES, 32'h0, "CYCLES");
    cycles_edge = bvalid_rise;
    write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP");
    snap_edge = bvalid_rise;
    expect_snapshot(counted(cycles_edge, snap_edge), counted(idle_edge, snap_edge), issued,
                    "before a register-port reset");
    reg_reset(1 + random_below(4));
    expect_snapshot(counted(cycles_edge, snap_edge), counted(idle_edge, snap_edge), issued,
                    "after a register-port reset");

    requests = axi.first_cycle_requests;
    fork
      reg_reset(1 + random_below(4));
      begin
        while (!axi.in_reset)
          @(posedge reg_clk);
        write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP in the first cycle after a register-port reset");
      end
    join
    snap_edge = bvalid_rise;
    if (axi.first_cycle_requests != requests + 1)
      fail("no SNAP was offered in the first cycle after a register-port reset");
    expect_snapshot(counted(cycles_edge, snap_edge), counted(idle_edge, snap_edge), issued,
                    "taken in the first cycle after a register-port reset");
  endtask

  // SNAP while MBIST runs: CYCLES and IDLE_CYCLES count, ISSUED holds
  task automatic snapshot_during_mbist();
    logic [31:0] issued;
    int idle_edge;
    int cycles_edge;
    int snap_edge;
    int runs;
    int cycles;
    read_reg(ADDR_ISSUED, issued, "ISSUED");
    write_reg(ADDR_IDLE_CYCLES, 32'h0, "IDLE_CYCLES");
    idle_edge = bvalid_rise;
    write_reg(ADDR_CYCLES, 32'h0, "CYCLES");
    cycles_edge = bvalid_rise;
    runs = stream.mbist_runs;
    stream.mbist_allowed = 1'b1;
    write_reg(ADDR_MBIST_CTRL, 32'h1, "MBIST_CTRL");
    while (stream.mbist_runs == runs)
      @(negedge clk);
    write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP while MBIST runs");
    snap_edge = bvalid_rise;
    axi.expect_read(ADDR_MBIST_STATUS, 32'h1, 32'h1, RESP_OKAY, "MBIST_STATUS after a SNAP");
    expect_snapshot(counted(cycles_edge, snap_edge), counted(idle_edge, snap_edge), issued, "while MBIST runs");
    wait_mbist_done("MBIST_CTRL with a SNAP", runs, cycles);
    core_cycles(40);
    stream.mbist_allowed = 1'b0;
    axi.expect_read(ADDR_ISSUED, issued, 32'hFFFF_FFFF, RESP_OKAY, "ISSUED after MBIST");
  endtask

  // =========================================================================
  // Lone operations
  // =========================================================================

  // Offers segment s, which holds one operation, together with an access
  // whose response edge comes offset cycles after that operation's
  // acceptance (cycle 0). The access is answered 5 + 2 * late clk edges
  // after the reg_clk edge that starts both, and the operation is accepted
  // lead + 1 edges after it.
  task automatic access_around_lone_op(input int s, input int offset, input bit is_write, input logic [11:0] addr,
                                       input logic [31:0] write_data, input string what,
                                       output logic [31:0] read_data, output int measured);
    int late;
    int lead;
    late = offset > 4 ? (offset - 3) / 2 : 0;
    lead = 4 + 2 * late - offset;
    read_data = '0;
    @(posedge reg_clk);
    fork
      begin
        repeat (lead) @(posedge clk);
        stream.start_segment(s);
      end
      begin
        reg_cycles(late);
        if (is_write)
          write_reg(addr, write_data, what);
        else
          read_reg(addr, read_data, what);
      end
    join
    measured = (is_write ? bvalid_rise : rvalid_rise) - stream.op_accept[stream.op_first];
  endtask

  // STATUS around a lone STD accepted in cycle 0. It waits in the queue in
  // cycle 1 and is in flight from PA (cycle 2) to its st_ transfer in
  // cycle 7. A read takes the value of the cycle before its RVALID edge,
  // which shows the cluster one cycle earlier still.
  function automatic logic [31:0] lone_std_status(input int offset);
    int shown;
    shown = offset - 2;
    if (shown == 1)
      return 32'h6;
    if (shown >= 2 && shown <= 7)
      return 32'h3;
    return 32'h7;
  endfunction

  task automatic status_around_lone_std(input int s);
    logic [31:0] data;
    logic [31:0] want;
    int offset;
    bit covered [11];
    foreach (covered[i])
      covered[i] = 1'b0;
    for (int target = 2; target <= 10; target++) begin
      access_around_lone_op(s, target, 1'b0, ADDR_STATUS, 32'h0, "STATUS around a lone STD", data, offset);
      stream.wait_segment();
      core_cycles(4);
      want = lone_std_status(offset);
      if (offset >= 0 && offset < 11)
        covered[offset] = 1'b1;
      if (data != want)
        fail($sformatf("STATUS answered %0d cycles after a lone STD was accepted (cluster of cycle %0d): %08h, expected %08h",
                       offset, offset - 2, data, want));
    end
    for (int i = 2; i < 11; i++)
      if (!covered[i])
        fail($sformatf("no STATUS read answered %0d cycles after a lone STD was accepted", i));
  endtask

  // IDLE_CYCLES in an otherwise idle cluster misses exactly the cycles in
  // which the lone operation is queued or in flight
  task automatic busy_of_lone_op(input int s, input int expected, input string what);
    logic [31:0] idle;
    int clear_edge;
    int busy;
    write_reg(ADDR_IDLE_CYCLES, 32'h0, {"IDLE_CYCLES before a lone ", what});
    clear_edge = bvalid_rise;
    core_cycles(6);
    stream.run_segment(s);
    core_cycles(12);
    read_reg(ADDR_IDLE_CYCLES, idle, {"IDLE_CYCLES after a lone ", what});
    busy = int'(counted(clear_edge, rvalid_rise - 1)) - int'(idle);
    $display("lone %s: %0d busy cycles in IDLE_CYCLES", what, busy);
    if (busy != expected)
      fail($sformatf("IDLE_CYCLES missed %0d cycles for a lone %s, expected %0d", busy, what, expected));
  endtask

  // MBIST_CTRL written so that the start is decided 0 to 7 cycles after a
  // lone STD is accepted, up to its st_ transfer. Every start must be
  // ignored. The same placement two cycles after the transfer must start a
  // run, so a sweep that never reaches the start logic cannot pass.
  task automatic mbist_around_lone_std(input int s);
    logic [31:0] unused;
    int offset;
    int runs;
    int low_cycles;
    int cycles;
    bit covered [8];
    foreach (covered[i])
      covered[i] = 1'b0;
    for (int target = 0; target <= 7; target++) begin
      runs = stream.mbist_runs;
      low_cycles = 0;
      fork
        access_around_lone_op(s, target, 1'b1, ADDR_MBIST_CTRL, 32'h1, "MBIST_CTRL around a lone STD", unused,
                              offset);
        repeat (40) begin
          @(negedge clk);
          if (!(disp_ready && disp_ld_ready && ld_ready))
            low_cycles++;
        end
      join
      if (offset >= 0 && offset < 8)
        covered[offset] = 1'b1;
      if (low_cycles != 0)
        fail($sformatf("MBIST_CTRL decided %0d cycles after a lone STD was accepted held the ready outputs low for %0d cycles",
                       offset, low_cycles));
      axi.expect_read(ADDR_MBIST_STATUS, 32'h0, 32'h1, RESP_OKAY,
                      $sformatf("MBIST_STATUS after a start decided %0d cycles after a lone STD", offset));
      stream.wait_segment();

      // A run that should not have started is waited out
      while (!disp_ld_ready)
        @(negedge clk);
      core_cycles(40);
      if (stream.mbist_runs != runs)
        fail($sformatf("MBIST_CTRL decided %0d cycles after a lone STD was accepted started a run", offset));
    end
    for (int i = 0; i < 8; i++)
      if (!covered[i])
        fail($sformatf("no MBIST start was decided %0d cycles after a lone STD was accepted", i));

    // Two cycles after the st_ transfer
    runs = stream.mbist_runs;
    stream.mbist_allowed = 1'b1;
    access_around_lone_op(s, 9, 1'b1, ADDR_MBIST_CTRL, 32'h1, "MBIST_CTRL after a lone STD", unused, offset);
    stream.wait_segment();
    wait_mbist_done($sformatf("MBIST_CTRL decided %0d cycles after a lone STD", offset), runs, cycles);
    core_cycles(40);
    stream.mbist_allowed = 1'b0;
    if (stream.mbist_runs != runs + 1)
      fail($sformatf("MBIST_CTRL decided %0d cycles after a lone STD started %0d runs, expected 1", offset,
                     stream.mbist_runs - runs));
  endtask

  // A STATUS write offered early or late in a core reset of 20 cycles is
  // answered one reg_clk cycle after its handshakes, as for ID and CTRL,
  // and changes nothing
  task automatic status_write_in_core_reset();
    logic [31:0] data;
    logic [3:0] strobes;
    int start;
    int answered;
    int delays [10] = '{0, 1, 2, 3, 4, 5, 6, 16, 17, 18};
    foreach (delays[i]) begin
      int delay;
      delay = delays[i];
      data = {16'(random_below(1 << 16)), 16'(random_below(1 << 16))};
      strobes = 4'(random_below(16));
      answered = 0;
      @(posedge clk);
      #(random_phase_ns());
      rst_n = 1'b0;
      fork
        begin
          core_cycles(20);
          #(random_phase_ns());
          rst_n = 1'b1;
        end
        begin
          core_cycles(delay);
          @(posedge reg_clk);
          start = stream.cycle + 1;
          axi.expect_write(ADDR_STATUS, data, strobes, 0, 0, RESP_OKAY, "STATUS during a core reset");
          answered = bvalid_rise;
          if (answered == start + 4 && delay <= 6)
            axi.expect_read(ADDR_STATUS, 32'h17, 32'hFFFF_FFFF, RESP_OKAY, "STATUS after a write during a core reset");
        end
      join
      while (stream.in_reset)
        @(posedge clk);
      if (answered != start + 4)
        fail($sformatf("STATUS write offered %0d cycles after rst_n fell (E0 at edge %0d) answered at edge %0d, expected %0d",
                       delay, reset_fall_edge, answered, start + 4));
      axi.expect_read(ADDR_STATUS, 32'h7, 32'hFFFF_FFFF, RESP_OKAY, "STATUS after a core reset with a STATUS write");
      axi.expect_read(ADDR_CTRL, ctrl_shadow, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after a STATUS write during a core reset");
    end
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin
    string cases;
    int total;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    traffic_done = 1'b0;
    want_access = 1'b0;
    access_waiting = 1'b0;
    ctrl_shadow = CTRL_RESET;
    period_ns = 0.0;
    bvalid_rise = 0;
    bvalid_rise_before = 0;
    rvalid_rise = 0;
    reset_seen = 1'b0;
    reset_fall_edge = 0;
    reset_rise_edge = 0;
    bvalid_last = 1'b0;
    rvalid_last = 1'b0;

    if (!$value$plusargs("test=%s", test))
      test = "full_load";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.066667;
    seed_state = 32'hC0FF_EE11 ^ (32'(seed) * 32'h2545_F491);
    cases = test == "mixed" ? $sformatf("mixed_%0d", seed) : test;
    stream.init(seed);
    axi.init(seed);
    stream.read_cases(cases);

    // Power-up reset of both clocked domains
    while (!stream.in_reset || !axi.in_reset)
      @(posedge clk);
    stream.armed = 1'b1;
    axi.armed = 1'b1;
    core_cycles(4);
    #(random_phase_ns());
    reg_rst_n = 1'b1;
    #(random_phase_ns());
    rst_n = 1'b1;
    while (stream.in_reset || axi.in_reset)
      @(posedge clk);
    release_cycle = stream.cycle;
    core_cycles(4);

    if (test == "full_load" || test == "idle" || test == "partial_load")
      tap.reset_by_trst();

    case (test)
      "full_load":    test_full_load();
      "idle":         test_idle();
      "partial_load": test_partial_load();
      "bypass":       test_bypass();
      "mixed":        test_mixed();
      "queue_full":   test_queue_full();
      "reset_core":   test_reset_core();
      "reset_reg":    test_reset_reg();
      "reset_tap":    test_reset_tap();
      "mbist":        test_mbist();
      "registers":    test_registers();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    // Nothing may be left outstanding or arrive late
    core_cycles(60);
    if (!stream.quiet())
      fail($sformatf("%0d operations and %0d loads still outstanding at the end", stream.live_ops, stream.live_loads));
    total = errors + stream.errors + axi.errors + tap.errors;
    $display("test %s seed %0d: %0d operations, %0d stores checked, %0d load writes, %0d resets, %0d MBIST runs, %0d cycles",
             test, seed, stream.ops_completed, stream.stores_checked, stream.loads_written, stream.flushes,
             stream.mbist_runs, stream.cycle);
    $display("coverage: %0d same-cycle load and operation pairs, %0d cycles of full queue, %0d loads accepted with the queue full, %0d cycles of ld_ back-pressure",
             stream.same_cycle_pairs, stream.full_queue_cycles, stream.loads_while_queue_full, stream.ld_backpressure);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  end

endmodule
