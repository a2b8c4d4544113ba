// ===========================================================================
// vxu_final_tb.sv  MBIST fault and test-reset harness of the cluster
// ===========================================================================

module vxu_final_tb;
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

  // One run of the register-file macros in clk cycles with the ready
  // outputs low (March C- and the mask pass)
  localparam int MBIST_RUN_CYCLES = 723;
  localparam int TRST_PULSES      = 4;

  string       test;
  string       cases;
  int          seed;
  real         period_ns;
  int          errors;
  logic [31:0] seed_state;
  logic [31:0] expect_fail;
  logic [31:0] ctrl_shadow;
  bit          release_late;
  bit          traffic_done;
  bit          pulses_done;
  int          pulses_in_traffic;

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

  initial begin
    #200us;
    $display("BENCH FAIL: watchdog expired in test %s", test);
    $finish;
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) @(posedge reg_clk);
  endtask

  // =========================================================================
  // MBIST
  // =========================================================================

  task automatic wait_mbist_start(input string how, input int runs_before);
    int started;
    started = stream.cycle;
    while (stream.mbist_runs == runs_before) begin
      @(negedge clk);
      if (stream.cycle - started > 2000) begin
        fail($sformatf("MBIST started by %s did not start", how));
        return;
      end
    end
  endtask

  // Polls MBIST_STATUS through the run that follows runs_before and checks
  // the results on the register port
  task automatic finish_mbist(input string how, input int runs_before);
    logic [31:0] status;
    logic [31:0] done;
    logic [31:0] failed;
    int started;
    bit seen_running;
    started = stream.cycle;
    seen_running = 1'b0;
    forever begin
      axi.read_value(ADDR_MBIST_STATUS, status, "MBIST_STATUS");
      if (status[0] && !seen_running) begin
        seen_running = 1'b1;
        if (status[1])
          fail($sformatf("MBIST_STATUS reads %08h while the run started by %s goes on, DONE still set", status, how));
      end
      if (!status[0] && status[1])
        break;
      if (stream.cycle - started > 2 * MBIST_RUN_CYCLES) begin
        fail($sformatf("MBIST started by %s did not finish (MBIST_STATUS %08h)", how, status));
        return;
      end
      reg_cycles(8);
    end
    if (!seen_running)
      fail($sformatf("MBIST_STATUS never showed the run started by %s as running", how));

    while (!disp_ld_ready)
      @(negedge clk);
    core_cycles(2);
    if (stream.mbist_runs != runs_before + 1)
      fail($sformatf("%0d MBIST runs from one start by %s", stream.mbist_runs - runs_before, how));
    if (stream.mbist_length != MBIST_RUN_CYCLES)
      fail($sformatf("MBIST started by %s held the ready outputs low for %0d cycles, expected %0d",
                     how, stream.mbist_length, MBIST_RUN_CYCLES));

    axi.read_value(ADDR_MBIST_DONE, done, "MBIST_DONE");
    axi.read_value(ADDR_MBIST_FAIL, failed, "MBIST_FAIL");
    axi.read_value(ADDR_MBIST_STATUS, status, "MBIST_STATUS");
    $display("mbist %s: %0d cycles, register port MBIST_DONE %08h MBIST_FAIL %08h MBIST_STATUS %08h",
             how, stream.mbist_length, done, failed, status);
    if (done != ALL_MACROS)
      fail($sformatf("MBIST_DONE reads %08h after the run started by %s, expected %08h", done, how, ALL_MACROS));
    if (failed != expect_fail)
      fail($sformatf("MBIST_FAIL reads %08h after the run started by %s, expected %08h", failed, how, expect_fail));
    if (status != {29'd0, expect_fail != '0, 2'b10})
      fail($sformatf("MBIST_STATUS reads %08h after the run started by %s", status, how));
  endtask

  // The TAP's copy of the status is refreshed by handshakes while
  // MBIST_STATUS is the instruction, so it is read until it shows done_want
  task automatic check_tap_status(input string how, input logic [29:0] done_want, input logic [29:0] fail_want);
    logic [63:0] status;
    for (int i = 0; i < 4; i++) begin
      tap.read_status(status);
      if (!status[60] && status[29:0] == done_want)
        break;
    end
    $display("mbist %s: TAP MBIST_STATUS done %08h fail %08h running %0d fail_any %0d",
             how, status[29:0], status[59:30], status[60], status[61]);
    if (status[60] || status[29:0] != done_want || status[59:30] != fail_want || status[61] != (fail_want != '0))
      fail($sformatf("TAP MBIST_STATUS %s reads %016h, expected done %08h and fail %08h",
                     how, status, done_want, fail_want));
  endtask

  // trst_n alone while the run goes on, after which the TAP is taken back
  // to Run-Test/Idle
  task automatic trst_in_run();
    core_cycles(100);
    #(random_phase_ns());
    tap.set_trst(1'b0);
    #(25);
    tap.set_trst(1'b1);
    if (disp_ld_ready)
      fail("the test reset ended after the MBIST run");
    tap.steps(1'b0, 2);
  endtask

  // reg_rst_n alone while the run goes on, low for four to six reg_clk cycles
  task automatic reg_reset_in_run();
    core_cycles(60);
    @(posedge reg_clk);
    #(random_phase_ns());
    reg_rst_n = 1'b0;
    reg_cycles(4 + random_below(3));
    #(random_phase_ns());
    reg_rst_n = 1'b1;
    while (!axi.in_reset)
      @(posedge reg_clk);
    while (axi.in_reset)
      @(posedge reg_clk);
    if (disp_ld_ready)
      fail("the register-port reset ended after the MBIST run");
  endtask

  task automatic test_mbist();
    logic [63:0] unused;
    int runs;
    tap.reset_by_trst();
    stream.mbist_allowed = 1'b1;

    // Start from the register port, with a test reset during the run
    runs = stream.mbist_runs;
    axi.expect_write(ADDR_MBIST_CTRL, 32'h1, 4'hF, 0, 0, RESP_OKAY, "MBIST_CTRL");
    wait_mbist_start("MBIST_CTRL", runs);
    fork
      finish_mbist("MBIST_CTRL", runs);
      trst_in_run();
    join
    check_tap_status("after the start by MBIST_CTRL", ALL_MACROS[29:0], expect_fail[29:0]);

    // A core reset clears the results on both paths
    @(posedge clk);
    #(random_phase_ns());
    rst_n = 1'b0;
    core_cycles(6);
    #(random_phase_ns());
    rst_n = 1'b1;
    while (stream.in_reset || !disp_ld_ready)
      @(posedge clk);
    axi.expect_read(ADDR_MBIST_DONE, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_DONE after a core reset");
    axi.expect_read(ADDR_MBIST_FAIL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_FAIL after a core reset");
    check_tap_status("after a core reset", '0, '0);

    // Start from the TAP, which needs tck for eight cycles after Update-DR,
    // with a register-port reset during the run
    runs = stream.mbist_runs;
    tap.load_ir(IR_MBIST_START);
    tap.scan_dr(64'd1, 1, unused);
    tap.steps(1'b0, 12);
    wait_mbist_start("MBIST_START", runs);
    reg_reset_in_run();
    finish_mbist("MBIST_START", runs);
    check_tap_status("after the start by MBIST_START", ALL_MACROS[29:0], expect_fail[29:0]);
    stream.mbist_allowed = 1'b0;
  endtask

  // =========================================================================
  // Test reset under traffic
  // =========================================================================

  // Checked register accesses that a test reset must leave alone
  task automatic register_access();
    logic [31:0] value;
    case (random_below(5))
      0: axi.expect_read(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, RESP_OKAY, "ID");
      1: axi.expect_read(ADDR_CTRL, ctrl_shadow, 32'hFFFF_FFFF, RESP_OKAY, "CTRL");
      2: begin
        value = {31'd1, 1'(random_below(2))};
        axi.expect_write(ADDR_CTRL, value, 4'hF, random_below(3), random_below(3), RESP_OKAY, "CTRL");
        ctrl_shadow = value & 32'h3;
      end
      3: axi.expect_read(ADDR_STATUS, 32'h0, 32'hFFFF_FFF8, RESP_OKAY, "STATUS in traffic");
      default: axi.expect_read(ADDR_MBIST_STATUS, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_STATUS in traffic");
    endcase
    reg_cycles(random_below(6));
  endtask

  // trst_n falls at a random time in a status scan, holds the TAP in
  // Test-Logic-Reset for one to three tck cycles and rises in the low phase
  // of tck. The scan of IDCODE that follows moves from Test-Logic-Reset on
  // the first rising edge after the release, so a TAP that lets that edge
  // go by reads the wrong register. With +release_late the release comes
  // just after that edge instead, which the check must catch.
  task automatic trst_pulse(input int index);
    bit unused;
    bit in_traffic;
    tap.load_ir(IR_MBIST_STATUS);
    tap.steps(1'b1, 1);
    tap.steps(1'b0, 2 + random_below(40));
    #(0.5 + real'(random_below(9)));
    in_traffic = stream.running;
    tap.set_trst(1'b0);
    #(0.1);
    if (tdo !== 1'b0)
      fail($sformatf("tdo reads %b with trst_n low", tdo));
    repeat (1 + random_below(3)) begin
      @(posedge tck);
      #(1ns);
      if (tdo !== 1'b0)
        fail($sformatf("tdo reads %b with trst_n low", tdo));
    end
    fork
      tap.step(1'b0, 1'b0, unused);
      begin
        @(negedge tck);
        if (release_late) begin
          @(posedge tck);
          #(1ns);
        end else begin
          #(0.5 + 0.5 * real'(random_below(8)));
        end
        tap.set_trst(1'b1);
      end
    join
    in_traffic &= stream.running;
    tap.expect_idcode($sformatf("from the first tck edge after test reset %0d", index));
    pulses_in_traffic += int'(in_traffic);
  endtask

  task automatic test_trst_traffic();
    tap.reset_by_trst();
    tap.expect_idcode("after the first test reset");
    axi.stall_percent = 30;
    stream.random_delay_max = 30;
    traffic_done = 1'b0;
    pulses_done = 1'b0;
    pulses_in_traffic = 0;
    fork
      begin
        for (int s = 0; s < stream.segment_count; s++)
          stream.run_segment(s);
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done || !pulses_done)
          register_access();
      end
      begin
        for (int i = 0; i < TRST_PULSES; i++) begin
          core_cycles(60 + random_below(200));
          trst_pulse(i);
        end
        pulses_done = 1'b1;
      end
    join
    $display("trst: %0d test resets, %0d of them with core and register traffic throughout", TRST_PULSES,
             pulses_in_traffic);
    if (pulses_in_traffic != TRST_PULSES)
      fail($sformatf("only %0d of %0d test resets fell and rose while core traffic ran", pulses_in_traffic,
                     TRST_PULSES));
    if (stream.mbist_runs != 0)
      fail($sformatf("%0d MBIST runs with test resets alone", stream.mbist_runs));
    axi.expect_read(ADDR_CTRL, ctrl_shadow, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after the test resets");
  endtask

  // =========================================================================
  // Main sequence
  // =========================================================================

  initial begin
    int total;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    period_ns = 0.0;
    ctrl_shadow = CTRL_RESET;
    traffic_done = 1'b0;
    pulses_done = 1'b0;
    pulses_in_traffic = 0;

    if (!$value$plusargs("test=%s", test))
      test = "mbist";
    if (!$value$plusargs("cases=%s", cases))
      cases = "mixed_1";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.066667;
    if (!$value$plusargs("expect_fail=%h", expect_fail))
      expect_fail = '0;
    release_late = $test$plusargs("release_late");
    seed_state = 32'h5EED_F17A ^ (32'(seed) * 32'h2545_F491);
    stream.init(seed);
    axi.init(seed);
    if (test == "trst_traffic")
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
    core_cycles(4);

    case (test)
      "mbist":        test_mbist();
      "trst_traffic": test_trst_traffic();
      default:        fail($sformatf("unknown test %s", test));
    endcase

    core_cycles(60);
    if (!stream.quiet())
      fail($sformatf("%0d operations and %0d loads still outstanding at the end", stream.live_ops, stream.live_loads));
    total = errors + stream.errors + axi.errors + tap.errors;
    $display("test %s seed %0d: %0d operations, %0d stores checked, %0d load writes, %0d MBIST runs, %0d cycles",
             test, seed, stream.ops_completed, stream.stores_checked, stream.loads_written, stream.mbist_runs,
             stream.cycle);
    if (total == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", total);
    $finish;
  end

endmodule
