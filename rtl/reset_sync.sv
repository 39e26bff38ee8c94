// Two-flop synchronizer that turns a raw active-low reset into a synchronous active-high reset.
module reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  // Both edges of the reset are taken through the same two stages, since the
  // kit's scan flops have no asynchronous set or clear.
  logic meta;
  logic sync;

  always_ff @(posedge clk) begin
    meta <= ~reset_n;
    sync <= meta;
  end

  assign reset = sync;

endmodule
