--- a/tb/vxu_tb.sv
+++ b/tb/vxu_tb.sv
@@ -223,10 +223,13 @@
   bit          access_waiting;
   int          release_cycle;
   int          bvalid_rise;
+  int          bvalid_rise_before;
   int          rvalid_rise;
   bit          bvalid_last;
   bit          rvalid_last;
-  int          mbist_reference;
+  bit          reset_seen;
+  int          reset_fall_edge;
+  int          reset_rise_edge;
 
   task automatic fail(input string message);
     errors++;
@@ -274,14 +277,28 @@
   // effect or a read takes its data, so these give the edges of both.
   always @(negedge clk) begin
     #(0.01ns);
-    if (s_axi_bvalid && !bvalid_last)
+    if (s_axi_bvalid && !bvalid_last) begin
+      bvalid_rise_before = bvalid_rise;
       bvalid_rise = stream.cycle;
+    end
     if (s_axi_rvalid && !rvalid_last)
       rvalid_rise = stream.cycle;
     bvalid_last = s_axi_bvalid;
     rvalid_last = s_axi_rvalid;
   end
 
+  // Edges that first sample rst_n low (E0) and high again (R0), numbered
+  // like bvalid_rise
+  always @(posedge clk) begin
+    if (!rst_n && !reset_seen) begin
+      reset_seen = 1'b1;
+      reset_fall_edge = stream.cycle + 1;
+    end else if (rst_n && reset_seen) begin
+      reset_seen = 1'b0;
+      reset_rise_edge = stream.cycle + 1;
+    end
+  end
+
   task automatic core_cycles(input int count);
     repeat (count) @(posedge clk);
   endtask
@@ -351,6 +368,63 @@
       fail($sformatf("%s reads %0d, expected %0d to %0d", what, value, low, high));
   endtask
 
+  // A counter that counts in every cycle after a clear answered at
+  // clear_edge holds this value from the given edge on
+  function automatic logic [31:0] counted(input int clear_edge, input int edge_number);
+    return 32'(edge_number - clear_edge - 1);
+  endfunction
+
+  // Reads a counter that has counted in every cycle since its clear
+  task automatic expect_counted(input logic [11:0] addr, input int clear_edge, input string what);
+    logic [31:0] value;
+    read_reg(addr, value, what);
+    if (value != counted(clear_edge, rvalid_rise - 1))
+      fail($sformatf("%s reads %0d, expected %0d", what, value, counted(clear_edge, rvalid_rise - 1)));
+  endtask
+
+  task automatic expect_snapshot(input logic [31:0] cycles, input logic [31:0] idle, input logic [31:0] issued,
+                                 input string when);
+    axi.expect_read(ADDR_SNAP_CYCLES, cycles, 32'hFFFF_FFFF, RESP_OKAY, {"SNAP_CYCLES ", when});
+    axi.expect_read(ADDR_SNAP_IDLE, idle, 32'hFFFF_FFFF, RESP_OKAY, {"SNAP_IDLE_CYCLES ", when});
+    axi.expect_read(ADDR_SNAP_ISSUED, issued, 32'hFFFF_FFFF, RESP_OKAY, {"SNAP_ISSUED ", when});
+  endtask
+
+  // Must be called at a rising edge of reg_clk with the port idle. The write
+  // is then taken at the next reg_clk edge and answered (W) at the one after,
+  // four clk edges on, and the copy edge is the clk edge after W.
+  task automatic snap_now(input logic [31:0] value, input string what, output int copy_edge);
+    int start;
+    start = stream.cycle + 1;
+    copy_edge = start + 5;
+    write_reg(ADDR_CTRL, value, what);
+    if (bvalid_rise != start + 4)
+      fail($sformatf("%s answered at edge %0d, expected %0d", what, bvalid_rise, start + 4));
+  endtask
+
+  task automatic snap_at(input int snap_edge, input string what);
+    int unused;
+    do
+      @(posedge reg_clk);
+    while (stream.cycle + 5 < snap_edge);
+    if (stream.cycle + 5 != snap_edge)
+      fail($sformatf("%s cannot be answered at edge %0d", what, snap_edge));
+    snap_now(CTRL_SNAP, what, unused);
+  endtask
+
+  // SNAP with rst_n moved to level so that the first clk edge that samples
+  // it is copy_edge - 4 + delay
+  task automatic snap_with_reset(input int delay, input bit level, input string what, output int copy_edge);
+    @(posedge reg_clk);
+    fork
+      snap_now(CTRL_SNAP, what, copy_edge);
+      begin
+        repeat (delay) @(posedge clk);
+        #(random_phase_ns());
+        rst_n = level;
+      end
+    join
+  endtask
+
   // Done bits appear as macros finish and stay until the next start
   task automatic check_done_bits(input string how, input logic [31:0] done, input logic [31:0] done_before,
                                  input int elapsed);
@@ -437,13 +511,9 @@
 
     // Run length, from the ready outputs
     cycles = stream.mbist_length;
-    if (cycles < MARCH_64_CYCLES)
-      fail($sformatf("MBIST started by %s held the ready outputs low for only %0d cycles", how, cycles));
-    if (mbist_reference == 0)
-      mbist_reference = cycles;
-    else if (cycles != mbist_reference)
-      fail($sformatf("MBIST started by %s held the ready outputs low for %0d cycles, the first run for %0d",
-                     how, cycles, mbist_reference));
+    if (cycles != MBIST_RUN_CYCLES)
+      fail($sformatf("MBIST started by %s held the ready outputs low for %0d cycles, expected %0d",
+                     how, cycles, MBIST_RUN_CYCLES));
   endtask
 
   // The TAP's status copy is refreshed by handshakes, so it is read until it
@@ -557,7 +627,7 @@
     logic [31:0] value;
     logic [1:0] resp;
     bit ok;
-    logic [11:0] unmapped [4] = '{12'h00C, 12'h01C, 12'h030, 12'hFFC};
+    logic [11:0] unmapped [4] = '{12'h00C, 12'h01C, 12'h03C, 12'hFFC};
     case (random_below(9))
       0: begin
         axi.read(ADDR_ID, data, resp, ok);
@@ -855,6 +925,7 @@
     if (stream.first_cycle_offers < stream.flushes - 1)
       fail($sformatf("only %0d of %0d core resets had a transfer offered in the first cycle after",
                      stream.first_cycle_offers, stream.flushes - 1));
+    snapshot_core_reset();
   endtask
 
   task automatic test_reset_reg();
@@ -911,6 +982,7 @@
     if (axi.first_cycle_requests < 4)
       fail($sformatf("only %0d register-port resets had an access offered in the first cycle after",
                      axi.first_cycle_requests));
+    snapshot_reg_reset();
   endtask
 
   // =========================================================================
@@ -923,6 +995,7 @@
     core_cycles(10);
     mbist_by_registers(1'b1);
     stream.run_segment(1);
+    snapshot_during_mbist();
 
     // A start while operations wait in the queue is ignored
     runs = stream.mbist_runs;
@@ -1056,8 +1129,11 @@
     int write_edge;
     int read_edge;
     int picks;
+    int idle_edge;
+    int cycles_edge;
+    int stop_edge;
     longint start_ops;
-    logic [11:0] unmapped [8] = '{12'h00C, 12'h01C, 12'h030, 12'h034, 12'h100, 12'h400, 12'h7FC, 12'hFFC};
+    logic [11:0] unmapped [8] = '{12'h00C, 12'h01C, 12'h03C, 12'h040, 12'h100, 12'h400, 12'h7FC, 12'hFFC};
     axi.stall_percent = 25;
 
     // Identity, with the two low address bits ignored
@@ -1068,6 +1144,7 @@
     axi.expect_read(ADDR_MBIST_DONE, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_DONE after reset");
     axi.expect_read(ADDR_MBIST_FAIL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_FAIL after reset");
     axi.expect_read(ADDR_MBIST_CTRL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "MBIST_CTRL");
+    expect_snapshot(32'h0, 32'h0, 32'h0, "after reset");
 
     // CTRL, reserved bits and byte strobes, in every AW/W order
     axi.expect_read(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after reset");
@@ -1077,6 +1154,8 @@
     axi.expect_read(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after a write without byte 0");
     axi.expect_write(ADDR_CTRL, 32'hFFFF_FF00, 4'h1, 2, 1, RESP_OKAY, "CTRL byte 0");
     axi.expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after a byte-0 write");
+    axi.expect_write(ADDR_CTRL, 32'h5, 4'hF, 0, 0, RESP_OKAY, "CTRL with SNAP");
+    axi.expect_read(ADDR_CTRL, 32'h1, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after a write with SNAP");
     for (int order = 0; order < 3; order++) begin
       for (int lead = 0; lead < 4; lead++) begin
         data = 32'((order * 4 + lead) % 4);
@@ -1113,7 +1192,7 @@
       logic [11:0] pair_addr [2];
       logic [31:0] pair_data [2];
       logic [1:0]  pair_resp [2];
-      pair_addr = '{ADDR_CTRL, 12'h030};
+      pair_addr = '{ADDR_CTRL, 12'h03C};
       pair_data = '{32'(lead % 2 + 1), 32'h0000_0003 - 32'(lead % 2 + 1)};
       axi.write_pair(pair_addr, pair_data, pair_resp, lead);
       if (pair_resp[0] != RESP_OKAY || pair_resp[1] != RESP_SLVERR)
@@ -1198,13 +1277,22 @@
     core_cycles(10);
     axi.expect_read(ADDR_STATUS, 32'h0000_0007, 32'hFFFF_FFFF, RESP_OKAY, "STATUS after traffic");
 
+    snapshot_registers();
+
     // ISSUED cleared while one operation is picked in every cycle counts
-    // like CYCLES
+    // like CYCLES. A SNAP that clears CNT_EN then stops all three counters
+    // at a copy in which CYCLES and ISSUED both move in every cycle.
     stream.start_segment(2);
     start_ops = stream.ops_completed;
     while (stream.ops_completed < start_ops + 30)
       @(posedge clk);
+    write_reg(ADDR_IDLE_CYCLES, 32'h0, "IDLE_CYCLES in traffic");
+    idle_edge = bvalid_rise;
+    write_reg(ADDR_CYCLES, 32'h0, "CYCLES in traffic");
+    cycles_edge = bvalid_rise;
     clear_offset(ADDR_ISSUED, 1, "ISSUED in traffic", offset, write_edge, read_edge);
+    write_reg(ADDR_CTRL, CTRL_SNAP_STOP, "CTRL with SNAP and CNT_EN clear in traffic");
+    stop_edge = bvalid_rise;
     stream.wait_segment();
     picks = 0;
     for (int k = stream.op_first; k < stream.op_end; k++)
@@ -1214,6 +1302,305 @@
       fail($sformatf("only %0d picks in the %0d cycles around the ISSUED clear", picks, read_edge - write_edge + 25));
     else if (offset != reference)
       fail($sformatf("ISSUED cleared %0d cycles after its write, CYCLES %0d", offset, reference));
+
+    // Copy in traffic
+    picks = 0;
+    for (int k = stream.op_first; k < stream.op_end; k++)
+      if (stream.op_pick[k] >= idle_edge - 12 && stream.op_pick[k] <= stop_edge + 12)
+        picks++;
+    if (picks != stop_edge - idle_edge + 25)
+      fail($sformatf("only %0d picks in the %0d cycles around the SNAP in traffic", picks, stop_edge - idle_edge + 25));
+    expect_snapshot(counted(cycles_edge, stop_edge), 32'h0, counted(write_edge, stop_edge), "in traffic");
+    axi.expect_read(ADDR_CYCLES, counted(cycles_edge, stop_edge), 32'hFFFF_FFFF, RESP_OKAY,
+                    "CYCLES stopped by a SNAP in traffic");
+    axi.expect_read(ADDR_IDLE_CYCLES, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "IDLE_CYCLES stopped by a SNAP in traffic");
+    axi.expect_read(ADDR_ISSUED, counted(write_edge, stop_edge), 32'hFFFF_FFFF, RESP_OKAY,
+                    "ISSUED stopped by a SNAP in traffic");
+    write_reg(ADDR_CTRL, CTRL_RESET, "CTRL");
+  endtask
+
+  // =========================================================================
+  // Counter snapshot
+  // =========================================================================
+
+  // A clear and a SNAP n reg_clk cycles apart, back to back (gap below 0)
+  // or with gap idle reg_clk cycles between two writes. With the counter
+  // counting in every cycle, the copy is 2n - 1.
+  task automatic snap_after_clear(input logic [11:0] addr, input logic [11:0] snap_addr, input string name,
+                                  input int gap, output int spacing);
+    logic [11:0] pair_addr [2];
+    logic [31:0] pair_data [2];
+    logic [1:0]  pair_resp [2];
+    if (gap < 0) begin
+      pair_addr = '{addr, ADDR_CTRL};
+      pair_data = '{32'h0, CTRL_SNAP};
+      axi.write_pair(pair_addr, pair_data, pair_resp, 0);
+      if (pair_resp[0] != RESP_OKAY || pair_resp[1] != RESP_OKAY)
+        fail($sformatf("a clear of %s and a SNAP back to back answered %0d and %0d", name, pair_resp[0],
+                       pair_resp[1]));
+    end else begin
+      write_reg(addr, 32'h0, name);
+      reg_cycles(gap);
+      write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP after a clear");
+    end
+    spacing = (bvalid_rise - bvalid_rise_before) / 2;
+    $display("SNAP %0d reg_clk cycles after a clear of %s", spacing, name);
+    axi.expect_read(snap_addr, 32'(2 * spacing - 1), 32'hFFFF_FFFF, RESP_OKAY,
+                    $sformatf("copy %0d reg_clk cycles after a clear of %s", spacing, name));
+  endtask
+
+  // In an idle cluster CYCLES and IDLE_CYCLES count in every cycle, so each
+  // copy is known exactly from the edges of the clears and of the SNAP
+  task automatic snapshot_registers();
+    logic [31:0] issued;
+    logic [31:0] idle;
+    logic [31:0] data;
+    logic [31:0] copy;
+    logic [31:0] previous;
+    logic [31:0] want;
+    logic [1:0] resp;
+    logic [1:0] read_resp;
+    bit ok;
+    bit read_ok;
+    int idle_edge;
+    int cycles_edge;
+    int snap_edge;
+    int stop_edge;
+    int spacing;
+    int closest;
+    int read_order [3];
+    string when;
+
+    // One clk cycle for all three counters
+    read_reg(ADDR_ISSUED, issued, "ISSUED");
+    write_reg(ADDR_IDLE_CYCLES, 32'h0, "IDLE_CYCLES");
+    idle_edge = bvalid_rise;
+    write_reg(ADDR_CYCLES, 32'h0, "CYCLES");
+    cycles_edge = bvalid_rise;
+    write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP");
+    snap_edge = bvalid_rise;
+    expect_snapshot(counted(cycles_edge, snap_edge), counted(idle_edge, snap_edge), issued, "of an idle cluster");
+    axi.expect_read(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after a SNAP");
+
+    // SNAP after a counter clear, back to back and with gaps
+    axi.stall_percent = 0;
+    snap_after_clear(ADDR_IDLE_CYCLES, ADDR_SNAP_IDLE, "IDLE_CYCLES", -1, closest);
+    snap_after_clear(ADDR_CYCLES, ADDR_SNAP_CYCLES, "CYCLES", -1, spacing);
+    for (int gap = 0; gap < 4; gap += 3) begin
+      snap_after_clear(ADDR_CYCLES, ADDR_SNAP_CYCLES, "CYCLES", gap, spacing);
+      if (spacing <= closest)
+        fail($sformatf("a SNAP %0d reg_clk cycles after a clear, back to back %0d", spacing, closest));
+    end
+    axi.stall_percent = 25;
+
+    // A read of SNAP_CYCLES with a SNAP, in every order of their responses
+    write_reg(ADDR_CYCLES, 32'h0, "CYCLES");
+    cycles_edge = bvalid_rise;
+    write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP");
+    previous = counted(cycles_edge, bvalid_rise);
+    read_order = '{0, 0, 0};
+    for (int order = 0; order < 3; order++) begin
+      for (int delay = 0; delay < 3; delay++) begin
+        fork
+          axi.write(ADDR_CTRL, CTRL_SNAP, 4'hF, order, order == 0 ? 0 : 1, resp, ok);
+          begin
+            reg_cycles(delay);
+            axi.read(ADDR_SNAP_CYCLES, data, read_resp, read_ok);
+          end
+        join
+        copy = counted(cycles_edge, bvalid_rise);
+        want = rvalid_rise > bvalid_rise ? copy : previous;
+        read_order[rvalid_rise < bvalid_rise ? 0 : rvalid_rise == bvalid_rise ? 1 : 2]++;
+        if (!ok || resp != RESP_OKAY || !read_ok || read_resp != RESP_OKAY)
+          fail("a SNAP and a read of SNAP_CYCLES together were not both answered OKAY");
+        else if (data != want)
+          fail($sformatf("SNAP_CYCLES read %0d edges after the BVALID of a SNAP returned %0d, expected %0d",
+                         rvalid_rise - bvalid_rise, data, want));
+        previous = copy;
+      end
+    end
+    if (read_order[0] == 0 || read_order[1] == 0 || read_order[2] == 0)
+      fail($sformatf("a read of SNAP_CYCLES answered %0d times before, %0d with and %0d after a SNAP",
+                     read_order[0], read_order[1], read_order[2]));
+
+    // Writes to the snapshot registers and a SNAP without byte 0 change nothing
+    read_reg(ADDR_SNAP_IDLE, idle, "SNAP_IDLE_CYCLES");
+    read_reg(ADDR_SNAP_ISSUED, issued, "SNAP_ISSUED");
+    axi.expect_write(ADDR_SNAP_CYCLES, 32'hFFFF_FFFF, 4'hF, 0, 0, RESP_OKAY, "SNAP_CYCLES");
+    axi.expect_write(ADDR_SNAP_IDLE, 32'h0, 4'hF, 1, 1, RESP_OKAY, "SNAP_IDLE_CYCLES");
+    axi.expect_write(ADDR_SNAP_ISSUED, 32'hFFFF_FFFF, 4'hF, 2, 2, RESP_OKAY, "SNAP_ISSUED");
+    axi.expect_write(ADDR_CTRL, CTRL_SNAP_STOP, 4'hE, 0, 0, RESP_OKAY, "CTRL with SNAP without byte 0");
+    expect_snapshot(previous, idle, issued, "after writes that must not copy");
+    axi.expect_read(ADDR_CTRL, CTRL_RESET, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after a SNAP without byte 0");
+    expect_counted(ADDR_CYCLES, cycles_edge, "CYCLES after writes to the snapshot registers");
+    read_reg(ADDR_ISSUED, issued, "ISSUED");
+
+    // SNAP that clears CNT_EN: the counters stop at the copy
+    write_reg(ADDR_IDLE_CYCLES, 32'h0, "IDLE_CYCLES");
+    idle_edge = bvalid_rise;
+    write_reg(ADDR_CYCLES, 32'h0, "CYCLES");
+    cycles_edge = bvalid_rise;
+    write_reg(ADDR_CTRL, CTRL_SNAP_STOP, "CTRL with SNAP and CNT_EN clear");
+    stop_edge = bvalid_rise;
+    when = "stopped by a SNAP";
+    expect_snapshot(counted(cycles_edge, stop_edge), counted(idle_edge, stop_edge), issued, when);
+    axi.expect_read(ADDR_CYCLES, counted(cycles_edge, stop_edge), 32'hFFFF_FFFF, RESP_OKAY, {"CYCLES ", when});
+    axi.expect_read(ADDR_IDLE_CYCLES, counted(idle_edge, stop_edge), 32'hFFFF_FFFF, RESP_OKAY,
+                    {"IDLE_CYCLES ", when});
+    axi.expect_read(ADDR_ISSUED, issued, 32'hFFFF_FFFF, RESP_OKAY, {"ISSUED ", when});
+    axi.expect_read(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, RESP_OKAY, "CTRL after a SNAP with CNT_EN clear");
+
+    // SNAP while CNT_EN is clear copies the stopped counters
+    write_reg(ADDR_CYCLES, 32'h0, "CYCLES with CNT_EN clear");
+    reg_cycles(10);
+    write_reg(ADDR_CTRL, CTRL_SNAP_STOP, "CTRL with SNAP while CNT_EN is clear");
+    expect_snapshot(32'h0, counted(idle_edge, stop_edge), issued, "with CNT_EN clear");
+
+    // SNAP that sets CNT_EN copies the stopped counters, which count on from W
+    write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP and CNT_EN set");
+    snap_edge = bvalid_rise;
+    expect_snapshot(32'h0, counted(idle_edge, stop_edge), issued, "of a SNAP that sets CNT_EN");
+    read_reg(ADDR_CYCLES, data, "CYCLES");
+    want = counted(snap_edge, rvalid_rise);
+    if (data != want)
+      fail($sformatf("CYCLES after a SNAP that set CNT_EN reads %0d, expected %0d", data, want));
+    read_reg(ADDR_IDLE_CYCLES, data, "IDLE_CYCLES");
+    want = counted(idle_edge, stop_edge) + counted(snap_edge, rvalid_rise);
+    if (data != want)
+      fail($sformatf("IDLE_CYCLES after a SNAP that set CNT_EN reads %0d, expected %0d", data, want));
+  endtask
+
+  // A SNAP whose copy edge falls at E0 to E2, inside the reset, and at R1 to
+  // R4. The snapshot holds a copy of running counters before each reset, so
+  // a copy that the reset fails to clear shows.
+  task automatic snapshot_core_reset();
+    int copy_edge;
+    int idle_edge;
+    int carry_edge;
+    logic [31:0] expected [5][3] = '{'{0, 0, 0}, '{0, 0, 0}, '{0, 0, 0}, '{1, 1, 0}, '{2, 2, 0}};
+    string when;
+
+    // Copy edge at E0, E1 and E2
+    for (int k = 0; k < 3; k++) begin
+      write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP");
+      when = $sformatf("with its copy edge at E%0d", k);
+      snap_with_reset(4 - k, 1'b0, {"CTRL with SNAP ", when}, copy_edge);
+      core_cycles(6);
+      if (reset_fall_edge != copy_edge - k)
+        fail($sformatf("rst_n first sampled low at edge %0d, expected %0d", reset_fall_edge, copy_edge - k));
+      #(random_phase_ns());
+      rst_n = 1'b1;
+      while (stream.in_reset)
+        @(posedge clk);
+      expect_snapshot(32'h0, 32'h0, 32'h0, {"after a core reset, SNAP ", when});
+    end
+
+    // Copy edge inside the reset, then at R1 to R4
+    for (int k = 0; k < 5; k++) begin
+      write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP");
+      @(posedge clk);
+      #(random_phase_ns());
+      rst_n = 1'b0;
+      core_cycles(8);
+      when = k == 0 ? "with its copy edge inside a core reset" : $sformatf("with its copy edge at R%0d", k);
+      snap_with_reset(k == 0 ? 6 : 4 - k, 1'b1, {"CTRL with SNAP ", when}, copy_edge);
+      while (stream.in_reset)
+        @(posedge clk);
+      if (k > 0 && reset_rise_edge != copy_edge - k)
+        fail($sformatf("rst_n first sampled high at edge %0d, expected %0d", reset_rise_edge, copy_edge - k));
+      if (k == 0 && (copy_edge < reset_fall_edge + 2 || copy_edge > reset_rise_edge + 1))
+        fail($sformatf("copy edge %0d outside the core reset from edge %0d to %0d", copy_edge, reset_fall_edge,
+                       reset_rise_edge));
+      expect_snapshot(expected[k][0], expected[k][1], expected[k][2], when);
+    end
+
+    // Carries into bit 16, with rst_n released just after a reg_clk edge so
+    // that CYCLES is even at reg_clk edges. A run cannot count to 2^32, so
+    // the half-word carry stands in for the wrap.
+    @(posedge clk);
+    #(random_phase_ns());
+    rst_n = 1'b0;
+    core_cycles(6);
+    @(posedge reg_clk);
+    #(random_phase_ns());
+    rst_n = 1'b1;
+    while (stream.in_reset)
+      @(posedge clk);
+    core_cycles(100);
+    write_reg(ADDR_IDLE_CYCLES, 32'h0, "IDLE_CYCLES");
+    idle_edge = bvalid_rise;
+    carry_edge = reset_rise_edge + 32'h1_0001;
+    snap_at(carry_edge, "CTRL with SNAP as CYCLES carries at W");
+    expect_snapshot(32'h1_0000, counted(idle_edge, carry_edge), 32'h0, "as CYCLES carries into bit 16 at W");
+    carry_edge = idle_edge + 32'h1_0000;
+    snap_at(carry_edge, "CTRL with SNAP as IDLE_CYCLES carries at the copy edge");
+    expect_snapshot(counted(reset_rise_edge, carry_edge), 32'h0_FFFF, 32'h0,
+                    "as IDLE_CYCLES carries into bit 16 at the copy edge");
+  endtask
+
+  // A copy before a register-port reset is kept, and a SNAP taken in the
+  // first reg_clk cycle after one copies as usual
+  task automatic snapshot_reg_reset();
+    logic [31:0] issued;
+    int idle_edge;
+    int cycles_edge;
+    int snap_edge;
+    int requests;
+    read_reg(ADDR_ISSUED, issued, "ISSUED");
+    write_reg(ADDR_IDLE_CYCLES, 32'h0, "IDLE_CYCLES");
+    idle_edge = bvalid_rise;
+    write_reg(ADDR_CYCLES, 32'h0, "CYCLES");
+    cycles_edge = bvalid_rise;
+    write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP");
+    snap_edge = bvalid_rise;
+    expect_snapshot(counted(cycles_edge, snap_edge), counted(idle_edge, snap_edge), issued,
+                    "before a register-port reset");
+    reg_reset(1 + random_below(4));
+    expect_snapshot(counted(cycles_edge, snap_edge), counted(idle_edge, snap_edge), issued,
+                    "after a register-port reset");
+
+    requests = axi.first_cycle_requests;
+    fork
+      reg_reset(1 + random_below(4));
+      begin
+        while (!axi.in_reset)
+          @(posedge reg_clk);
+        write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP in the first cycle after a register-port reset");
+      end
+    join
+    snap_edge = bvalid_rise;
+    if (axi.first_cycle_requests != requests + 1)
+      fail("no SNAP was offered in the first cycle after a register-port reset");
+    expect_snapshot(counted(cycles_edge, snap_edge), counted(idle_edge, snap_edge), issued,
+                    "taken in the first cycle after a register-port reset");
+  endtask
+
+  // SNAP while MBIST runs: CYCLES and IDLE_CYCLES count, ISSUED holds
+  task automatic snapshot_during_mbist();
+    logic [31:0] issued;
+    int idle_edge;
+    int cycles_edge;
+    int snap_edge;
+    int runs;
+    int cycles;
+    read_reg(ADDR_ISSUED, issued, "ISSUED");
+    write_reg(ADDR_IDLE_CYCLES, 32'h0, "IDLE_CYCLES");
+    idle_edge = bvalid_rise;
+    write_reg(ADDR_CYCLES, 32'h0, "CYCLES");
+    cycles_edge = bvalid_rise;
+    runs = stream.mbist_runs;
+    stream.mbist_allowed = 1'b1;
+    write_reg(ADDR_MBIST_CTRL, 32'h1, "MBIST_CTRL");
+    while (stream.mbist_runs == runs)
+      @(negedge clk);
+    write_reg(ADDR_CTRL, CTRL_SNAP, "CTRL with SNAP while MBIST runs");
+    snap_edge = bvalid_rise;
+    axi.expect_read(ADDR_MBIST_STATUS, 32'h1, 32'h1, RESP_OKAY, "MBIST_STATUS after a SNAP");
+    expect_snapshot(counted(cycles_edge, snap_edge), counted(idle_edge, snap_edge), issued, "while MBIST runs");
+    wait_mbist_done("MBIST_CTRL with a SNAP", runs, cycles);
+    core_cycles(40);
+    stream.mbist_allowed = 1'b0;
+    axi.expect_read(ADDR_ISSUED, issued, 32'hFFFF_FFFF, RESP_OKAY, "ISSUED after MBIST");
   endtask
 
   // =========================================================================
@@ -1235,10 +1622,13 @@
     ctrl_shadow = CTRL_RESET;
     period_ns = 0.0;
     bvalid_rise = 0;
+    bvalid_rise_before = 0;
     rvalid_rise = 0;
+    reset_seen = 1'b0;
+    reset_fall_edge = 0;
+    reset_rise_edge = 0;
     bvalid_last = 1'b0;
     rvalid_last = 1'b0;
-    mbist_reference = 0;
 
     if (!$value$plusargs("test=%s", test))
       test = "full_load";
--- a/tb/vxu_tb_pkg.sv
+++ b/tb/vxu_tb_pkg.sv
@@ -30,6 +30,9 @@
   // the port is in reset from the third edge on.
   localparam int RESET_ASSERT_EDGES = 2;
 
+  // Issue queue entries
+  localparam int QUEUE_DEPTH = 24;
+
   // Cycles without any transfer or report before a segment is declared hung
   localparam int STALL_CYCLES = 3000;
 
@@ -44,11 +47,18 @@
   localparam logic [11:0] ADDR_MBIST_STATUS = 12'h024;
   localparam logic [11:0] ADDR_MBIST_DONE   = 12'h028;
   localparam logic [11:0] ADDR_MBIST_FAIL   = 12'h02C;
+  localparam logic [11:0] ADDR_SNAP_CYCLES  = 12'h030;
+  localparam logic [11:0] ADDR_SNAP_IDLE    = 12'h034;
+  localparam logic [11:0] ADDR_SNAP_ISSUED  = 12'h038;
 
-  localparam logic [31:0] ID_VALUE          = 32'h7C0A_0100;
+  localparam logic [31:0] ID_VALUE          = 32'h7C0A_0101;
   localparam logic [31:0] CTRL_RESET        = 32'h0000_0002;
   localparam logic [31:0] ALL_MACROS        = 32'h3FFF_FFFF;
 
+  // CTRL values that also set SNAP
+  localparam logic [31:0] CTRL_SNAP         = 32'h0000_0006;
+  localparam logic [31:0] CTRL_SNAP_STOP    = 32'h0000_0004;
+
   localparam logic [1:0]  RESP_OKAY         = 2'd0;
   localparam logic [1:0]  RESP_SLVERR       = 2'd2;
 
@@ -57,7 +67,7 @@
   localparam logic [3:0]  IR_MBIST_START    = 4'h8;
   localparam logic [3:0]  IR_MBIST_STATUS   = 4'h9;
   localparam logic [3:0]  IR_BYPASS         = 4'hF;
-  localparam logic [31:0] IDCODE_VALUE      = 32'h17C0_A001;
+  localparam logic [31:0] IDCODE_VALUE      = 32'h27C0_A001;
   localparam int          STATUS_DR_BITS    = 62;
 
   // MBIST of 30 macros in parallel takes a few thousand cycles at most
@@ -69,4 +79,7 @@
   localparam int          MARCH_64_CYCLES   = 640;
   localparam int          MARCH_32_CYCLES   = 320;
 
+  // Length of a run, in clk cycles with the ready outputs low
+  localparam int          MBIST_RUN_CYCLES  = 723;
+
 endpackage
--- a/tb/vxu_tb_stream.sv
+++ b/tb/vxu_tb_stream.sv
@@ -108,7 +108,7 @@
 
   task automatic read_cases(input string name);
     string stem;
-    stem = {"tests/cases/", name};
+    stem = {"build/snapshot/src/tests/cases/", name};
     for (int i = 0; i < INFO_WORDS; i++)
       info_mem[i] = '0;
     $readmemh({stem, ".info.hex"}, info_mem);
@@ -184,6 +184,18 @@
   int last_writer [128];
   int bypass_cover [4][3][2];
 
+  // Queue entries held, from the cycle after acceptance until the entry is
+  // free again in the second cycle after the pick. A pick is known only from
+  // its report, up to 8 cycles after that, so disp_ready is judged 9 cycles
+  // late.
+  localparam int HISTORY = 64;
+  localparam int OCCUPANCY_LAG = 9;
+  int entries_held;
+  int entry_enter [HISTORY];
+  int entry_leave [HISTORY];
+  bit ready_judged [HISTORY];
+  bit ready_seen [HISTORY];
+
   // Reset tracking
   bit armed;
   int busy_now;
@@ -235,6 +247,15 @@
   // Control from the test sequence
   // =========================================================================
 
+  task automatic clear_occupancy();
+    entries_held = 0;
+    for (int i = 0; i < HISTORY; i++) begin
+      entry_enter[i] = 0;
+      entry_leave[i] = 0;
+      ready_judged[i] = 1'b0;
+    end
+  endtask
+
   task automatic clear_tracking();
     for (int r = 0; r < 128; r++) begin
       readers[r] = 0;
@@ -256,6 +277,7 @@
     offer_op = -1;
     offer_load = -1;
     offer_data = -1;
+    clear_occupancy();
   endtask
 
   task automatic init(input int seed);
@@ -440,6 +462,7 @@
     end
     op_pick[k] = -1;
     op_accept[k] = cycle;
+    entry_enter[cycle % HISTORY]++;
     op_next++;
     offer_op = -1;
   endtask
@@ -536,6 +559,7 @@
     bit partial;
     int window;
     op_pick[k] = pick;
+    entry_leave[(pick + 2) % HISTORY]++;
     for (int i = 0; i < 3; i++) begin
       producer = op_producer[k][i];
       if (producer == -1)
@@ -580,6 +604,22 @@
     last_progress = cycle;
   endtask
 
+  // Out of reset and MBIST, disp_ready is high when an entry is free and low
+  // when all are held
+  task automatic check_occupancy(input int t);
+    int slot;
+    if (t < 1)
+      return;
+    slot = t % HISTORY;
+    entries_held += entry_enter[(t - 1) % HISTORY] - entry_leave[slot];
+    entry_enter[(t - 1) % HISTORY] = 0;
+    entry_leave[slot] = 0;
+    if (ready_judged[slot] && ready_seen[slot] != (entries_held < QUEUE_DEPTH))
+      fail($sformatf("disp_ready %0b in cycle %0d with %0d of %0d queue entries held", ready_seen[slot], t,
+                     entries_held, QUEUE_DEPTH));
+    ready_judged[slot] = 1'b0;
+  endtask
+
   // =========================================================================
   // Offers for the next cycle
   // =========================================================================
@@ -843,6 +883,11 @@
         end
         if (!disp_ld_ready && (disp_ready || ld_ready))
           fail("disp_ld_ready low while disp_ready or ld_ready is high");
+
+        // Queue occupancy
+        ready_judged[cycle % HISTORY] = disp_ld_ready;
+        ready_seen[cycle % HISTORY] = disp_ready;
+        check_occupancy(cycle - OCCUPANCY_LAG);
       end
     end
     first_cycle = 1'b0;
--- a/tests/cases/queue_full.expect.hex
+++ b/tests/cases/queue_full.expect.hex
@@ -106,3 +106,12 @@
 ff7c8680005885c2ffef4d387f1d81ad237fffffff7fe77f00063523f8b1ba6e09
 ff80007ffffe41c01e0b6be82afea91233404856ffbf7ed2397fff800080c4815a
 ffffd9ff001077f37400fc4680728aae542edbadde2e01ab8b00337fd891094e40
+ff7b2058d8800009f4b0f0af9b403bb475334747e98040fc16f97cd8b881005dd4
+fff32f00331cafffe3d1dbe090f667fffcffcae86a0a0dd50d146dff56e1403781
+ff6f827e768100e82080e52c485039409e51730acbde6596be2b11d7f9cc5d7e81
+ff6f827e768100e82080e52c485039409e51730acbde6596be2b11d7f9cc5d7e81
+ff6f827e768100e82080e52c485039409e51730acbde6596be2b11d7f9cc5d7e81
+ff6f827e768100e82080e52c485039409e51730acbde6596be2b11d7f9cc5d7e81
+ff6f827e768100e82080e52c485039409e51730acbde6596be2b11d7f9cc5d7e81
+ff6f827e768100e82080e52c485039409e51730acbde6596be2b11d7f9cc5d7e81
+ff7b2058d8800009f41040bfdc2e818cbb80007fff2d3c00e6f97cd8b881005dd4
--- a/tests/cases/queue_full.info.hex
+++ b/tests/cases/queue_full.info.hex
@@ -1,7 +1,7 @@
-00000005
-000001ca
-000000f1
-0000006c
+00000007
+000001ea
+000000f4
+00000075
 00000000
 00000000
 00000000
--- a/tests/cases/queue_full.loads.hex
+++ b/tests/cases/queue_full.loads.hex
@@ -239,3 +239,6 @@
 011a0000ff3a9133b5913834d97fa77d9981955410b07e7d8c88694e9c0140cd01e93d38ec00
 011a0000ff3c4edcdcb8fbec8b090d47b621800000005d7fb9813436dbfe2effdf7e07096c28
 011a0000ff3e588171647fffffffedb78040000134bda0003ad71fc2014ff80fb6bb19bb1b00
+01ca0064ff298e41aee8ffffffff0040de804eb9005eb7ff2e1b096419492f8180b953ddbe00
+01ca0028ff2b35fe00cd3daf81ff77d8445923acfe64ff68c7fe20a05e2d2902387f4612827c
+01e9001e3c6489817f2e4a9785361040bfdc2e818cbb80007fff2d3c00e650dc80bac0a289e9
--- a/tests/cases/queue_full.ops.hex
+++ b/tests/cases/queue_full.ops.hex
@@ -456,3 +456,35 @@
 00d700690000290100000a0000020003
 00d8006a00002a0100000c0000020003
 00d9006b00002b0100000e0000020003
+00f2000000ff00030014295100020000
+00f2000000ff00030014295300020000
+00f2000000ff00030014295500020000
+00f2000000ff00030014295700020000
+00f2000000ff00030014295900020000
+00f2000000ff00030014295b00020000
+00f2000000ff00030014295d00020000
+00f2000000ff00030014295f00020000
+00f2000000ff00030014296100020000
+00f2000000ff00030014296300020000
+00f2000000ff00030014296500020000
+00f2000000ff00030014296700020000
+00f2000000ff00030014296900020000
+00f2000000ff00030014296b00020000
+00f2000000ff00030014296d00020000
+00f2000000ff00030014296f00020000
+00f2000000ff00030014297100020000
+00f2000000ff00030014297300020000
+00f2000000ff00030014297500020000
+00f2000000ff00030014297700020000
+00f2000000ff00030014297900020000
+00f3000000ff000716152b6401000002
+00f3000000ff000300182b6601010101
+00f1006c00002c010000640000020003
+00f1006d00002d010000660000020003
+00f1006e00002e010000510000020003
+00f1006f00002f010000590000020003
+00f10070000030010000610000020003
+00f10071000031010000690000020003
+00f10072000032010000710000020003
+00f10073000033010000790000020003
+00f40074030034010000640000020003
--- a/tests/cases/queue_full.segments.hex
+++ b/tests/cases/queue_full.segments.hex
@@ -3,3 +3,5 @@
 0000004e000d011a0057
 00000051004e011a011a
 003200f1005101ca011a
+000000f300f101e901ca
+000000f400f301ea01e9
