// OTU2e super-FEC analyzer: LDPC bit-flipping decoder, outer BCH and per-codeword records.

// Circulant columns per cycle: 1 for baskunchak_fec, 2 for the 18-iteration grade
`ifndef FEC_COLS_PER_CYCLE
`define FEC_COLS_PER_CYCLE 1
`endif

module baskunchak_fec #(
  parameter int COLS_PER_CYCLE = `FEC_COLS_PER_CYCLE,
  parameter int CHIEN_WIDTH = 64
) (
  // CORE CLOCK AND TEST
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // LANE INPUT
  input  logic         clk_lane,
  input  logic         rst_lane_n,
  input  logic         lane_valid,
  input  logic         lane_sof,
  input  logic [63:0]  lane_data,

  // PAYLOAD
  output logic         pay_valid,
  output logic         pay_sof,
  output logic         pay_eof,
  output logic         pay_fail,
  output logic [63:0]  pay_data,

  // RECORDS
  output logic         rec_valid,
  input  logic         rec_ready,
  output logic [127:0] rec_data,

  // REGISTER RING
  input  logic         clk_ring,
  input  logic         rst_ring_n,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data
);

  import fec_pkg::*;

  // RESETS
  logic core_reset;
  logic lane_reset;
  logic ring_reset;

  reset_sync u_core_reset (
    .clk      (clk_core),
    .reset_n  (rst_core_n),
    .reset    (core_reset)
  );

  reset_sync u_lane_reset (
    .clk      (clk_lane),
    .reset_n  (rst_lane_n),
    .reset    (lane_reset)
  );

  reset_sync u_ring_reset (
    .clk      (clk_ring),
    .reset_n  (rst_ring_n),
    .reset    (ring_reset)
  );

  // SCAN
  // Chains are stitched in the layout; the ports are declared here so that RTL and netlist agree.
  assign scan_out = '0;

  // LANE INPUT AND FRAMING
  logic         word_valid;
  logic         word_sof;
  logic [63:0]  word_data;
  logic         lane_in_reset;

  lane_input u_lane_input (
    .clk_lane       (clk_lane),
    .lane_reset     (lane_reset),
    .lane_valid     (lane_valid),
    .lane_sof       (lane_sof),
    .lane_data      (lane_data),
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .word_valid     (word_valid),
    .word_sof       (word_sof),
    .word_data      (word_data),
    .lane_in_reset  (lane_in_reset)
  );

  logic                load_available;
  logic                load_write;
  logic [6:0]          load_row;
  logic [255:0]        load_data;
  logic                load_commit;
  logic [TAG_BITS-1:0] load_tag;
  logic                framing_error;
  logic                codeword_dropped;

  framer u_framer (
    .clk              (clk_core),
    .reset            (core_reset),
    .word_valid       (word_valid),
    .word_sof         (word_sof),
    .word_data        (word_data),
    .lane_in_reset    (lane_in_reset),
    .load_available   (load_available),
    .load_write       (load_write),
    .load_row         (load_row),
    .load_data        (load_data),
    .load_commit      (load_commit),
    .load_tag         (load_tag),
    .framing_error    (framing_error),
    .codeword_dropped (codeword_dropped)
  );

  // FRAME STORES
  logic                decode_ready;
  logic                decode_start;
  logic                decode_done;
  logic                y_read;
  logic [6:0]          y_row;
  logic [255:0]        y_data;
  logic                d_read;
  logic [6:0]          d_row;
  logic [255:0]        d_data;
  logic                d_write;
  logic [6:0]          d_write_row;
  logic [255:0]        d_write_data;
  logic                drain_ready;
  logic                drain_start;
  logic                drain_done;
  logic                q_read;
  logic [6:0]          q_row;
  logic [255:0]        q_data;
  logic [TAG_BITS-1:0] drain_tag;

  frame_stores u_frame_stores (
    .clk            (clk_core),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .load_available (load_available),
    .load_write     (load_write),
    .load_row       (load_row),
    .load_data      (load_data),
    .load_commit    (load_commit),
    .load_tag       (load_tag),
    .decode_ready   (decode_ready),
    .decode_start   (decode_start),
    .decode_done    (decode_done),
    .y_read         (y_read),
    .y_row          (y_row),
    .y_data         (y_data),
    .d_read         (d_read),
    .d_row          (d_row),
    .d_data         (d_data),
    .d_write        (d_write),
    .d_write_row    (d_write_row),
    .d_write_data   (d_write_data),
    .drain_ready    (drain_ready),
    .drain_start    (drain_start),
    .drain_done     (drain_done),
    .q_read         (q_read),
    .q_row          (q_row),
    .q_data         (q_data),
    .drain_tag      (drain_tag)
  );

  // LDPC ENGINE
  logic [4:0]   iteration_limit;
  logic [71:0]  weight_table;
  logic         stats_valid;
  logic [4:0]   stats_iterations;
  logic         stats_converged;
  logic [19:0]  stats_flips;
  logic [15:0]  stats_corrections;
  logic [11:0]  stats_residual;
  logic [11:0]  stats_cycles;

  ldpc_engine #(
    .COLS_PER_CYCLE (COLS_PER_CYCLE)
  ) u_engine (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .decode_ready      (decode_ready),
    .decode_start      (decode_start),
    .decode_done       (decode_done),
    .y_read            (y_read),
    .y_row             (y_row),
    .y_data            (y_data),
    .d_read            (d_read),
    .d_row             (d_row),
    .d_data            (d_data),
    .d_write           (d_write),
    .d_write_row       (d_write_row),
    .d_write_data      (d_write_data),
    .iteration_limit   (iteration_limit),
    .weight_table      (weight_table),
    .stats_valid       (stats_valid),
    .stats_iterations  (stats_iterations),
    .stats_converged   (stats_converged),
    .stats_flips       (stats_flips),
    .stats_corrections (stats_corrections),
    .stats_residual    (stats_residual),
    .stats_cycles      (stats_cycles)
  );

  // BCH DECODER AND PAYLOAD
  logic       bch_valid;
  logic [3:0] bch_corrections;
  logic [1:0] bch_fail;

  bch_decoder #(
    .CHIEN_WIDTH (CHIEN_WIDTH)
  ) u_bch (
    .clk             (clk_core),
    .reset           (core_reset),
    .scan_en         (scan_en),
    .drain_ready     (drain_ready),
    .drain_start     (drain_start),
    .drain_done      (drain_done),
    .q_read          (q_read),
    .q_row           (q_row),
    .q_data          (q_data),
    .pay_valid       (pay_valid),
    .pay_sof         (pay_sof),
    .pay_eof         (pay_eof),
    .pay_fail        (pay_fail),
    .pay_data        (pay_data),
    .bch_valid       (bch_valid),
    .bch_corrections (bch_corrections),
    .bch_fail        (bch_fail)
  );

  // ANALYZER
  logic        hist_request;
  logic [7:0]  hist_index;
  logic        hist_done;
  logic        hist_error;
  logic [31:0] hist_count;
  logic        record_dropped;
  logic        sweep_done;
  logic [8:0]  record_level;

  analyzer u_analyzer (
    .clk               (clk_core),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .stats_valid       (stats_valid),
    .stats_iterations  (stats_iterations),
    .stats_converged   (stats_converged),
    .stats_flips       (stats_flips),
    .stats_corrections (stats_corrections),
    .stats_residual    (stats_residual),
    .stats_cycles      (stats_cycles),
    .bch_valid         (bch_valid),
    .bch_corrections   (bch_corrections),
    .bch_fail          (bch_fail),
    .drain_tag         (drain_tag),
    .rec_valid         (rec_valid),
    .rec_ready         (rec_ready),
    .rec_data          (rec_data),
    .hist_request      (hist_request),
    .hist_index        (hist_index),
    .hist_done         (hist_done),
    .hist_error        (hist_error),
    .hist_count        (hist_count),
    .record_dropped    (record_dropped),
    .sweep_done        (sweep_done),
    .record_level      (record_level)
  );

  // REGISTERS AND RING NODE
  logic        reg_valid;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_done;
  logic        reg_error;
  logic [31:0] reg_rdata;

  register_file #(
    .COLS_PER_CYCLE (COLS_PER_CYCLE)
  ) u_registers (
    .clk              (clk_core),
    .reset            (core_reset),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_done         (reg_done),
    .reg_error        (reg_error),
    .reg_rdata        (reg_rdata),
    .iteration_limit  (iteration_limit),
    .weight_table     (weight_table),
    .stats_valid      (stats_valid),
    .stats_converged  (stats_converged),
    .bch_valid        (bch_valid),
    .bch_fail         (bch_fail),
    .framing_error    (framing_error),
    .codeword_dropped (codeword_dropped),
    .record_dropped   (record_dropped),
    .hist_request     (hist_request),
    .hist_index       (hist_index),
    .hist_done        (hist_done),
    .hist_error       (hist_error),
    .hist_count       (hist_count),
    .sweep_done       (sweep_done),
    .record_level     (record_level)
  );

  ring_node u_ring_node (
    .clk_ring       (clk_ring),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_core       (clk_core),
    .core_reset     (core_reset),
    .reg_valid      (reg_valid),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_error      (reg_error),
    .reg_rdata      (reg_rdata)
  );

endmodule
