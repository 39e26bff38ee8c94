// Schedule of the LDPC engine: decode sequence, store requests, vote rules, zero test and finish.
module engine_control #(
  parameter int COLS_PER_CYCLE = 2
) (
  input  logic                          clk,
  input  logic                          reset,

  // DECODE HANDSHAKE
  input  logic                          decode_ready,
  output logic                          decode_start,
  output logic                          starting,       // internal copy of decode_start
  output logic                          decode_done,

  // STORE REQUESTS
  output logic                          y_read,
  output logic [6:0]                    y_row,
  output logic                          d_read,
  output logic [6:0]                    d_row,
  output logic                          d_write,
  output logic [6:0]                    d_write_row,

  // SETTINGS
  input  logic [4:0]                    iteration_limit,
  input  logic [71:0]                   weight_table,

  // DATAPATH CONTROL
  output logic                          datapath_enable,
  output logic                          ring_sweep,     // rows leaving the residual positions are cleared
  output logic                          move_enable,    // clock enable of the moving ring positions
  output logic [12-6*COLS_PER_CYCLE:0]  ring_phase,     // column of the step at the vote stage, copies
  output logic [6:0]                    table_step,
  output logic                          table_phase,
  output logic                          use_received,
  output logic                          use_decisions,
  output logic [COLS_PER_CYCLE-1:0][1:0] same_rule,
  output logic [COLS_PER_CYCLE-1:0][3:0] differ_rule,
  input  logic                          nonzero,
  output logic                          count_valid,    // flip registers hold an iteration's flips
  output logic                          residual_start,
  output logic                          residual_window,

  // FIGURES
  output logic                          stats_valid,
  output logic [4:0]                    stats_iterations,
  output logic                          stats_converged,
  output logic [11:0]                   stats_cycles
);

  localparam logic [4:0] MAX_LIMIT = (COLS_PER_CYCLE == 2) ? 5'd18 : 5'd8;
  localparam logic LAST_PHASE = (COLS_PER_CYCLE == 2) ? 1'b0 : 1'b1;

  // RING SWEEP AFTER RESET
  // A decode leaves the ring at zero, because it stops on a zero syndrome or sweeps the ring
  // while the residual weight is counted. After reset the ring is swept for 16 cycles instead.
  logic [4:0] reset_sweep_left;
  logic       reset_sweep;

  always_ff @(posedge clk) begin
    if (reset) begin
      reset_sweep_left <= 5'd16;
    end else if (reset_sweep) begin
      reset_sweep_left <= reset_sweep_left - 5'd1;
    end
  end

  assign reset_sweep = (reset_sweep_left != 5'd0);

  // START AND SETTINGS
  logic       busy;
  logic [4:0] limit;
  logic [71:0] weights;

  // The start pulse is held twice, so that the stores see a flop of their own.
  logic start_now;

  assign start_now = decode_ready & ~busy & ~starting & ~reset_sweep;

  always_ff @(posedge clk) begin
    if (reset) begin
      decode_start <= 1'b0;
      starting <= 1'b0;
      busy <= 1'b0;
    end else begin
      decode_start <= start_now;
      starting <= start_now;
      if (starting) begin
        busy <= 1'b1;
      end else if (decode_done) begin
        busy <= 1'b0;
      end
    end
  end

  // The register file delivers the limit already taken into 1 to MAX_LIMIT.
  always_ff @(posedge clk) begin
    if (starting) begin
      limit <= iteration_limit;
      weights <= weight_table;
    end
  end

  // The gated datapath must see reset too, so its clock runs while reset is asserted.
  assign datapath_enable = busy | reset | reset_sweep;

  // With one column per cycle the phase is held in seven copies, for the ring, the multiplexer
  // of each slot and the operands.
  always_ff @(posedge clk) begin
    for (int i = 0; i <= 12 - 6 * COLS_PER_CYCLE; i++) begin
      if (reset) begin
        ring_phase[i] <= 1'b0;
      end else begin
        ring_phase[i] <= (busy | reset_sweep) & ~ring_phase[i] & (COLS_PER_CYCLE == 1);
      end
    end
  end

  // With one column per cycle the ring moves at the end of the second cycle of a step.
  assign move_enable = reset | ((busy | reset_sweep) & (ring_phase[0] | (COLS_PER_CYCLE == 2)));

  // ISSUE STAGE
  // The issue registers are the read requests: a column is read two cycles before its vote.
  logic       issue_active;
  logic [4:0] issue_pass;
  logic [6:0] issue_step;
  logic       issue_phase;
  logic       stop_now;
  logic       stop_pending;
  logic       step_end;
  logic       pass_end;
  logic       issue_ends;
  logic [4:0] next_pass;
  logic [6:0] next_step;
  logic       next_phase;
  logic       decision_read_next;

  assign step_end = (issue_phase == LAST_PHASE);
  assign pass_end = step_end & (issue_step == 7'd127);
  // With one column per cycle a stop that comes in the first cycle of a step waits for its
  // second, so that no row is written back half voted.
  assign issue_ends = (pass_end & (issue_pass == limit)) | (step_end & (stop_now | stop_pending));
  assign next_phase = (COLS_PER_CYCLE == 1) & ~issue_phase;
  assign next_step = step_end ? issue_step + 7'd1 : issue_step;
  assign next_pass = pass_end ? issue_pass + 5'd1 : issue_pass;

  // With one column per cycle the decisions of a step are read in the second cycle of the step
  // before it, one cycle ahead of the received bits, so that the write-back of each step falls
  // in a cycle without a working-store read.
  if (COLS_PER_CYCLE == 2) begin : g_decision_read_pairs
    assign decision_read_next = (next_pass >= 5'd2);
  end else begin : g_decision_read_columns
    logic [4:0] following_pass;
    assign following_pass = (next_step == 7'd127) ? next_pass + 5'd1 : next_pass;
    assign decision_read_next = next_phase & (following_pass >= 5'd2);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_active <= 1'b0;
      y_read <= 1'b0;
      d_read <= 1'b0;
    end else if (starting) begin
      issue_active <= 1'b1;
      y_read <= 1'b1;
      d_read <= 1'b0;
    end else if (issue_active) begin
      issue_active <= ~issue_ends;
      y_read <= ~issue_ends;
      d_read <= ~issue_ends & decision_read_next;
    end else begin
      y_read <= 1'b0;
      d_read <= 1'b0;
    end
  end

  // The counters are reset so that the shift table addresses a known entry from reset on. A
  // rotator turned by an unknown amount would fill the ring with unknowns in a four-state
  // simulation, even while it rotates zero flips.
  always_ff @(posedge clk) begin
    if (reset | starting) begin
      issue_pass <= 5'd0;
      issue_step <= 7'd0;
      issue_phase <= 1'b0;
      y_row <= 7'd0;
      d_row <= 7'd0;
    end else if (issue_active) begin
      issue_pass <= next_pass;
      issue_step <= next_step;
      issue_phase <= next_phase;
      y_row <= next_step;
      d_row <= next_step + 7'(COLS_PER_CYCLE == 1);
    end
  end

  // TABLE STAGE
  logic                      table_valid;
  logic [4:0]                table_pass;
  logic [4:0]                weight_index;
  logic [3:0]                weight;
  logic [1:0]                same_now;
  logic [3:0]                differ_now;
  logic [COLS_PER_CYCLE-1:0] column_exists;

  always_ff @(posedge clk) begin
    if (reset) begin
      table_valid <= 1'b0;
    end else begin
      table_valid <= issue_active;
    end
    table_pass <= issue_pass;
    table_step <= issue_step;
    table_phase <= issue_phase;
  end

  assign weight_index = table_pass - 5'd1;
  assign weight = 4'(weights >> (4 * weight_index));

  // Column 255 does not exist, so the second column of step 127 never votes.
  if (COLS_PER_CYCLE == 2) begin : g_exists_pairs
    assign column_exists = {table_step != 7'd127, 1'b1};
  end else begin : g_exists_columns
    assign column_exists = ~((table_step == 7'd127) & table_phase);
  end

  // Vote rules from the channel weight: with d == y a bit flips at u >= floor((15 + w) / 5) + 1,
  // with d != y at u >= max(1, ceil((15 - w) / 5)). The initialization pass forces d to zero and
  // flips every bit that differs, which is every bit with y = 1.
  always_comb begin
    same_now = 2'b00;
    differ_now = 4'b0000;
    if (table_pass == 5'd0) begin
      differ_now = 4'b0001;
    end else if (weight <= 4'd4) begin
      same_now = 2'b01;
      differ_now = 4'b1000;
    end else if (weight <= 4'd9) begin
      same_now = 2'b10;
      differ_now = 4'b0100;
    end else begin
      differ_now = 4'b0010;
    end
  end

  // VOTE STAGE
  logic       vote_valid;
  logic [4:0] vote_pass;
  logic [6:0] vote_step;
  logic       vote_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      vote_valid <= 1'b0;
      same_rule <= '0;
      differ_rule <= '0;
      use_received <= 1'b0;
      use_decisions <= 1'b0;
    end else begin
      vote_valid <= table_valid;
      for (int c = 0; c < COLS_PER_CYCLE; c++) begin
        same_rule[c] <= (table_valid & column_exists[c]) ? same_now : 2'b00;
        differ_rule[c] <= (table_valid & column_exists[c]) ? differ_now : 4'b0000;
      end
      use_received <= table_valid & (table_pass == 5'd1);
      use_decisions <= table_valid & (table_pass >= 5'd2);
    end
    vote_pass <= table_pass;
    vote_step <= table_step;
    vote_phase <= table_phase;
  end

  // WRITE-BACK
  // Decisions go back three cycles after their read with two columns per cycle and two cycles
  // after the second column's vote with one, an odd distance from every working-store read.
  always_ff @(posedge clk) begin
    if (reset) begin
      d_write <= 1'b0;
    end else begin
      d_write <= vote_valid & (vote_pass != 5'd0) & (vote_phase == LAST_PHASE);
    end
    d_write_row <= vote_step;
  end

  // UPDATE STAGE
  // The idle cycle of step 127 with one column per cycle is not counted, because the residual
  // window that follows it shares the flip count.
  logic       update_last;
  logic       test_start;
  logic       test_wait;
  logic       test_ready;
  logic [4:0] test_pass;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_valid <= 1'b0;
      update_last <= 1'b0;
      test_start <= 1'b0;
      test_wait <= 1'b0;
      test_ready <= 1'b0;
    end else begin
      count_valid <= vote_valid & (vote_pass != 5'd0) & ~((COLS_PER_CYCLE == 1) & (vote_step == 7'd127) & vote_phase);
      update_last <= vote_valid & (vote_step == 7'd127) & ~vote_phase;
      test_start <= update_last;
      test_wait <= test_start;
      test_ready <= test_wait;
    end
    if (vote_valid & (vote_step == 7'd127) & ~vote_phase) begin
      test_pass <= vote_pass;
    end
  end

  // ZERO TEST
  // test_start marks the first cycle whose ring state holds all flips of a pass; the ring's
  // registered zero test of that state is seen two cycles later, in the test_ready cycle.
  logic       final_pass;
  logic [3:0] window_left;
  logic [3:0] finish_left;

  assign final_pass = test_ready & (test_pass != 5'd0) & (~nonzero | (test_pass == limit));
  assign stop_now = test_ready & (test_pass != 5'd0) & ~nonzero;

  // RESIDUAL WINDOW
  // Only the last allowed iteration needs a residual count: a decode that stops earlier has a
  // zero syndrome. The window is the 16 cycles from test_start, in which no flips land. It is
  // set from the update stage one cycle ahead, so that its flop drives the count and the sweep.
  logic last_pass_ends;

  assign last_pass_ends = update_last & (test_pass == limit);
  assign ring_sweep = residual_window | reset_sweep;

  always_ff @(posedge clk) begin
    if (reset) begin
      residual_start <= 1'b0;
      residual_window <= 1'b0;
      window_left <= 4'd0;
    end else begin
      residual_start <= last_pass_ends;
      if (last_pass_ends) begin
        residual_window <= 1'b1;
        window_left <= 4'd15;
      end else if (window_left != 4'd0) begin
        window_left <= window_left - 4'd1;
      end else begin
        residual_window <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stop_pending <= 1'b0;
      finish_left <= 4'd0;
      decode_done <= 1'b0;
      stats_valid <= 1'b0;
    end else begin
      if (starting) begin
        stop_pending <= 1'b0;
      end else if (stop_now & (COLS_PER_CYCLE == 1)) begin
        stop_pending <= 1'b1;
      end
      if (final_pass) begin
        finish_left <= 4'd15;
      end else if (finish_left != 4'd0) begin
        finish_left <= finish_left - 4'd1;
      end
      decode_done <= (finish_left == 4'd1);
      stats_valid <= (finish_left == 4'd1);
    end
  end

  // FIGURES
  // A decode lasts at most 2,454 cycles, so the cycle count never saturates.
  always_ff @(posedge clk) begin
    if (final_pass) begin
      stats_iterations <= test_pass;
      stats_converged <= ~nonzero;
    end
    if (starting) begin
      stats_cycles <= 12'd1;
    end else if (busy & ~decode_done) begin
      stats_cycles <= stats_cycles + 12'd1;
    end
  end

  // PROTOCOL CHECKS
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(d_read && d_write) || (d_row[0] != d_write_row[0]));
      assert (busy || !(y_read || d_read || d_write));
      assert (!starting || ((iteration_limit != 5'd0) && (iteration_limit <= MAX_LIMIT)));
    end
  end

endmodule
