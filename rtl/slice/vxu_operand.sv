// ===========================================================================
// vxu_operand.sv  Bypass merge of one source operand
// ===========================================================================

module vxu_operand (
  input  logic [6:0]   src,

  // Register-file read of both halves
  input  logic [63:0]  even_read,
  input  logic [63:0]  odd_read,

  // Result buses in WB (now) and one cycle later (late)
  input  logic         even_now_valid,
  input  logic [5:0]   even_now_addr,
  input  logic [1:0]   even_now_mask,
  input  logic [63:0]  even_now_data,
  input  logic         even_late_valid,
  input  logic [5:0]   even_late_addr,
  input  logic [1:0]   even_late_mask,
  input  logic [63:0]  even_late_data,
  input  logic         odd_now_valid,
  input  logic [5:0]   odd_now_addr,
  input  logic [1:0]   odd_now_mask,
  input  logic [63:0]  odd_now_data,
  input  logic         odd_late_valid,
  input  logic [5:0]   odd_late_addr,
  input  logic [1:0]   odd_late_mask,
  input  logic [63:0]  odd_late_data,

  output logic [63:0]  operand
);

  logic       odd;
  logic [5:0] addr;

  assign odd  = src[0];
  assign addr = src[6:1];

  // Tag matches
  // The tags are compared while the macro read is still in flight, so only
  // the final selects wait for the read data.
  logic       now_match;
  logic       late_match;
  logic [1:0] now_mask;
  logic [1:0] late_mask;

  assign now_match  = odd ? (odd_now_valid & (odd_now_addr == addr))
                          : (even_now_valid & (even_now_addr == addr));
  assign late_match = odd ? (odd_late_valid & (odd_late_addr == addr))
                          : (even_late_valid & (even_late_addr == addr));
  assign now_mask   = odd ? odd_now_mask  : even_now_mask;
  assign late_mask  = odd ? odd_late_mask : even_late_mask;

  // Element merge
  logic [63:0] read_data;
  logic [63:0] now_data;
  logic [63:0] late_data;

  assign read_data = odd ? odd_read      : even_read;
  assign now_data  = odd ? odd_now_data  : even_now_data;
  assign late_data = odd ? odd_late_data : even_late_data;

  for (genvar e = 0; e < 2; e++) begin : g_element
    logic take_now;
    logic take_late;

    assign take_now  = now_match & now_mask[e];
    assign take_late = late_match & late_mask[e];

    assign operand[32*e +: 32] = take_now  ? now_data[32*e +: 32]  :
                                 take_late ? late_data[32*e +: 32] :
                                             read_data[32*e +: 32];
  end

endmodule
