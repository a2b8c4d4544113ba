// ===========================================================================
// vxu_store.sv  Store-data output register
// ===========================================================================

module vxu_store
  import vxu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Store data operation in cycle 5
  input  logic                    std_valid,
  input  logic [ROB_W-1:0]        std_rob,
  input  logic [STID_W-1:0]       std_stid,
  input  logic [4*64-1:0]         std_data,

  // st_ port, before reset gating
  output logic                    st_valid,
  output logic [STID_W-1:0]       st_stid,
  output logic [ROB_W-1:0]        st_rob,
  output logic [4*64-1:0]         st_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= std_valid;
    end
  end

  vxu_icg u_data_icg (
    .clk  (clk),
    .en   (std_valid | ~rst_n),
    .se   (scan_en),
    .gclk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      st_stid <= '0;
      st_rob  <= '0;
    end else begin
      st_stid <= std_stid;
      st_rob  <= std_rob;
    end
  end

  always_ff @(posedge data_clk) begin
    st_data <= std_data;
  end

endmodule
