// ===========================================================================
// vxu_pkg.sv  Widths, classes and opcodes of the cluster
// ===========================================================================

package vxu_pkg;

  // Sizing
  localparam int DOT_PRODUCTS = 4;
  localparam int DOT_PASSES   = (4 + DOT_PRODUCTS - 1) / DOT_PRODUCTS;

  // Registers and elements
  localparam int TAG_W     = 7;
  localparam int NUM_PREGS = 128;
  localparam int ELEMS     = 8;
  localparam int ROB_W     = 8;
  localparam int STID_W    = 6;

  // Issue queue
  localparam int IQ_DEPTH  = 24;
  localparam int IQ_IDX_W  = 5;

  // Load buffer
  localparam int LB_DEPTH  = 64;
  localparam int LB_IDX_W  = 6;

  // Scan chains
  localparam int SLICE_CHAINS = 4;
  localparam int TOP_CHAINS   = 6;
  localparam int SCAN_W       = 4 * SLICE_CHAINS + TOP_CHAINS;

  // Write-back slots, counted from the select cycle
  localparam int SLOT_ALU  = 8;
  localparam int SLOT_MUL  = 9;
  localparam int SLOT_DOT  = 10;
  localparam int SLOT_LOAD = 8;
  localparam int MASK_W    = 11;

  // Operation classes
  typedef enum logic [1:0] {
    CLASS_ALU = 2'd0,
    CLASS_MUL = 2'd1,
    CLASS_DOT = 2'd2,
    CLASS_STD = 2'd3
  } op_class_e;

  // Element sizes
  typedef enum logic [1:0] {
    ESIZE_8  = 2'd0,
    ESIZE_16 = 2'd1,
    ESIZE_32 = 2'd2
  } esize_e;

  // ALU opcodes
  typedef enum logic [3:0] {
    ALU_ADD   = 4'd0,
    ALU_SUB   = 4'd1,
    ALU_ADDS  = 4'd2,
    ALU_SUBS  = 4'd3,
    ALU_AND   = 4'd4,
    ALU_OR    = 4'd5,
    ALU_XOR   = 4'd6,
    ALU_ANDN  = 4'd7,
    ALU_CMPEQ = 4'd8,
    ALU_CMPGT = 4'd9,
    ALU_MIN   = 4'd10,
    ALU_MAX   = 4'd11,
    ALU_SEL   = 4'd12,
    ALU_ABS   = 4'd13,
    ALU_MOV   = 4'd14,
    ALU_AVG   = 4'd15
  } alu_op_e;

  // Multiply opcode bit 0
  localparam logic MUL_LO = 1'b0;
  localparam logic MUL_HI = 1'b1;

  // Macro numbering for MBIST status
  localparam int NUM_MACROS = 30;

endpackage
