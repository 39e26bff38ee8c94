// Single-port 256x128 SRAM macro behind its own clock gate, with read data the cycle after the access.
module sram_record (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  // CLOCK GATE
  // The macro sees a clock edge only in a cycle that it is enabled in. It does nothing in any
  // other cycle and holds its read data, so the ports see the same words.
  logic gated_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // MACRO
  fakeram_256x128 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
