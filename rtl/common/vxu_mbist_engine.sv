// ===========================================================================
// vxu_mbist_engine.sv  March C- and write-mask MBIST engine
// ===========================================================================

module vxu_mbist_engine #(
  parameter int AW = 6,
  parameter int DW = 64,
  parameter int N  = 6
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  start,
  output logic                  running,
  output logic [N-1:0]          done,
  output logic [N-1:0]          fail,

  // Macro side, shared by all N macros
  output logic                  mbist_sel,
  output logic                  mem_ren,
  output logic [AW-1:0]         mem_raddr,
  output logic                  mem_wen,
  output logic [AW-1:0]         mem_waddr,
  output logic [DW-1:0]         mem_wdata,
  output logic [DW-1:0]         mem_wmask,
  input  logic [N-1:0][DW-1:0]  mem_rdata
);

  // ---------------------------------------------------------------------------
  // Test elements
  // ---------------------------------------------------------------------------
  // March C- is elements 0 to 5, where the final r0 of March C- is merged
  // with the first write of the mask pass. Elements 5 to 10 check that every
  // masked bit holds both a 0 and a 1 against a write of the other value.
  // Patterns: 0 all zeros, 1 all ones, 2 checkerboard, 3 inverted checkerboard.
  localparam int          ELEMENTS  = 11;
  localparam logic [3:0]  LAST_ELEM = 4'(ELEMENTS - 1);

  localparam logic [1:0]  PAT_ZERO  = 2'd0;
  localparam logic [1:0]  PAT_ONE   = 2'd1;
  localparam logic [1:0]  PAT_CHECK = 2'd2;
  localparam logic [1:0]  PAT_INV   = 2'd3;

  localparam logic [DW-1:0] CHECKER = {(DW + 1) / 2{2'b01}};

  logic [3:0]     elem;
  logic [AW-1:0]  count;
  logic           stepping;
  logic           gap;
  logic           issue;
  logic           count_last;
  logic           accept;

  logic           elem_down;
  logic           elem_read;
  logic           elem_write;
  logic [1:0]     elem_expect;
  logic           elem_wdata;
  logic [1:0]     elem_wmask;

  always_comb begin
    elem_down   = 1'b0;
    elem_read   = 1'b1;
    elem_write  = 1'b1;
    elem_expect = PAT_ZERO;
    elem_wdata  = 1'b0;
    elem_wmask  = PAT_ONE;
    case (elem)
      4'd0: begin
        elem_read   = 1'b0;
      end
      4'd1: begin
        elem_wdata  = 1'b1;
      end
      4'd2: begin
        elem_expect = PAT_ONE;
      end
      4'd3: begin
        elem_down   = 1'b1;
        elem_wdata  = 1'b1;
      end
      4'd4: begin
        elem_down   = 1'b1;
        elem_expect = PAT_ONE;
      end
      4'd5: begin
        elem_wdata  = 1'b1;
        elem_wmask  = PAT_CHECK;
      end
      4'd6: begin
        elem_expect = PAT_CHECK;
        elem_wmask  = PAT_INV;
      end
      4'd7: begin
        elem_expect = PAT_CHECK;
        elem_wdata  = 1'b1;
        elem_wmask  = PAT_INV;
      end
      4'd8: begin
        elem_expect = PAT_ONE;
        elem_wmask  = PAT_CHECK;
      end
      4'd9: begin
        elem_expect = PAT_INV;
        elem_wdata  = 1'b1;
        elem_wmask  = PAT_INV;
      end
      default: begin
        elem_expect = PAT_INV;
        elem_write  = 1'b0;
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------
  // One idle cycle separates elements, so that the first read of an element
  // never meets the last write of the one before on the same address.
  assign accept     = start & ~running;
  assign issue      = stepping & ~gap;
  assign count_last = &count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stepping <= 1'b0;
      elem     <= '0;
      count    <= '0;
      gap      <= 1'b0;
    end else if (accept) begin
      stepping <= 1'b1;
      elem     <= '0;
      count    <= '0;
      gap      <= 1'b0;
    end else if (issue) begin
      count <= count + 1'b1;
      if (count_last) begin
        gap  <= 1'b1;
        elem <= elem + 1'b1;
      end
    end else if (gap) begin
      gap <= 1'b0;
      if (elem == ELEMENTS[3:0]) begin
        stepping <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Access pipeline
  // ---------------------------------------------------------------------------
  // The read of an address goes out one cycle after the sequencer steps on
  // it, its write one cycle later, and its data is compared in the cycle
  // after the read.
  logic           write_next;
  logic           write_data_next;
  logic [1:0]     write_mask_next;
  logic           mem_wdata_bit;
  logic [1:0]     mem_wmask_pat;
  logic           compare_next;
  logic           compare_valid;
  logic [1:0]     expect_next;
  logic [1:0]     expect_pat;
  logic           final_read;
  logic           final_compare;
  logic           final_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mem_ren       <= 1'b0;
      mem_wen       <= 1'b0;
      write_next    <= 1'b0;
      compare_next  <= 1'b0;
      compare_valid <= 1'b0;
      final_read    <= 1'b0;
      final_compare <= 1'b0;
      final_hit     <= 1'b0;
    end else begin
      mem_ren       <= issue & elem_read;
      write_next    <= issue & elem_write;
      mem_wen       <= write_next;
      compare_next  <= issue & elem_read;
      compare_valid <= compare_next;
      final_read    <= issue & count_last & (elem == LAST_ELEM);
      final_compare <= final_read;
      final_hit     <= final_compare;
    end
  end

  always_ff @(posedge clk) begin
    mem_raddr       <= elem_down ? ~count : count;
    mem_waddr       <= mem_raddr;
    write_data_next <= elem_wdata;
    write_mask_next <= elem_wmask;
    mem_wdata_bit   <= write_data_next;
    mem_wmask_pat   <= write_mask_next;
    expect_next     <= elem_expect;
    expect_pat      <= expect_next;
  end

  assign mem_wdata = {DW{mem_wdata_bit}};

  always_comb begin
    case (mem_wmask_pat)
      PAT_ZERO:  mem_wmask = '0;
      PAT_ONE:   mem_wmask = '1;
      PAT_CHECK: mem_wmask = CHECKER;
      default:   mem_wmask = ~CHECKER;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Compare and results
  // ---------------------------------------------------------------------------
  logic [DW-1:0]  expect_data;
  logic [N-1:0]   hit;
  logic           done_all;

  always_comb begin
    case (expect_pat)
      PAT_ZERO:  expect_data = '0;
      PAT_ONE:   expect_data = '1;
      PAT_CHECK: expect_data = CHECKER;
      default:   expect_data = ~CHECKER;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit <= '0;
    end else begin
      for (int i = 0; i < N; i++) begin
        hit[i] <= compare_valid & (|(mem_rdata[i] ^ expect_data));
      end
    end
  end

  // The macros stay selected until the last compare has been taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running  <= 1'b0;
      done_all <= 1'b0;
      fail     <= '0;
    end else if (accept) begin
      running  <= 1'b1;
      done_all <= 1'b0;
      fail     <= '0;
    end else begin
      fail <= fail | hit;
      if (final_hit) begin
        running  <= 1'b0;
        done_all <= 1'b1;
      end
    end
  end

  assign mbist_sel = running;

  assign done = {N{done_all}};

endmodule
