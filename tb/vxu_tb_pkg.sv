// ===========================================================================
// vxu_tb_pkg.sv  Constants shared by the testbench modules
// ===========================================================================

package vxu_tb_pkg;

  // Program memories
  localparam int MAX_OPS      = 2048;
  localparam int MAX_LOADS    = 1024;
  localparam int MAX_EXPECT   = 1024;
  localparam int MAX_SEGMENTS = 64;
  localparam int INFO_WORDS   = 16;

  // Segment modes written by the generator
  localparam int MODE_PLAIN   = 0;
  localparam int MODE_CUT     = 1;
  localparam int MODE_DOT_CUT = 2;
  localparam int MODE_WINDOW  = 50;

  // Classes and the ALU opcodes that read other than sources a and b
  localparam int CLASS_MUL    = 1;
  localparam int CLASS_DOT    = 2;
  localparam int CLASS_STD    = 3;
  localparam int OP_SEL       = 12;
  localparam int OP_ABS       = 13;
  localparam int OP_MOV       = 14;

  // A reset synchronizer that also synchronizes assertion lets a handshake
  // complete on the first two edges after the port falls; the logic behind
  // the port is in reset from the third edge on.
  localparam int RESET_ASSERT_EDGES = 2;

  // Issue queue entries
  localparam int QUEUE_DEPTH = 24;

  // Cycles without any transfer or report before a segment is declared hung
  localparam int STALL_CYCLES = 3000;

  // Register map
  localparam logic [11:0] ADDR_ID           = 12'h000;
  localparam logic [11:0] ADDR_CTRL         = 12'h004;
  localparam logic [11:0] ADDR_STATUS       = 12'h008;
  localparam logic [11:0] ADDR_CYCLES       = 12'h010;
  localparam logic [11:0] ADDR_IDLE_CYCLES  = 12'h014;
  localparam logic [11:0] ADDR_ISSUED       = 12'h018;
  localparam logic [11:0] ADDR_MBIST_CTRL   = 12'h020;
  localparam logic [11:0] ADDR_MBIST_STATUS = 12'h024;
  localparam logic [11:0] ADDR_MBIST_DONE   = 12'h028;
  localparam logic [11:0] ADDR_MBIST_FAIL   = 12'h02C;
  localparam logic [11:0] ADDR_SNAP_CYCLES  = 12'h030;
  localparam logic [11:0] ADDR_SNAP_IDLE    = 12'h034;
  localparam logic [11:0] ADDR_SNAP_ISSUED  = 12'h038;

  localparam logic [31:0] ID_VALUE          = 32'h7C0A_0101;
  localparam logic [31:0] CTRL_RESET        = 32'h0000_0002;
  localparam logic [31:0] ALL_MACROS        = 32'h3FFF_FFFF;

  // CTRL values that also set SNAP
  localparam logic [31:0] CTRL_SNAP         = 32'h0000_0006;
  localparam logic [31:0] CTRL_SNAP_STOP    = 32'h0000_0004;

  localparam logic [1:0]  RESP_OKAY         = 2'd0;
  localparam logic [1:0]  RESP_SLVERR       = 2'd2;

  // Test access port
  localparam logic [3:0]  IR_IDCODE         = 4'h1;
  localparam logic [3:0]  IR_MBIST_START    = 4'h8;
  localparam logic [3:0]  IR_MBIST_STATUS   = 4'h9;
  localparam logic [3:0]  IR_BYPASS         = 4'hF;
  localparam logic [31:0] IDCODE_VALUE      = 32'h27C0_A001;
  localparam int          STATUS_DR_BITS    = 62;

  // MBIST of 30 macros in parallel takes a few thousand cycles at most
  localparam int MBIST_TIMEOUT = 40000;

  // No macro can finish before March C- has made its ten passes over it
  localparam logic [31:0] MACROS_64         = 32'h3CFF_FFFF;
  localparam logic [31:0] MACROS_32         = 32'h0300_0000;
  localparam int          MARCH_64_CYCLES   = 640;
  localparam int          MARCH_32_CYCLES   = 320;

  // Length of a run, in clk cycles with the ready outputs low
  localparam int          MBIST_RUN_CYCLES  = 723;

endpackage
