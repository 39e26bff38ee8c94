// Joins engine figures with BCH results into records, and keeps the corrected-bit histogram.
module analyzer
  import fec_pkg::*;
(
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // ENGINE FIGURES
  input  logic                stats_valid,
  input  logic [4:0]          stats_iterations,
  input  logic                stats_converged,
  input  logic [19:0]         stats_flips,
  input  logic [15:0]         stats_corrections,
  input  logic [11:0]         stats_residual,
  input  logic [11:0]         stats_cycles,

  // BCH RESULTS
  input  logic                bch_valid,
  input  logic [3:0]          bch_corrections,
  input  logic [1:0]          bch_fail,
  input  logic [TAG_BITS-1:0] drain_tag,

  // RECORDS
  output logic                rec_valid,
  input  logic                rec_ready,
  output logic [127:0]        rec_data,

  // HISTOGRAM ACCESS
  input  logic                hist_request,
  input  logic [7:0]          hist_index,
  output logic                hist_done,
  output logic                hist_error,
  output logic [31:0]         hist_count,

  // STATUS
  output logic                record_dropped,
  output logic                sweep_done,
  output logic [8:0]          record_level
);

  // Figures of one codeword in record order: corrections, residual, flips, converged and
  // iterations as record bits 69:16, then the cycle count on top.
  localparam int FIGURE_BITS = 66;

  // CLOCK GATE
  // The gate is held open while reset is asserted so that the gated flops are reset too.
  logic gated_clk;
  logic gate_enable;
  logic bch_pending;
  logic record_valid;
  logic histogram_busy;

  assign gate_enable = reset | stats_valid | bch_valid | hist_request | bch_pending | record_valid | histogram_busy;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // FIGURE QUEUE
  // Two entries, since a decode can finish while the previous codeword still drains.
  logic [FIGURE_BITS-1:0] figure_in;
  logic [FIGURE_BITS-1:0] figure_oldest;
  logic [FIGURE_BITS-1:0] figure_newest;
  logic [1:0]             figure_count;
  logic [1:0]             figure_slot;
  logic                   figure_push;
  logic                   figure_pop;

  assign figure_in = {stats_cycles, stats_corrections, stats_residual, stats_flips, stats_converged, stats_iterations};
  assign figure_slot = figure_count - {1'b0, figure_pop};
  assign figure_push = stats_valid & (figure_slot != 2'd2);

  always_ff @(posedge gated_clk) begin
    if (figure_pop) begin
      figure_oldest <= figure_newest;
    end
    if (figure_push && figure_slot == 2'd0) begin
      figure_oldest <= figure_in;
    end
    if (figure_push && figure_slot == 2'd1) begin
      figure_newest <= figure_in;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      figure_count <= 2'd0;
    end else begin
      figure_count <= figure_slot + {1'b0, figure_push};
    end
  end

  // BCH RESULT
  logic [3:0]          bch_held_corrections;
  logic [1:0]          bch_held_fail;
  logic [TAG_BITS-1:0] bch_held_tag;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      bch_pending <= 1'b0;
    end else if (bch_valid) begin
      bch_pending <= 1'b1;
    end else if (figure_pop) begin
      bch_pending <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (bch_valid) begin
      bch_held_corrections <= bch_corrections;
      bch_held_fail <= bch_fail;
      bch_held_tag <= drain_tag;
    end
  end

  // RECORD ASSEMBLY
  logic [RECORD_BITS-1:0] record_next;
  logic [RECORD_BITS-1:0] record_data;

  assign figure_pop = bch_pending & (figure_count != 2'd0);

  always_comb begin
    record_next = '0;
    record_next[REC_SEQUENCE_LSB +: 16] = bch_held_tag[15:0];
    record_next[REC_ITERATIONS_LSB +: 54] = figure_oldest[53:0];
    record_next[REC_BCH0_COUNT_LSB +: 4] = bch_held_corrections;
    record_next[REC_BCH0_FAIL] = bch_held_fail[0];
    record_next[REC_BCH1_FAIL] = bch_held_fail[1];
    record_next[REC_FRAMING] = bch_held_tag[16];
    record_next[REC_DROPPED] = bch_held_tag[17];
    record_next[REC_CYCLES_LSB +: 12] = figure_oldest[65:54];
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= figure_pop;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (figure_pop) begin
      record_data <= record_next;
    end
  end

  // RECORD FIFO
  logic         fill_valid;
  logic [127:0] fill_data;
  logic         prefetch_empty;

  record_fifo u_record_fifo (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .write_valid    (record_valid),
    .write_data     (record_data),
    .prefetch_empty (prefetch_empty),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .record_dropped (record_dropped),
    .level          (record_level)
  );

  // RECORD OUTPUT
  record_output u_record_output (
    .clk            (clk),
    .reset          (reset),
    .fill_valid     (fill_valid),
    .fill_data      (fill_data),
    .prefetch_empty (prefetch_empty),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_data       (rec_data)
  );

  // HISTOGRAM
  histogram u_histogram (
    .clk                (gated_clk),
    .reset              (reset),
    .update_valid       (record_valid),
    .update_corrections (record_data[REC_CORRECTIONS_LSB +: 16]),
    .update_bch0        (record_data[REC_BCH0_COUNT_LSB +: 2]),
    .update_bch1        (record_data[REC_BCH1_COUNT_LSB +: 2]),
    .hist_request       (hist_request),
    .hist_index         (hist_index),
    .hist_done          (hist_done),
    .hist_error         (hist_error),
    .hist_count         (hist_count),
    .sweep_done         (sweep_done),
    .busy               (histogram_busy)
  );

endmodule
