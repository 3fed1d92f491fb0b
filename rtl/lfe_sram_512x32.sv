// SRAM macro wrapper

module lfe_sram_512x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [8:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,
  input  logic        port1_enable,
  input  logic [8:0]  port1_address,
  output logic [31:0] port1_read_data
);

  logic port0_clock;
  logic port1_clock;

  // Gate each port's clock
  lfe_clock_gate u_port0_gate (
    .clk         (clk),
    .enable      (port0_enable),
    .test_enable (scan_en),
    .gated_clock (port0_clock)
  );

  lfe_clock_gate u_port1_gate (
    .clk         (clk),
    .enable      (port1_enable),
    .test_enable (scan_en),
    .gated_clock (port1_clock)
  );

  // Macro
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (port0_clock),
    .csb0   (!port0_enable),
    .web0   (!port0_write),
    .wmask0 (4'hF),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (port0_read_data),
    .clk1   (port1_clock),
    .csb1   (!port1_enable),
    .addr1  (port1_address),
    .dout1  (port1_read_data)
  );

endmodule
