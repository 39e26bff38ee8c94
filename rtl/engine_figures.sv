// Per-codeword flip, correction and residual counts of the LDPC engine.
module engine_figures #(
  parameter int COLS_PER_CYCLE = 2
) (
  input  logic                            clk,
  input  logic                            datapath_clk,
  input  logic                            reset,
  input  logic                            decode_start,
  input  logic [128*COLS_PER_CYCLE-1:0]   flips,
  input  logic [128*COLS_PER_CYCLE-1:0]   gains,
  input  logic                            count_valid,
  input  logic [127:0]                    residual_row,
  input  logic                            residual_start,
  input  logic                            residual_window,
  output logic [19:0]                     stats_flips,
  output logic [15:0]                     stats_corrections,
  output logic [11:0]                     stats_residual
);

  localparam int WIDTH = 128 * COLS_PER_CYCLE;
  localparam int COUNT_BITS = $clog2(WIDTH + 1);

  // POPCOUNTS
  // The residual rows share the flip count, because no flips are made in the residual window.
  logic [WIDTH-1:0]      counted;
  logic [COUNT_BITS-1:0] flip_count;
  logic [COUNT_BITS-1:0] gain_count;

  assign counted = flips | WIDTH'(residual_row & {128{residual_window}});

  popcount #(
    .WIDTH (WIDTH)
  ) u_flip_count (
    .clk   (datapath_clk),
    .bits  (counted),
    .count (flip_count)
  );

  popcount #(
    .WIDTH (WIDTH)
  ) u_gain_count (
    .clk   (datapath_clk),
    .bits  (gains),
    .count (gain_count)
  );

  // ALIGNMENT WITH THE COUNTS
  logic [1:0] count_delay;
  logic [1:0] start_delay;
  logic [1:0] window_delay;
  logic       delta_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_delay <= 2'b00;
      start_delay <= 2'b00;
      window_delay <= 2'b00;
      delta_valid <= 1'b0;
    end else begin
      count_delay <= {count_delay[0], count_valid};
      start_delay <= {start_delay[0], residual_start};
      window_delay <= {window_delay[0], residual_window};
      delta_valid <= count_delay[1];
    end
  end

  // CORRECTIONS
  // A flip of a bit with d == y adds one correction and any other flip removes one.
  logic signed [COUNT_BITS+1:0] delta;

  always_ff @(posedge clk) begin
    delta <= $signed({1'b0, gain_count, 1'b0}) - $signed({2'b00, flip_count});
  end

  // SUMS
  // A decode flips at most 18 x 32,640 = 587,520 bits, so the flip count never reaches the
  // saturation value of its 20 bits, and the sums need no saturation.
  always_ff @(posedge clk) begin
    if (decode_start) begin
      stats_flips <= 20'd0;
      stats_corrections <= 16'd0;
      stats_residual <= 12'd0;
    end else begin
      if (count_delay[1]) begin
        stats_flips <= stats_flips + 20'(flip_count);
      end
      if (delta_valid) begin
        stats_corrections <= stats_corrections + 16'(delta);
      end
      if (start_delay[1]) begin
        stats_residual <= 12'(flip_count);
      end else if (window_delay[1]) begin
        stats_residual <= stats_residual + 12'(flip_count);
      end
    end
  end

endmodule
