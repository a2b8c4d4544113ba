--- a/rtl/top/vxu_counters.sv
+++ b/rtl/top/vxu_counters.sv
@@ -10,6 +10,7 @@
   // From the register port
   input  logic              cnt_en,
   input  logic [2:0]        cnt_clear,
+  input  logic              cnt_snap,
 
   // Activity
   input  logic              pick_valid,
@@ -20,7 +21,8 @@
 
   output logic [4:0]        status,
   output logic              idle,
-  output logic [2:0][31:0]  count
+  output logic [2:0][31:0]  count,
+  output logic [2:0][31:0]  snap_count
 );
 
   // ---------------------------------------------------------------------------
@@ -102,4 +104,39 @@
     assign count[c] = {high, low};
   end
 
+  // ---------------------------------------------------------------------------
+  // Snapshot of all three counters
+  // ---------------------------------------------------------------------------
+  // SNAP arrives as a one reg_clk cycle pulse, and only its first core
+  // cycle copies.
+  logic snap_seen;
+  logic snap;
+  logic snap_clk;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      snap_seen <= 1'b0;
+    end else begin
+      snap_seen <= cnt_snap;
+    end
+  end
+
+  assign snap = cnt_snap & ~snap_seen;
+
+  // Open on a SNAP, and during reset so that the copies clear
+  vxu_icg u_snap_icg (
+    .clk  (clk),
+    .en   (snap | ~rst_n),
+    .se   (scan_en),
+    .gclk (snap_clk)
+  );
+
+  always_ff @(posedge snap_clk) begin
+    if (!rst_n) begin
+      snap_count <= '0;
+    end else begin
+      snap_count <= count;
+    end
+  end
+
 endmodule
--- a/rtl/top/vxu_regs.sv
+++ b/rtl/top/vxu_regs.sv
@@ -31,6 +31,7 @@
   output logic         cg_force,
   output logic         cnt_en,
   output logic [2:0]   cnt_clear,
+  output logic         cnt_snap,
   output logic         mbist_start_req,
 
   // Core-domain state
@@ -38,6 +39,9 @@
   input  logic [31:0]  cycles,
   input  logic [31:0]  idle_cycles,
   input  logic [31:0]  issued,
+  input  logic [31:0]  snap_cycles,
+  input  logic [31:0]  snap_idle,
+  input  logic [31:0]  snap_issued,
   input  logic         mbist_running,
   input  logic         mbist_done_all,
   input  logic         mbist_fail_any,
@@ -58,8 +62,11 @@
   localparam logic [9:0]  WORD_MBIST_STATUS = 10'h009;
   localparam logic [9:0]  WORD_MBIST_DONE   = 10'h00A;
   localparam logic [9:0]  WORD_MBIST_FAIL   = 10'h00B;
+  localparam logic [9:0]  WORD_SNAP_CYCLES  = 10'h00C;
+  localparam logic [9:0]  WORD_SNAP_IDLE    = 10'h00D;
+  localparam logic [9:0]  WORD_SNAP_ISSUED  = 10'h00E;
 
-  localparam logic [31:0] ID_VALUE          = 32'h7C0A_0100;
+  localparam logic [31:0] ID_VALUE          = 32'h7C0A_0101;
   localparam logic [1:0]  RESP_OKAY         = 2'b00;
   localparam logic [1:0]  RESP_SLVERR       = 2'b10;
 
@@ -79,7 +86,7 @@
   logic         r_done;
 
   logic [9:0]   aw_word;
-  logic [1:0]   w_data;
+  logic [2:0]   w_data;
   logic         w_strb;
   logic [9:0]   ar_word;
 
@@ -115,7 +122,8 @@
         aw_core   = 1'b0;
       end
       WORD_STATUS, WORD_CYCLES, WORD_IDLE_CYCLES, WORD_ISSUED,
-      WORD_MBIST_CTRL, WORD_MBIST_STATUS, WORD_MBIST_DONE, WORD_MBIST_FAIL: begin
+      WORD_MBIST_CTRL, WORD_MBIST_STATUS, WORD_MBIST_DONE, WORD_MBIST_FAIL,
+      WORD_SNAP_CYCLES, WORD_SNAP_IDLE, WORD_SNAP_ISSUED: begin
         aw_mapped = 1'b1;
         aw_core   = 1'b1;
       end
@@ -133,7 +141,8 @@
         ar_core   = 1'b0;
       end
       WORD_CYCLES, WORD_IDLE_CYCLES, WORD_ISSUED,
-      WORD_MBIST_CTRL, WORD_MBIST_STATUS, WORD_MBIST_DONE, WORD_MBIST_FAIL: begin
+      WORD_MBIST_CTRL, WORD_MBIST_STATUS, WORD_MBIST_DONE, WORD_MBIST_FAIL,
+      WORD_SNAP_CYCLES, WORD_SNAP_IDLE, WORD_SNAP_ISSUED: begin
         ar_mapped = 1'b1;
         ar_core   = 1'b1;
       end
@@ -228,7 +237,7 @@
   // Only the bits that some register stores are kept
   always_ff @(posedge reg_clk) begin
     if (w_take) begin
-      w_data <= s_axi_wdata[1:0];
+      w_data <= s_axi_wdata[2:0];
       w_strb <= s_axi_wstrb[0];
     end
   end
@@ -242,11 +251,13 @@
   // ---------------------------------------------------------------------------
   // A write to a counter clears it whatever the data and strobes. Each pulse
   // lasts one reg_clk cycle, so the core side sees it on two clk edges.
+  // SNAP is not stored and reads 0.
   always_ff @(posedge reg_clk) begin
     if (!reg_rst_n) begin
       cg_force        <= 1'b0;
       cnt_en          <= 1'b1;
       cnt_clear       <= '0;
+      cnt_snap        <= 1'b0;
       mbist_start_req <= 1'b0;
     end else begin
       if (write_go && aw_word == WORD_CTRL && w_strb) begin
@@ -256,6 +267,7 @@
       cnt_clear[0]    <= write_go & (aw_word == WORD_CYCLES);
       cnt_clear[1]    <= write_go & (aw_word == WORD_IDLE_CYCLES);
       cnt_clear[2]    <= write_go & (aw_word == WORD_ISSUED);
+      cnt_snap        <= write_go & (aw_word == WORD_CTRL) & w_strb & w_data[2];
       mbist_start_req <= write_go & (aw_word == WORD_MBIST_CTRL) & w_strb & w_data[0];
     end
   end
@@ -286,6 +298,9 @@
       WORD_MBIST_STATUS: read_value = {29'd0, mbist_fail_any, mbist_done_all, mbist_running};
       WORD_MBIST_DONE:   read_value = {2'd0, mbist_done};
       WORD_MBIST_FAIL:   read_value = {2'd0, mbist_fail};
+      WORD_SNAP_CYCLES:  read_value = snap_cycles;
+      WORD_SNAP_IDLE:    read_value = snap_idle;
+      WORD_SNAP_ISSUED:  read_value = snap_issued;
       default:           read_value = '0;
     endcase
   end
--- a/rtl/top/vxu_tap.sv
+++ b/rtl/top/vxu_tap.sv
@@ -22,7 +22,7 @@
   localparam logic [3:0]  IR_IDCODE       = 4'h1;
   localparam logic [3:0]  IR_MBIST_START  = 4'h8;
   localparam logic [3:0]  IR_MBIST_STATUS = 4'h9;
-  localparam logic [31:0] IDCODE          = 32'h17C0_A001;
+  localparam logic [31:0] IDCODE          = 32'h27C0_A001;
 
   // ---------------------------------------------------------------------------
   // Controller
--- a/rtl/top/vxu_top.sv
+++ b/rtl/top/vxu_top.sv
@@ -666,8 +666,10 @@
   // ---------------------------------------------------------------------------
   logic             cnt_en;
   logic [2:0]       cnt_clear;
+  logic             cnt_snap;
   logic [4:0]       status;
   logic [2:0][31:0] count;
+  logic [2:0][31:0] snap_count;
 
   vxu_counters u_counters (
     .clk           (clk),
@@ -675,6 +677,7 @@
     .scan_en       (scan_en),
     .cnt_en        (cnt_en),
     .cnt_clear     (cnt_clear),
+    .cnt_snap      (cnt_snap),
     .pick_valid    (pick_valid),
     .queue_empty   (iq_empty),
     .lbuf_empty    (lb_empty),
@@ -682,7 +685,8 @@
     .mbist_running (mbist_running),
     .status        (status),
     .idle          (),
-    .count         (count)
+    .count         (count),
+    .snap_count    (snap_count)
   );
 
   // ---------------------------------------------------------------------------
@@ -713,11 +717,15 @@
     .cg_force        (cg_force),
     .cnt_en          (cnt_en),
     .cnt_clear       (cnt_clear),
+    .cnt_snap        (cnt_snap),
     .mbist_start_req (mbist_start_req),
     .status          (status),
     .cycles          (count[0]),
     .idle_cycles     (count[1]),
     .issued          (count[2]),
+    .snap_cycles     (snap_count[0]),
+    .snap_idle       (snap_count[1]),
+    .snap_issued     (snap_count[2]),
     .mbist_running   (mbist_running),
     .mbist_done_all  (mbist_done_all),
     .mbist_fail_any  (mbist_fail_any),
