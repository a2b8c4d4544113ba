// ===========================================================================
// vxu_tb_tap.sv  IEEE 1149.1 master for the test access port
// ===========================================================================

module vxu_tb_tap
  import vxu_tb_pkg::*;
(
  output logic tck,
  output logic trst_n,
  output logic tms,
  output logic tdi,
  input  logic tdo
);

  int errors;
  bit clock_on;
  realtime update_time;

  task automatic fail(input string message);
    errors++;
    $display("ERROR: test access port: %s (%0.1f ns)", message, $realtime);
  endtask

  initial begin
    tck = 1'b0;
    trst_n = 1'b0;
    tms = 1'b1;
    tdi = 1'b0;
    errors = 0;
    clock_on = 1'b0;
    update_time = 0;
  end

  // 100 MHz, started off the clk grid so that the two clocks drift apart
  initial begin
    #3.217ns;
    forever begin
      if (clock_on) begin
        tck = 1'b1;
        #5ns;
        tck = 1'b0;
        #5ns;
      end else begin
        #1.3ns;
      end
    end
  end

  task automatic set_trst(input bit value);
    trst_n = value;
  endtask

  task automatic start_clock();
    clock_on = 1'b1;
  endtask

  // Stops with tck low after the current cycle
  task automatic stop_clock();
    clock_on = 1'b0;
    wait (tck == 1'b0);
    #6ns;
  endtask

  task automatic step(input bit tms_value, input bit tdi_value, output bit tdo_value);
    @(negedge tck);
    tms <= tms_value;
    tdi <= tdi_value;
    @(posedge tck);
    tdo_value = tdo;
  endtask

  task automatic steps(input bit tms_value, input int count);
    bit unused;
    repeat (count) step(tms_value, 1'b0, unused);
  endtask

  // Test-Logic-Reset by trst_n, then Run-Test/Idle
  task automatic reset_by_trst();
    trst_n = 1'b0;
    start_clock();
    steps(1'b1, 3);
    trst_n = 1'b1;
    steps(1'b1, 2);
    steps(1'b0, 2);
  endtask

  // Test-Logic-Reset by five cycles of TMS high, then Run-Test/Idle
  task automatic reset_by_tms();
    steps(1'b1, 5);
    steps(1'b0, 1);
  endtask

  // Shift from Run-Test/Idle and stop in the Exit1 state. With pause_after
  // above 0 the scan rests in the Pause state after that many bits.
  task automatic shift(input bit ir, input logic [63:0] data_in, input int length, output logic [63:0] data_out,
                       input int pause_after = 0);
    bit bit_out;
    bit leave;
    data_out = '0;
    steps(1'b1, 1);
    if (ir)
      steps(1'b1, 1);
    steps(1'b0, 2);
    for (int i = 0; i < length; i++) begin
      leave = i == length - 1 || i == pause_after - 1;
      step(leave, data_in[i], bit_out);
      data_out[i] = bit_out;
      if (leave && i != length - 1) begin
        steps(1'b0, 3);
        steps(1'b1, 1);
        steps(1'b0, 1);
      end
    end
  endtask

  // Capture and straight to Exit1, with nothing shifted
  task automatic capture_only();
    steps(1'b1, 1);
    steps(1'b0, 1);
    steps(1'b1, 1);
  endtask

  // Update-DR or Update-IR acts on this falling edge; TMS low then leads to Run-Test/Idle
  task automatic complete_update();
    @(negedge tck);
    update_time = $realtime;
    tms <= 1'b0;
  endtask

  // Exit1 to Update to Run-Test/Idle
  task automatic finish_scan();
    steps(1'b1, 1);
    complete_update();
    @(posedge tck);
  endtask

  task automatic scan_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    shift(1'b0, data_in, length, data_out);
    finish_scan();
  endtask

  task automatic load_ir(input logic [3:0] code, input int pause_after = 0);
    logic [63:0] out;
    logic [3:0] captured;
    shift(1'b1, 64'(code), 4, out, pause_after);
    finish_scan();
    captured = out[3:0];
    if (captured[1:0] != 2'b01)
      fail($sformatf("instruction register captured %04b, expected xx01", captured));
  endtask

  task automatic expect_idcode(input string how, input int pause_after = 0);
    logic [63:0] out;
    shift(1'b0, 64'hFFFF_FFFF_FFFF_FFFF, 32, out, pause_after);
    finish_scan();
    if (out[31:0] != IDCODE_VALUE)
      fail($sformatf("IDCODE %s read %08h, expected %08h", how, out[31:0], IDCODE_VALUE));
  endtask

  // One-bit register: the pattern comes back one cycle late behind a captured 0
  task automatic expect_bypass(input logic [3:0] code);
    logic [63:0] out;
    logic [63:0] pattern;
    pattern = 64'h0000_0000_0000_B5A3;
    load_ir(code);
    scan_dr(pattern, 17, out);
    if (out[16:0] != {pattern[15:0], 1'b0})
      fail($sformatf("instruction %h: 17 bits read %05h, expected %05h of a one-bit bypass", code, out[16:0],
                     {pattern[15:0], 1'b0}));
  endtask

  task automatic read_status(output logic [63:0] status);
    load_ir(IR_MBIST_STATUS);
    scan_dr('0, STATUS_DR_BITS, status);
  endtask

  // Shift a 1 into the MBIST start register and stop in Update-DR; the
  // request rises on the falling edge that follows.
  task automatic request_mbist_to_update();
    logic [63:0] out;
    load_ir(IR_MBIST_START);
    shift(1'b0, 64'd1, 1, out);
    steps(1'b1, 1);
  endtask

endmodule
