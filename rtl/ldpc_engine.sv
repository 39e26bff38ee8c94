// LDPC bit-flipping engine: syndrome ring, circulant slots, flip votes and the decode schedule.
module ldpc_engine #(
  parameter int COLS_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // DECODE HANDSHAKE
  input  logic         decode_ready,
  output logic         decode_start,
  output logic         decode_done,

  // FRAME STORES
  output logic         y_read,
  output logic [6:0]   y_row,
  input  logic [255:0] y_data,
  output logic         d_read,
  output logic [6:0]   d_row,
  input  logic [255:0] d_data,
  output logic         d_write,
  output logic [6:0]   d_write_row,
  output logic [255:0] d_write_data,

  // SETTINGS
  input  logic [4:0]   iteration_limit,
  input  logic [71:0]  weight_table,

  // FIGURES
  output logic         stats_valid,
  output logic [4:0]   stats_iterations,
  output logic         stats_converged,
  output logic [19:0]  stats_flips,
  output logic [15:0]  stats_corrections,
  output logic [11:0]  stats_residual,
  output logic [11:0]  stats_cycles
);

  import ldpc_code_pkg::OFFSETS_EVEN;
  import ldpc_code_pkg::OFFSETS_ODD;

  localparam int SLOTS = 5 * COLS_PER_CYCLE;

  function automatic int even_offset(int k);
    return int'(OFFSETS_EVEN[4*k +: 4]);
  endfunction

  function automatic int odd_offset(int k);
    return int'(OFFSETS_ODD[4*k +: 4]);
  endfunction

  // Slot writing ring position p in the cycle after its vote, or -1. With two columns per cycle
  // the ring moves every cycle, so a slot reading position r writes position r - 2; with one,
  // even slots write r - 1 as the ring moves and odd slots b - 1 while it holds.
  function automatic int even_writer(int position);
    for (int k = 0; k < 5; k++) begin
      if ((even_offset(k) + 16 - COLS_PER_CYCLE) % 16 == position) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic int odd_writer(int position);
    for (int k = 0; k < 5; k++) begin
      if ((odd_offset(k) + 16 - COLS_PER_CYCLE) % 16 == position) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Ring positions that take flips while the ring holds (odd columns, one column per cycle).
  function automatic logic [15:0] held_positions();
    logic [15:0] held;
    held = '0;
    for (int p = 0; p < 16; p++) begin
      held[p] = (COLS_PER_CYCLE == 1) && (odd_writer(p) >= 0);
    end
    return held;
  endfunction

  // CONTROL
  logic                           starting;
  logic                           datapath_enable;
  logic                           datapath_clk;
  logic                           ring_sweep;
  logic                           move_enable;
  logic [12-6*COLS_PER_CYCLE:0]   ring_phase;   // ring; slots 0 to 4 and operands with one column
  logic [6:0]                     table_step;
  logic                           table_phase;
  logic                           use_received;
  logic                           use_decisions;
  logic [COLS_PER_CYCLE-1:0][1:0] same_rule;
  logic [COLS_PER_CYCLE-1:0][3:0] differ_rule;
  logic                           nonzero;
  logic                           count_valid;
  logic                           residual_start;
  logic                           residual_window;

  engine_control #(
    .COLS_PER_CYCLE (COLS_PER_CYCLE)
  ) u_control (
    .clk              (clk),
    .reset            (reset),
    .decode_ready     (decode_ready),
    .decode_start     (decode_start),
    .starting         (starting),
    .decode_done      (decode_done),
    .y_read           (y_read),
    .y_row            (y_row),
    .d_read           (d_read),
    .d_row            (d_row),
    .d_write          (d_write),
    .d_write_row      (d_write_row),
    .iteration_limit  (iteration_limit),
    .weight_table     (weight_table),
    .datapath_enable  (datapath_enable),
    .ring_sweep       (ring_sweep),
    .move_enable      (move_enable),
    .ring_phase       (ring_phase),
    .table_step       (table_step),
    .table_phase      (table_phase),
    .use_received     (use_received),
    .use_decisions    (use_decisions),
    .same_rule        (same_rule),
    .differ_rule      (differ_rule),
    .nonzero          (nonzero),
    .count_valid      (count_valid),
    .residual_start   (residual_start),
    .residual_window  (residual_window),
    .stats_valid      (stats_valid),
    .stats_iterations (stats_iterations),
    .stats_converged  (stats_converged),
    .stats_cycles     (stats_cycles)
  );

  // DATAPATH CLOCKS
  logic move_clk;

  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  clock_gate u_move_gate (
    .clk         (clk),
    .enable      (move_enable),
    .test_enable (scan_en),
    .gated_clk   (move_clk)
  );

  // SHIFTS
  logic [SLOTS-1:0][6:0] read_shift;
  logic [SLOTS-1:0][6:0] write_shift;
  logic                  table_column;

  assign table_column = (COLS_PER_CYCLE == 1) & table_phase;

  shift_table #(
    .COLS_PER_CYCLE (COLS_PER_CYCLE)
  ) u_shift_table (
    .clk         (datapath_clk),
    .step        (table_step),
    .phase       (table_column),
    .read_shift  (read_shift),
    .write_shift (write_shift)
  );

  // SYNDROME RING
  logic [15:0][127:0] rows;
  logic [15:0][127:0] update;
  logic [127:0]       residual_row;

  syndrome_ring #(
    .COLS_PER_CYCLE (COLS_PER_CYCLE),
    .HELD           (held_positions())
  ) u_ring (
    .clk          (datapath_clk),
    .move_clk     (move_clk),
    .sweep        (ring_sweep),
    .phase        (ring_phase[0]),
    .update       (update),
    .rows         (rows),
    .residual_row (residual_row),
    .nonzero      (nonzero)
  );

  // READ SLOTS
  logic [SLOTS-1:0][127:0] slot_row;
  logic [SLOTS-1:0][127:0] unsatisfied;

  for (genvar k = 0; k < SLOTS; k++) begin : g_read_slot
    if (COLS_PER_CYCLE == 2) begin : g_fixed
      localparam int POSITION = (k < 5) ? even_offset(k) : odd_offset(k - 5);
      assign slot_row[k] = rows[POSITION];
    end else begin : g_alternate
      assign slot_row[k] = ring_phase[1 + k] ? rows[odd_offset(k)] : rows[even_offset(k)];
    end

    circulant_rotator u_read_rotator (
      .shift    (read_shift[k]),
      .data_in  (slot_row[k]),
      .data_out (unsatisfied[k])
    );
  end

  // DECISIONS AND RECEIVED BITS
  logic [COLS_PER_CYCLE-1:0][127:0] received;
  logic [COLS_PER_CYCLE-1:0][127:0] decision;

  if (COLS_PER_CYCLE == 2) begin : g_operands_pairs
    for (genvar c = 0; c < 2; c++) begin : g_column
      assign received[c] = y_data[128*c +: 128];
      assign decision[c] = (d_data[128*c +: 128] & {128{use_decisions}}) | (received[c] & {128{use_received}});
    end
  end else begin : g_operands_columns
    // The row's decisions arrive once per step and serve both of its cycles.
    logic [255:0] decision_hold;
    logic [127:0] held;

    always_ff @(posedge datapath_clk) begin
      if (~table_phase) begin
        decision_hold <= d_data;
      end
    end

    assign received[0] = ring_phase[6] ? y_data[255:128] : y_data[127:0];
    assign held = ring_phase[6] ? decision_hold[255:128] : decision_hold[127:0];
    assign decision[0] = (held & {128{use_decisions}}) | (received[0] & {128{use_received}});
  end

  // FLIP VOTES
  logic [COLS_PER_CYCLE-1:0][127:0] flips;
  logic [COLS_PER_CYCLE-1:0][127:0] gains;
  logic [COLS_PER_CYCLE-1:0][127:0] next_decision;

  for (genvar c = 0; c < COLS_PER_CYCLE; c++) begin : g_vote
    flip_vote u_vote (
      .clk           (datapath_clk),
      .unsatisfied   (unsatisfied[5*c +: 5]),
      .decision      (decision[c]),
      .received      (received[c]),
      .same_rule     (same_rule[c]),
      .differ_rule   (differ_rule[c]),
      .flips         (flips[c]),
      .gains         (gains[c]),
      .next_decision (next_decision[c])
    );
  end

  // WRITE SLOTS
  logic [SLOTS-1:0][127:0] rotated_flips;

  for (genvar k = 0; k < SLOTS; k++) begin : g_write_slot
    circulant_rotator u_write_rotator (
      .shift    (write_shift[k]),
      .data_in  (flips[k / 5]),
      .data_out (rotated_flips[k])
    );
  end

  for (genvar p = 0; p < 16; p++) begin : g_update
    localparam int EVEN_SLOT = even_writer(p);
    localparam int ODD_SLOT = odd_writer(p);

    if (COLS_PER_CYCLE == 2) begin : g_pairs
      if (EVEN_SLOT >= 0) begin : g_even
        assign update[p] = rotated_flips[EVEN_SLOT];
      end else if (ODD_SLOT >= 0) begin : g_odd
        assign update[p] = rotated_flips[5 + ODD_SLOT];
      end else begin : g_none
        assign update[p] = '0;
      end
    end else begin : g_columns
      // An even column's flips land as the ring moves, on a position clocked only then; an odd
      // column's land while the ring holds, on a position with a hold multiplexer.
      if (EVEN_SLOT >= 0) begin : g_even
        assign update[p] = rotated_flips[EVEN_SLOT];
      end else if (ODD_SLOT >= 0) begin : g_odd
        assign update[p] = rotated_flips[ODD_SLOT];
      end else begin : g_none
        assign update[p] = '0;
      end
    end
  end

  // WRITE-BACK DATA
  if (COLS_PER_CYCLE == 2) begin : g_write_pairs
    always_ff @(posedge datapath_clk) begin
      d_write_data <= next_decision;
    end
  end else begin : g_write_columns
    // Each half is loaded after its column's vote, and the row is written once both are in.
    always_ff @(posedge datapath_clk) begin
      if (~ring_phase[6]) begin
        d_write_data[127:0] <= next_decision[0];
      end else begin
        d_write_data[255:128] <= next_decision[0];
      end
    end
  end

  // FIGURES
  engine_figures #(
    .COLS_PER_CYCLE (COLS_PER_CYCLE)
  ) u_figures (
    .clk               (clk),
    .datapath_clk      (datapath_clk),
    .reset             (reset),
    .decode_start      (starting),
    .flips             (flips),
    .gains             (gains),
    .count_valid       (count_valid),
    .residual_row      (residual_row),
    .residual_start    (residual_start),
    .residual_window   (residual_window),
    .stats_flips       (stats_flips),
    .stats_corrections (stats_corrections),
    .stats_residual    (stats_residual)
  );

endmodule
