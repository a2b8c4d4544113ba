// ===========================================================================
// vxu_tb_axi.sv  AXI4-Lite master and checker of the register port
// ===========================================================================

module vxu_tb_axi
  import vxu_tb_pkg::*;
(
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [11:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp
);

  int errors;
  int cycle;
  int epoch;
  int reset_edges;
  int release_edges;
  bit in_reset;
  bit first_cycle;
  bit armed;
  int stall_percent;
  logic [31:0] seed_state;

  // Handshakes since the last reset, for the response checks
  int aw_count;
  int w_count;
  int b_count;
  int ar_count;
  int r_count;
  int handshakes_in_reset;
  int first_cycle_requests;
  bit last_bvalid;
  bit last_bready;
  logic [1:0] last_bresp;
  bit last_rvalid;
  bit last_rready;
  logic [31:0] last_rdata;
  logic [1:0] last_rresp;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: register port: %s (reg_clk cycle %0d, %0.1f ns)", message, cycle, $realtime);
  endtask

  function automatic int random_below(int limit);
    seed_state = seed_state ^ (seed_state << 13);
    seed_state = seed_state ^ (seed_state >> 17);
    seed_state = seed_state ^ (seed_state << 5);
    return limit <= 1 ? 0 : int'(seed_state % 32'(limit));
  endfunction

  task automatic init(input int seed);
    errors = 0;
    cycle = 0;
    epoch = 0;
    reset_edges = 0;
    release_edges = 0;
    in_reset = 1'b0;
    first_cycle = 1'b0;
    armed = 1'b0;
    stall_percent = 0;
    seed_state = 32'h0BAD_5EED ^ (32'(seed) * 32'h85EB_CA6B);
    aw_count = 0;
    w_count = 0;
    b_count = 0;
    ar_count = 0;
    r_count = 0;
    handshakes_in_reset = 0;
    first_cycle_requests = 0;
    last_bvalid = 1'b0;
    last_bready = 1'b0;
    last_bresp = '0;
    last_rvalid = 1'b0;
    last_rready = 1'b0;
    last_rdata = '0;
    last_rresp = '0;
  endtask

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr  = '0;
    s_axi_wvalid  = 1'b0;
    s_axi_wdata   = '0;
    s_axi_wstrb   = '0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr  = '0;
    s_axi_rready  = 1'b0;
  end

  // =========================================================================
  // Port checks
  // =========================================================================

  // The port is driven and sampled on the falling edge of reg_clk; a
  // handshake seen there takes place at the rising edge that ends the cycle.

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reset_edges++;
      release_edges = 0;
      if (reset_edges == RESET_ASSERT_EDGES && !in_reset) begin
        in_reset = 1'b1;
        epoch++;
        aw_count = 0;
        w_count = 0;
        b_count = 0;
        ar_count = 0;
        r_count = 0;
      end
    end else begin
      reset_edges = 0;
      if (in_reset) begin
        release_edges++;
        if (release_edges == RESET_ASSERT_EDGES) begin
          in_reset = 1'b0;
          first_cycle = 1'b1;
        end
      end
    end
  end

  always @(negedge reg_clk) begin
    cycle++;
    #(0.05ns);
    if (armed && in_reset) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail("a ready is high while the register port is in reset");
      if (s_axi_bvalid || s_axi_rvalid)
        fail("BVALID or RVALID high while the register port is in reset");
    end else if (armed) begin
      if (first_cycle && !(s_axi_awready && s_axi_wready && s_axi_arready))
        fail("AWREADY, WREADY and ARREADY not all high in the first cycle out of reset");
      if (first_cycle && (s_axi_awvalid || s_axi_wvalid || s_axi_arvalid))
        first_cycle_requests++;

      // Responses only for accepted requests
      if (s_axi_bvalid && (aw_count <= b_count || w_count <= b_count))
        fail("BVALID with no write outstanding");
      if (s_axi_rvalid && ar_count <= r_count)
        fail("RVALID with no read outstanding");

      // A response is held until it is taken
      if (last_bvalid && !last_bready && (!s_axi_bvalid || s_axi_bresp != last_bresp))
        fail("write response withdrawn or changed before BREADY");
      if (last_rvalid && !last_rready && (!s_axi_rvalid || s_axi_rdata != last_rdata || s_axi_rresp != last_rresp))
        fail("read response withdrawn or changed before RREADY");

      aw_count += int'(s_axi_awvalid && s_axi_awready);
      w_count  += int'(s_axi_wvalid && s_axi_wready);
      b_count  += int'(s_axi_bvalid && s_axi_bready);
      ar_count += int'(s_axi_arvalid && s_axi_arready);
      r_count  += int'(s_axi_rvalid && s_axi_rready);
    end
    first_cycle = 1'b0;
    last_bvalid = s_axi_bvalid && !in_reset;
    last_bready = s_axi_bready;
    last_bresp  = s_axi_bresp;
    last_rvalid = s_axi_rvalid && !in_reset;
    last_rready = s_axi_rready;
    last_rdata  = s_axi_rdata;
    last_rresp  = s_axi_rresp;
  end

  // =========================================================================
  // Transactions
  // =========================================================================

  // Each task drives at a falling edge and samples a little later in the
  // same cycle. A request not yet accepted is held through a reset and taken
  // after it. A transaction that a reset cuts after a handshake is dropped
  // (ok = 0).

  task automatic settle();
    #(0.05ns);
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp, output bit ok);
    int started;
    bit taken;
    ok = 1'b0;
    data = '0;
    resp = '0;
    @(negedge reg_clk);
    s_axi_araddr  = addr;
    s_axi_arvalid = 1'b1;
    forever begin
      settle();
      taken = s_axi_arvalid && s_axi_arready;
      @(negedge reg_clk);
      if (taken)
        break;
    end
    started = epoch;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = random_below(100) >= stall_percent;
    forever begin
      settle();
      taken = s_axi_rvalid && s_axi_rready;
      data = s_axi_rdata;
      resp = s_axi_rresp;
      @(negedge reg_clk);
      if (taken)
        break;
      if (epoch != started) begin
        s_axi_rready = 1'b0;
        return;
      end
      s_axi_rready = random_below(100) >= stall_percent;
    end
    s_axi_rready = 1'b0;
    ok = 1'b1;
  endtask

  // order: 0 address and data together, 1 address first, 2 data first
  task automatic write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobes,
                       input int order, input int lead, output logic [1:0] resp, output bit ok);
    int aw_epoch;
    int w_epoch;
    bit aw_done;
    bit w_done;
    bit dropped;
    bit taken;
    int started;
    ok = 1'b0;
    resp = '0;
    aw_done = 1'b0;
    w_done = 1'b0;
    dropped = 1'b0;
    aw_epoch = epoch;
    w_epoch = epoch;
    @(negedge reg_clk);
    fork
      begin
        bit aw_taken;
        if (order == 2)
          repeat (lead) @(negedge reg_clk);
        s_axi_awaddr  = addr;
        s_axi_awvalid = 1'b1;
        forever begin
          settle();
          aw_taken = s_axi_awvalid && s_axi_awready;
          @(negedge reg_clk);
          if (aw_taken) begin
            aw_done = 1'b1;
            aw_epoch = epoch;
            break;
          end
          if (w_done && epoch != w_epoch) begin
            dropped = 1'b1;
            break;
          end
        end
        s_axi_awvalid = 1'b0;
      end
      begin
        bit w_taken;
        if (order == 1)
          repeat (lead) @(negedge reg_clk);
        s_axi_wdata  = data;
        s_axi_wstrb  = strobes;
        s_axi_wvalid = 1'b1;
        forever begin
          settle();
          w_taken = s_axi_wvalid && s_axi_wready;
          @(negedge reg_clk);
          if (w_taken) begin
            w_done = 1'b1;
            w_epoch = epoch;
            break;
          end
          if (aw_done && epoch != aw_epoch) begin
            dropped = 1'b1;
            break;
          end
        end
        s_axi_wvalid = 1'b0;
      end
    join
    if (dropped || aw_epoch != w_epoch)
      return;
    started = epoch;
    s_axi_bready = random_below(100) >= stall_percent;
    forever begin
      settle();
      taken = s_axi_bvalid && s_axi_bready;
      resp = s_axi_bresp;
      @(negedge reg_clk);
      if (taken)
        break;
      if (epoch != started) begin
        s_axi_bready = 1'b0;
        return;
      end
      s_axi_bready = random_below(100) >= stall_percent;
    end
    s_axi_bready = 1'b0;
    ok = 1'b1;
  endtask

  // Two writes issued back to back, the second address and data offered
  // while the first write's response is still to come
  task automatic write_pair(input logic [11:0] addr [2], input logic [31:0] data [2], output logic [1:0] resp [2],
                            input int data_lead);
    fork
      begin
        bit taken;
        for (int i = 0; i < 2; i++) begin
          @(negedge reg_clk);
          s_axi_awaddr  = addr[i];
          s_axi_awvalid = 1'b1;
          do begin
            settle();
            taken = s_axi_awvalid && s_axi_awready;
            @(negedge reg_clk);
          end while (!taken);
          s_axi_awvalid = 1'b0;
        end
      end
      begin
        bit taken;
        repeat (data_lead) @(negedge reg_clk);
        for (int i = 0; i < 2; i++) begin
          s_axi_wdata  = data[i];
          s_axi_wstrb  = 4'hF;
          s_axi_wvalid = 1'b1;
          do begin
            settle();
            taken = s_axi_wvalid && s_axi_wready;
            @(negedge reg_clk);
          end while (!taken);
          s_axi_wvalid = 1'b0;
        end
      end
      begin
        bit taken;
        for (int i = 0; i < 2; i++) begin
          do begin
            @(negedge reg_clk);
            s_axi_bready = random_below(100) >= stall_percent;
            settle();
            taken = s_axi_bvalid && s_axi_bready;
            resp[i] = s_axi_bresp;
          end while (!taken);
        end
        @(negedge reg_clk);
        s_axi_bready = 1'b0;
      end
    join
  endtask

  // Checked forms for the test sequences

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] want, input logic [31:0] mask,
                             input logic [1:0] want_resp, input string what);
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    read(addr, data, resp, ok);
    if (!ok)
      fail($sformatf("read of %s (%03h) cut by a reset", what, addr));
    else if (resp != want_resp)
      fail($sformatf("read of %s (%03h): response %0d, expected %0d", what, addr, resp, want_resp));
    else if ((data & mask) != (want & mask))
      fail($sformatf("read of %s (%03h): %08h, expected %08h under mask %08h", what, addr, data, want, mask));
  endtask

  task automatic read_value(input logic [11:0] addr, output logic [31:0] data, input string what);
    logic [1:0] resp;
    bit ok;
    read(addr, data, resp, ok);
    if (!ok)
      fail($sformatf("read of %s (%03h) cut by a reset", what, addr));
    else if (resp != RESP_OKAY)
      fail($sformatf("read of %s (%03h): response %0d", what, addr, resp));
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobes,
                              input int order, input int lead, input logic [1:0] want_resp, input string what);
    logic [1:0] resp;
    bit ok;
    write(addr, data, strobes, order, lead, resp, ok);
    if (!ok)
      fail($sformatf("write of %s (%03h) cut by a reset", what, addr));
    else if (resp != want_resp)
      fail($sformatf("write of %s (%03h): response %0d, expected %0d", what, addr, resp, want_resp));
  endtask

endmodule
