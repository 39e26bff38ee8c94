// Record prefetch and output registers, with rec_ready as the output load enable.
module record_output (
  input  logic         clk,
  input  logic         reset,
  input  logic         fill_valid,
  input  logic [127:0] fill_data,
  output logic         prefetch_empty,
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data
);

  // PREFETCH REGISTER
  logic         prefetch_valid;
  logic [127:0] prefetch_data;
  logic         output_load;

  // rec_ready goes straight to the load enable, so that a record is taken exactly in a
  // cycle with rec_valid and rec_ready both high.
  assign output_load = rec_ready | ~rec_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_valid <= 1'b0;
    end else if (fill_valid) begin
      prefetch_valid <= 1'b1;
    end else if (output_load) begin
      prefetch_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fill_valid) begin
      prefetch_data <= fill_data;
    end
  end

  assign prefetch_empty = ~prefetch_valid;

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      rec_valid <= 1'b0;
    end else if (output_load) begin
      rec_valid <= prefetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && prefetch_valid) begin
      rec_data <= prefetch_data;
    end
  end

endmodule
