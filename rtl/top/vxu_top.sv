// ===========================================================================
// vxu_top.sv  Integer SIMD execution cluster top level
// ===========================================================================

module vxu_top
  import vxu_pkg::*;
(
  // Clocks, resets and test
  input  logic                clk,
  input  logic                reg_clk,
  input  logic                rst_n,
  input  logic                reg_rst_n,
  input  logic                tck,
  input  logic                trst_n,
  input  logic                tms,
  input  logic                tdi,
  output logic                tdo,
  input  logic                scan_en,
  input  logic                test_mode,
  input  logic [21:0]         scan_in,
  output logic [21:0]         scan_out,

  // Dispatch
  input  logic                disp_valid,
  output logic                disp_ready,
  input  logic [1:0]          disp_class,
  input  logic [3:0]          disp_op,
  input  logic [1:0]          disp_esize,
  input  logic                disp_signed,
  input  logic [6:0]          disp_dst,
  input  logic [6:0]          disp_src0,
  input  logic [6:0]          disp_src1,
  input  logic [6:0]          disp_src2,
  input  logic [2:0]          disp_srcv,
  input  logic [7:0]          disp_emask,
  input  logic [7:0]          disp_rob,
  input  logic [5:0]          disp_stid,
  input  logic                disp_ld_valid,
  output logic                disp_ld_ready,
  input  logic [6:0]          disp_ld_dst,

  // Load data
  input  logic                ld_valid,
  output logic                ld_ready,
  input  logic [6:0]          ld_dst,
  input  logic [7:0]          ld_emask,
  input  logic [255:0]        ld_data,

  // Store data and completion
  output logic                st_valid,
  output logic [5:0]          st_stid,
  output logic [7:0]          st_rob,
  output logic [255:0]        st_data,
  output logic                cmpl_even_valid,
  output logic [7:0]          cmpl_even_rob,
  output logic                cmpl_odd_valid,
  output logic [7:0]          cmpl_odd_rob,
  output logic                cmpl_ld_valid,
  output logic [6:0]          cmpl_ld_dst,

  // Register port
  input  logic                s_axi_awvalid,
  output logic                s_axi_awready,
  input  logic [11:0]         s_axi_awaddr,
  input  logic                s_axi_wvalid,
  output logic                s_axi_wready,
  input  logic [31:0]         s_axi_wdata,
  input  logic [3:0]          s_axi_wstrb,
  output logic                s_axi_bvalid,
  input  logic                s_axi_bready,
  output logic [1:0]          s_axi_bresp,
  input  logic                s_axi_arvalid,
  output logic                s_axi_arready,
  input  logic [11:0]         s_axi_araddr,
  output logic                s_axi_rvalid,
  input  logic                s_axi_rready,
  output logic [31:0]         s_axi_rdata,
  output logic [1:0]          s_axi_rresp
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic core_rst_n;
  logic reg_domain_rst_n;

  vxu_rst_sync u_rst_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  vxu_rst_sync u_reg_rst_sync (
    .clk        (reg_clk),
    .rst_n      (reg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (reg_domain_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Port handshakes
  // ---------------------------------------------------------------------------
  logic iq_disp_ready;
  logic lb_ready;
  logic mbist_active;
  logic mbist_start;
  logic disp_fire;
  logic disp_ld_fire;
  logic ld_fire;

  // Closed in reset and while MBIST runs (disp_ready through the queue hold)
  assign disp_ready    = iq_disp_ready & core_rst_n;
  assign disp_ld_ready = core_rst_n & ~mbist_active;
  assign ld_ready      = lb_ready & core_rst_n & ~mbist_active;

  assign disp_fire    = disp_valid & disp_ready;
  assign disp_ld_fire = disp_ld_valid & disp_ld_ready;
  assign ld_fire      = ld_valid & ld_ready;

  // ---------------------------------------------------------------------------
  // Issue queue and picker
  // ---------------------------------------------------------------------------
  logic [IQ_IDX_W-1:0]  alloc_idx;
  logic                 head_valid;
  logic [TAG_W-1:0]     head_dst;
  logic [LB_IDX_W-1:0]  head_idx;
  logic                 ldc_grant;
  logic                 pick_valid;
  logic [IQ_IDX_W-1:0]  pick_idx;
  logic [1:0]           pick_class;
  logic [TAG_W-1:0]     pick_dst;
  logic                 iq_empty;
  logic                 iq_pipes_busy;

  // ---------------------------------------------------------------------------
  // Payload, PA and PD
  // ---------------------------------------------------------------------------
  logic                 pd_valid;
  logic [1:0]           pd_class;
  logic [3:0]           pd_op;
  logic [1:0]           pd_esize;
  logic                 pd_signed;
  logic [TAG_W-1:0]     pd_dst;
  logic [TAG_W-1:0]     pd_src0;
  logic [TAG_W-1:0]     pd_src1;
  logic [TAG_W-1:0]     pd_src2;
  logic [ELEMS-1:0]     pd_emask;
  logic [ROB_W-1:0]     pd_rob;
  logic [STID_W-1:0]    pd_stid;

  logic                 pl_mbist_sel;
  logic                 pl_mbist_ren;
  logic [4:0]           pl_mbist_raddr;
  logic                 pl_mbist_wen;
  logic [4:0]           pl_mbist_waddr;
  logic [45:0]          pl_mbist_wdata;
  logic [45:0]          pl_mbist_wmask;
  logic [1:0][45:0]     pl_mbist_rdata;

  vxu_payload u_payload (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .disp_fire   (disp_fire),
    .alloc_idx   (alloc_idx),
    .disp_class  (disp_class),
    .disp_op     (disp_op),
    .disp_esize  (disp_esize),
    .disp_signed (disp_signed),
    .disp_dst    (disp_dst),
    .disp_src0   (disp_src0),
    .disp_src1   (disp_src1),
    .disp_src2   (disp_src2),
    .disp_emask  (disp_emask),
    .disp_rob    (disp_rob),
    .disp_stid   (disp_stid),
    .pick_valid  (pick_valid),
    .pick_idx    (pick_idx),
    .pd_class    (pd_class),
    .pd_op       (pd_op),
    .pd_esize    (pd_esize),
    .pd_signed   (pd_signed),
    .pd_dst      (pd_dst),
    .pd_src0     (pd_src0),
    .pd_src1     (pd_src1),
    .pd_src2     (pd_src2),
    .pd_emask    (pd_emask),
    .pd_rob      (pd_rob),
    .pd_stid     (pd_stid),
    .mbist_sel   (pl_mbist_sel),
    .mbist_ren   (pl_mbist_ren),
    .mbist_raddr (pl_mbist_raddr),
    .mbist_wen   (pl_mbist_wen),
    .mbist_waddr (pl_mbist_waddr),
    .mbist_wdata (pl_mbist_wdata),
    .mbist_wmask (pl_mbist_wmask),
    .mbist_rdata (pl_mbist_rdata)
  );

  // ---------------------------------------------------------------------------
  // Completion and store-data control
  // ---------------------------------------------------------------------------
  logic                 std_valid;
  logic [ROB_W-1:0]     std_rob;
  logic [STID_W-1:0]    std_stid;
  logic                 even_valid;
  logic                 odd_valid;
  logic                 cmpl_busy;

  vxu_cmpl u_cmpl (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .pick_valid (pick_valid),
    .pick_class (pick_class),
    .pick_bus   (pick_dst[0]),
    .pd_valid   (pd_valid),
    .pd_rob     (pd_rob),
    .pd_stid    (pd_stid),
    .std_valid  (std_valid),
    .std_rob    (std_rob),
    .std_stid   (std_stid),
    .even_valid (even_valid),
    .even_rob   (cmpl_even_rob),
    .odd_valid  (odd_valid),
    .odd_rob    (cmpl_odd_rob),
    .busy       (cmpl_busy)
  );

  assign cmpl_even_valid = even_valid & core_rst_n;
  assign cmpl_odd_valid  = odd_valid & core_rst_n;

  // ---------------------------------------------------------------------------
  // Load buffer and load writer
  // ---------------------------------------------------------------------------
  logic                 lb_empty;
  logic                 lb_rd_en;
  logic [LB_IDX_W-1:0]  lb_rd_idx;
  logic [255:0]         lb_rd_data;
  logic [ELEMS-1:0]     lb_rd_emask;
  logic                 claimed;
  logic [3:0]           ldw_valid;
  logic [3:0][6:0]      ldw_dst;
  logic [3:0][1:0]      ldw_emask;
  logic [3:0][63:0]     ldw_data;
  logic                 ldw_cmpl_valid;
  logic                 ldw_busy;

  logic                 lb_mbist_sel;
  logic                 lb_mbist_ren;
  logic [5:0]           lb_mbist_raddr;
  logic                 lb_mbist_wen;
  logic [5:0]           lb_mbist_waddr;
  logic [63:0]          lb_mbist_wdata;
  logic [63:0]          lb_mbist_wmask;

  vxu_lbuf u_lbuf (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .ld_fire     (ld_fire),
    .ld_dst      (ld_dst),
    .ld_emask    (ld_emask),
    .ld_data     (ld_data),
    .ready       (lb_ready),
    .empty       (lb_empty),
    .head_valid  (head_valid),
    .head_dst    (head_dst),
    .head_idx    (head_idx),
    .pop         (ldc_grant),
    .rd_en       (lb_rd_en),
    .rd_idx      (lb_rd_idx),
    .rd_data     (lb_rd_data),
    .rd_emask    (lb_rd_emask),
    .mbist_sel   (lb_mbist_sel),
    .mbist_ren   (lb_mbist_ren),
    .mbist_raddr (lb_mbist_raddr),
    .mbist_wen   (lb_mbist_wen),
    .mbist_waddr (lb_mbist_waddr),
    .mbist_wdata (lb_mbist_wdata),
    .mbist_wmask (lb_mbist_wmask)
  );

  vxu_ldw u_ldw (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .claim      (ldc_grant),
    .claim_dst  (head_dst),
    .claim_idx  (head_idx),
    .claimed    (claimed),
    .rd_en      (lb_rd_en),
    .rd_idx     (lb_rd_idx),
    .rd_data    (lb_rd_data),
    .rd_emask   (lb_rd_emask),
    .ldw_valid  (ldw_valid),
    .ldw_dst    (ldw_dst),
    .ldw_emask  (ldw_emask),
    .ldw_data   (ldw_data),
    .cmpl_valid (ldw_cmpl_valid),
    .cmpl_dst   (cmpl_ld_dst),
    .busy       (ldw_busy)
  );

  assign cmpl_ld_valid = ldw_cmpl_valid & core_rst_n;

  // ---------------------------------------------------------------------------
  // Store data
  // ---------------------------------------------------------------------------
  logic [255:0] std_data;
  logic         st_valid_raw;

  vxu_store u_store (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .std_valid (std_valid),
    .std_rob   (std_rob),
    .std_stid  (std_stid),
    .std_data  (std_data),
    .st_valid  (st_valid_raw),
    .st_stid   (st_stid),
    .st_rob    (st_rob),
    .st_data   (st_data)
  );

  assign st_valid = st_valid_raw & core_rst_n;

  // ---------------------------------------------------------------------------
  // Slice clock enables
  // ---------------------------------------------------------------------------
  logic       cg_force;
  logic [3:0] cg_en;

  vxu_cgen u_cgen (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .pick_valid (pick_valid),
    .pick_class (pick_class),
    .claimed    (claimed),
    .force_on   (mbist_active | cg_force | test_mode),
    .cg_en      (cg_en)
  );

  vxu_iq u_iq (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .cg_force     (cg_force),
    .hold         (mbist_active),
    .disp_valid   (disp_valid),
    .disp_ready   (iq_disp_ready),
    .disp_class   (disp_class),
    .disp_dst     (disp_dst),
    .disp_src0    (disp_src0),
    .disp_src1    (disp_src1),
    .disp_src2    (disp_src2),
    .disp_srcv    (disp_srcv),
    .alloc_idx    (alloc_idx),
    .disp_ld_fire (disp_ld_fire),
    .disp_ld_dst  (disp_ld_dst),
    .ldc_req      (head_valid),
    .ldc_dst      (head_dst),
    .ldc_grant    (ldc_grant),
    .pick_valid   (pick_valid),
    .pick_idx     (pick_idx),
    .pick_class   (pick_class),
    .pick_dst     (pick_dst),
    .empty        (iq_empty),
    .pipes_busy   (iq_pipes_busy)
  );

  // ---------------------------------------------------------------------------
  // Slices
  // ---------------------------------------------------------------------------
  logic [3:0]  slice_mbist_running;
  logic [23:0] slice_mbist_done;
  logic [23:0] slice_mbist_fail;

  // Broadcast registers, one per slice
  logic [3:0]            iss_valid;
  logic [3:0][1:0]       iss_class;
  logic [3:0][3:0]       iss_op;
  logic [3:0][1:0]       iss_esize;
  logic [3:0]            iss_signed;
  logic [3:0][6:0]       iss_dst;
  logic [3:0][6:0]       iss_src0;
  logic [3:0][6:0]       iss_src1;
  logic [3:0][6:0]       iss_src2;
  logic [3:0][1:0]       iss_emask;

  for (genvar k = 0; k < 4; k++) begin : g_bcast
    vxu_bcast u_bcast (
      .clk        (clk),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .pd_valid   (pd_valid),
      .pd_class   (pd_class),
      .pd_op      (pd_op),
      .pd_esize   (pd_esize),
      .pd_signed  (pd_signed),
      .pd_dst     (pd_dst),
      .pd_src0    (pd_src0),
      .pd_src1    (pd_src1),
      .pd_src2    (pd_src2),
      .pd_emask   (pd_emask[2*k +: 2]),
      .iss_valid  (iss_valid[k]),
      .iss_class  (iss_class[k]),
      .iss_op     (iss_op[k]),
      .iss_esize  (iss_esize[k]),
      .iss_signed (iss_signed[k]),
      .iss_dst    (iss_dst[k]),
      .iss_src0   (iss_src0[k]),
      .iss_src1   (iss_src1[k]),
      .iss_src2   (iss_src2[k]),
      .iss_emask  (iss_emask[k])
    );
  end

  vxu_slice u_slice0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cg_en         (cg_en[0]),
    .iss_valid     (iss_valid[0]),
    .iss_class     (iss_class[0]),
    .iss_op        (iss_op[0]),
    .iss_esize     (iss_esize[0]),
    .iss_signed    (iss_signed[0]),
    .iss_dst       (iss_dst[0]),
    .iss_src0      (iss_src0[0]),
    .iss_src1      (iss_src1[0]),
    .iss_src2      (iss_src2[0]),
    .iss_emask     (iss_emask[0]),
    .ldw_valid     (ldw_valid[0]),
    .ldw_dst       (ldw_dst[0]),
    .ldw_emask     (ldw_emask[0]),
    .ldw_data      (ldw_data[0]),
    .std_data      (std_data[63:0]),
    .mbist_start   (mbist_start),
    .mbist_done    (slice_mbist_done[5:0]),
    .mbist_fail    (slice_mbist_fail[5:0]),
    .mbist_running (slice_mbist_running[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  vxu_slice u_slice1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cg_en         (cg_en[1]),
    .iss_valid     (iss_valid[1]),
    .iss_class     (iss_class[1]),
    .iss_op        (iss_op[1]),
    .iss_esize     (iss_esize[1]),
    .iss_signed    (iss_signed[1]),
    .iss_dst       (iss_dst[1]),
    .iss_src0      (iss_src0[1]),
    .iss_src1      (iss_src1[1]),
    .iss_src2      (iss_src2[1]),
    .iss_emask     (iss_emask[1]),
    .ldw_valid     (ldw_valid[1]),
    .ldw_dst       (ldw_dst[1]),
    .ldw_emask     (ldw_emask[1]),
    .ldw_data      (ldw_data[1]),
    .std_data      (std_data[127:64]),
    .mbist_start   (mbist_start),
    .mbist_done    (slice_mbist_done[11:6]),
    .mbist_fail    (slice_mbist_fail[11:6]),
    .mbist_running (slice_mbist_running[1]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  vxu_slice u_slice2 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cg_en         (cg_en[2]),
    .iss_valid     (iss_valid[2]),
    .iss_class     (iss_class[2]),
    .iss_op        (iss_op[2]),
    .iss_esize     (iss_esize[2]),
    .iss_signed    (iss_signed[2]),
    .iss_dst       (iss_dst[2]),
    .iss_src0      (iss_src0[2]),
    .iss_src1      (iss_src1[2]),
    .iss_src2      (iss_src2[2]),
    .iss_emask     (iss_emask[2]),
    .ldw_valid     (ldw_valid[2]),
    .ldw_dst       (ldw_dst[2]),
    .ldw_emask     (ldw_emask[2]),
    .ldw_data      (ldw_data[2]),
    .std_data      (std_data[191:128]),
    .mbist_start   (mbist_start),
    .mbist_done    (slice_mbist_done[17:12]),
    .mbist_fail    (slice_mbist_fail[17:12]),
    .mbist_running (slice_mbist_running[2]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  vxu_slice u_slice3 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .cg_en         (cg_en[3]),
    .iss_valid     (iss_valid[3]),
    .iss_class     (iss_class[3]),
    .iss_op        (iss_op[3]),
    .iss_esize     (iss_esize[3]),
    .iss_signed    (iss_signed[3]),
    .iss_dst       (iss_dst[3]),
    .iss_src0      (iss_src0[3]),
    .iss_src1      (iss_src1[3]),
    .iss_src2      (iss_src2[3]),
    .iss_emask     (iss_emask[3]),
    .ldw_valid     (ldw_valid[3]),
    .ldw_dst       (ldw_dst[3]),
    .ldw_emask     (ldw_emask[3]),
    .ldw_data      (ldw_data[3]),
    .std_data      (std_data[255:192]),
    .mbist_start   (mbist_start),
    .mbist_done    (slice_mbist_done[23:18]),
    .mbist_fail    (slice_mbist_fail[23:18]),
    .mbist_running (slice_mbist_running[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // The top's own chains are stitched by the flow
  assign scan_out[21:16] = '0;

  // ---------------------------------------------------------------------------
  // MBIST of the top's macros
  // ---------------------------------------------------------------------------
  // The payload and load-buffer macros differ in size, so each type has its
  // own engine. Both start together and run in parallel.
  logic        pl_mbist_running;
  logic [1:0]  pl_mbist_done;
  logic [1:0]  pl_mbist_fail;
  logic        lb_mbist_running;
  logic [3:0]  lb_mbist_done;
  logic [3:0]  lb_mbist_fail;
  logic        pl_engine_clk;
  logic        lb_engine_clk;

  // Engine clocks run from start to the end of a run
  vxu_icg u_pl_engine_icg (
    .clk  (clk),
    .en   (mbist_start | pl_mbist_running | ~core_rst_n),
    .se   (scan_en),
    .gclk (pl_engine_clk)
  );

  vxu_mbist_engine #(
    .AW (5),
    .DW (46),
    .N  (2)
  ) u_pl_mbist (
    .clk       (pl_engine_clk),
    .rst_n     (core_rst_n),
    .start     (mbist_start),
    .running   (pl_mbist_running),
    .done      (pl_mbist_done),
    .fail      (pl_mbist_fail),
    .mbist_sel (pl_mbist_sel),
    .mem_ren   (pl_mbist_ren),
    .mem_raddr (pl_mbist_raddr),
    .mem_wen   (pl_mbist_wen),
    .mem_waddr (pl_mbist_waddr),
    .mem_wdata (pl_mbist_wdata),
    .mem_wmask (pl_mbist_wmask),
    .mem_rdata (pl_mbist_rdata)
  );

  vxu_icg u_lb_engine_icg (
    .clk  (clk),
    .en   (mbist_start | lb_mbist_running | ~core_rst_n),
    .se   (scan_en),
    .gclk (lb_engine_clk)
  );

  vxu_mbist_engine #(
    .AW (6),
    .DW (64),
    .N  (4)
  ) u_lb_mbist (
    .clk       (lb_engine_clk),
    .rst_n     (core_rst_n),
    .start     (mbist_start),
    .running   (lb_mbist_running),
    .done      (lb_mbist_done),
    .fail      (lb_mbist_fail),
    .mbist_sel (lb_mbist_sel),
    .mem_ren   (lb_mbist_ren),
    .mem_raddr (lb_mbist_raddr),
    .mem_wen   (lb_mbist_wen),
    .mem_waddr (lb_mbist_waddr),
    .mem_wdata (lb_mbist_wdata),
    .mem_wmask (lb_mbist_wmask),
    .mem_rdata (lb_rd_data)
  );

  // ---------------------------------------------------------------------------
  // MBIST control
  // ---------------------------------------------------------------------------
  logic        mbist_start_req;
  logic        tap_req;
  logic        tap_start;
  logic        tap_ack;
  logic [61:0] tap_status;
  logic        start_idle;
  logic        mbist_running;
  logic        mbist_done_all;
  logic        mbist_fail_any;
  logic [29:0] mbist_done;
  logic [29:0] mbist_fail;

  // MBIST may start only in a cycle with nothing stored or in flight and no
  // transfer taking place. The stored state is registered together with the
  // transfers of its cycle, so that only the current cycle's transfers stay
  // on the path from the port inputs.
  logic start_idle_q;

  // An STD holds no bus slot, and the completion unit sees it only from
  // PD, so its PA cycle is covered by the registered pick.
  logic pipes_busy;

  assign pipes_busy = pick_valid | iq_pipes_busy | cmpl_busy | ldw_busy | st_valid_raw;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      start_idle_q <= 1'b0;
    end else begin
      start_idle_q <= iq_empty & lb_empty & ~pipes_busy & ~disp_fire & ~ld_fire;
    end
  end

  assign start_idle = start_idle_q & ~disp_fire & ~ld_fire;

  vxu_mbist_ctrl u_mbist_ctrl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .mbist_start_req (mbist_start_req),
    .tap_req         (tap_req),
    .tap_start       (tap_start),
    .tap_ack         (tap_ack),
    .tap_status      (tap_status),
    .cluster_idle    (start_idle),
    .mbist_active    (mbist_active),
    .mbist_start     (mbist_start),
    .engine_running  ({lb_mbist_running, pl_mbist_running, slice_mbist_running}),
    .engine_done     ({lb_mbist_done, pl_mbist_done, slice_mbist_done}),
    .engine_fail     ({lb_mbist_fail, pl_mbist_fail, slice_mbist_fail}),
    .mbist_running   (mbist_running),
    .mbist_done_all  (mbist_done_all),
    .mbist_fail_any  (mbist_fail_any),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // ---------------------------------------------------------------------------
  // Status and counters
  // ---------------------------------------------------------------------------
  logic             cnt_en;
  logic [2:0]       cnt_clear;
  logic             cnt_snap;
  logic [4:0]       status;
  logic [2:0][31:0] count;
  logic [2:0][31:0] snap_count;

  vxu_counters u_counters (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .cnt_en        (cnt_en),
    .cnt_clear     (cnt_clear),
    .cnt_snap      (cnt_snap),
    .pick_valid    (pick_valid),
    .queue_empty   (iq_empty),
    .lbuf_empty    (lb_empty),
    .pipes_empty   (~pipes_busy),
    .mbist_running (mbist_running),
    .status        (status),
    .idle          (),
    .count         (count),
    .snap_count    (snap_count)
  );

  // ---------------------------------------------------------------------------
  // Register port and TAP
  // ---------------------------------------------------------------------------
  vxu_regs u_regs (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_domain_rst_n),
    .core_rst_n      (core_rst_n),
    .scan_en         (scan_en),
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
    .s_axi_rresp     (s_axi_rresp),
    .cg_force        (cg_force),
    .cnt_en          (cnt_en),
    .cnt_clear       (cnt_clear),
    .cnt_snap        (cnt_snap),
    .mbist_start_req (mbist_start_req),
    .status          (status),
    .cycles          (count[0]),
    .idle_cycles     (count[1]),
    .issued          (count[2]),
    .snap_cycles     (snap_count[0]),
    .snap_idle       (snap_count[1]),
    .snap_issued     (snap_count[2]),
    .mbist_running   (mbist_running),
    .mbist_done_all  (mbist_done_all),
    .mbist_fail_any  (mbist_fail_any),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  vxu_tap u_tap (
    .tck        (tck),
    .trst_n     (trst_n),
    .tms        (tms),
    .tdi        (tdi),
    .tdo        (tdo),
    .tap_req    (tap_req),
    .tap_start  (tap_start),
    .tap_ack    (tap_ack),
    .tap_status (tap_status)
  );

endmodule
