// ===========================================================================
// vxu_result_bus.sv  Result bus of one register-file half
// ===========================================================================

module vxu_result_bus (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Results entering WB, already limited to this half
  input  logic         alu_valid,
  input  logic [5:0]   alu_addr,
  input  logic [1:0]   alu_mask,
  input  logic [63:0]  alu_data,
  input  logic         mul_valid,
  input  logic [5:0]   mul_addr,
  input  logic [1:0]   mul_mask,
  input  logic [63:0]  mul_data,
  input  logic         dot_valid,
  input  logic [5:0]   dot_addr,
  input  logic [1:0]   dot_mask,
  input  logic [63:0]  dot_data,
  input  logic         load_valid,
  input  logic [5:0]   load_addr,
  input  logic [1:0]   load_mask,
  input  logic [63:0]  load_data,

  // Bus in WB
  output logic         bus_valid,
  output logic [5:0]   bus_addr,
  output logic [1:0]   bus_mask,
  output logic [63:0]  bus_data,

  // Bus one cycle later
  output logic         late_valid,
  output logic [5:0]   late_addr,
  output logic [1:0]   late_mask,
  output logic [63:0]  late_data
);

  // Source select
  // The picker gives every bus cycle to at most one source, so the sources
  // are merged with an AND-OR.
  logic        any_valid;
  logic [5:0]  next_addr;
  logic [1:0]  next_mask;
  logic [63:0] next_data;

  assign any_valid = alu_valid | mul_valid | dot_valid | load_valid;

  assign next_addr = ({6{alu_valid}}  & alu_addr)  |
                     ({6{mul_valid}}  & mul_addr)  |
                     ({6{dot_valid}}  & dot_addr)  |
                     ({6{load_valid}} & load_addr);

  assign next_mask = ({2{alu_valid}}  & alu_mask)  |
                     ({2{mul_valid}}  & mul_mask)  |
                     ({2{dot_valid}}  & dot_mask)  |
                     ({2{load_valid}} & load_mask);

  assign next_data = ({64{alu_valid}}  & alu_data)  |
                     ({64{mul_valid}}  & mul_data)  |
                     ({64{dot_valid}}  & dot_data)  |
                     ({64{load_valid}} & load_data);

  // Bus register
  logic bus_clk;

  vxu_icg u_bus_icg (
    .clk  (clk),
    .en   (any_valid),
    .se   (scan_en),
    .gclk (bus_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid <= 1'b0;
    end else begin
      bus_valid <= any_valid;
    end
  end

  always_ff @(posedge bus_clk) begin
    bus_addr <= next_addr;
    bus_mask <= next_mask;
    bus_data <= next_data;
  end

  // Late copy
  logic late_clk;

  vxu_icg u_late_icg (
    .clk  (clk),
    .en   (bus_valid),
    .se   (scan_en),
    .gclk (late_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_valid <= 1'b0;
    end else begin
      late_valid <= bus_valid;
    end
  end

  always_ff @(posedge late_clk) begin
    late_addr <= bus_addr;
    late_mask <= bus_mask;
    late_data <= bus_data;
  end

endmodule
