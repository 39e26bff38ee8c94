// BCH decoder of the drain: two reads of the done store, locators, root search and payload.
module bch_decoder #(
  parameter int CHIEN_WIDTH = 64
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // DRAIN HANDSHAKE
  input  logic         drain_ready,
  output logic         drain_start,
  output logic         drain_done,

  // STORE READ
  output logic         q_read,
  output logic [6:0]   q_row,
  input  logic [255:0] q_data,

  // PAYLOAD
  output logic         pay_valid,
  output logic         pay_sof,
  output logic         pay_eof,
  output logic         pay_fail,
  output logic [63:0]  pay_data,

  // RESULTS
  output logic         bch_valid,
  output logic [3:0]   bch_corrections,
  output logic [1:0]   bch_fail
);

  localparam int CHUNKS = 64 / CHIEN_WIDTH;
  localparam int CHUNK_BITS = (CHUNKS > 1) ? $clog2(CHUNKS) : 1;
  localparam logic [8:0] PAYLOAD_LAST = 9'd477;
  localparam logic [8:0] SECOND_BCH_FIRST = 9'd239;
  localparam logic [8:0] FIRST_BCH_LAST = 9'd238;

  // CLOCK GATE
  // Open while a drain can start or runs, and during reset so that the gated flops are reset.
  typedef enum logic [2:0] {
    IDLE,
    PASS1,
    SOLVE,
    SEARCH,
    PASS2,
    FLUSH
  } drain_state;

  drain_state state;
  logic       gate_enable;
  logic       gated_clk;

  assign gate_enable = reset | drain_ready | (state != IDLE);

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // SEQUENCER
  // Pass 1 reads one payload word a cycle. The root search and pass 2 spend CHUNKS cycles on each
  // word. Pass 2 reads the word in its last chunk, so that the word register and the error mask
  // fill in the same cycle. The search makes the same steps without reading the store.
  logic [8:0]            word_count;
  logic [CHUNK_BITS-1:0] chunk;
  logic                  chunk_last;
  logic                  word_first;
  logic                  word_last;
  logic                  word_half;
  logic                  chien_pass;
  logic                  issue_step;
  logic                  issue_read;
  logic                  chien_load;
  logic [1:0]            solved;
  logic                  last_word;

  assign chunk_last = chunk == CHUNK_BITS'(CHUNKS - 1);
  assign word_first = (word_count == 9'd0) || (word_count == SECOND_BCH_FIRST);
  assign word_last = (word_count == FIRST_BCH_LAST) || (word_count == PAYLOAD_LAST);
  assign word_half = word_count >= SECOND_BCH_FIRST;
  assign chien_pass = (state == SEARCH) || (state == PASS2);
  assign issue_step = (state == PASS1) || (chien_pass && chunk_last);
  assign issue_read = issue_step && (state != SEARCH);
  assign chien_load = chien_pass && (chunk == '0) && word_first;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      state <= IDLE;
      drain_start <= 1'b0;
      drain_done <= 1'b0;
      word_count <= '0;
      chunk <= '0;
    end else begin
      drain_start <= 1'b0;
      drain_done <= last_word;
      case (state)
        IDLE: begin
          if (drain_ready) begin
            state <= PASS1;
            drain_start <= 1'b1;
            word_count <= '0;
            chunk <= '0;
          end
        end
        PASS1: begin
          word_count <= word_count + 9'd1;
          if (word_count == PAYLOAD_LAST) begin
            state <= SOLVE;
            word_count <= '0;
          end
        end
        SOLVE: begin
          if (solved == 2'b11) begin
            state <= SEARCH;
          end
        end
        SEARCH: begin
          chunk <= chunk_last ? '0 : chunk + CHUNK_BITS'(1);
          if (chunk_last) begin
            word_count <= word_count + 9'd1;
            if (word_count == PAYLOAD_LAST) begin
              state <= PASS2;
              word_count <= '0;
            end
          end
        end
        PASS2: begin
          chunk <= chunk_last ? '0 : chunk + CHUNK_BITS'(1);
          if (chunk_last) begin
            word_count <= word_count + 9'd1;
            if (word_count == PAYLOAD_LAST) begin
              state <= FLUSH;
            end
          end
        end
        default: begin
          if (drain_done) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // READ REQUESTS
  // Row r holds payload words 4r to 4r + 3. A search step goes down the read pipeline as a
  // step without a read.
  logic       step_valid;
  logic       request_pass2;
  logic       request_search;
  logic [1:0] request_quarter;
  logic       request_first;
  logic       request_last;
  logic       request_half;
  logic       chien_step_load;
  logic       chien_step_advance;
  logic       chien_half;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      step_valid <= 1'b0;
      q_read <= 1'b0;
      q_row <= '0;
      chien_step_load <= 1'b0;
      chien_step_advance <= 1'b0;
    end else begin
      step_valid <= issue_step;
      q_read <= issue_read;
      chien_step_load <= chien_load;
      chien_step_advance <= chien_pass && !chien_load;
      if (issue_read) begin
        q_row <= word_count[8:2];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue_step) begin
      request_quarter <= word_count[1:0];
      request_pass2 <= state == PASS2;
      request_search <= state == SEARCH;
      request_first <= word_first;
      request_last <= word_last;
      request_half <= word_half;
    end
    if (chien_load) begin
      chien_half <= word_half;
    end
  end

  // READ PIPELINE
  logic       fetch_valid [2];
  logic       fetch_pass2 [2];
  logic       fetch_search [2];
  logic [1:0] fetch_quarter [2];
  logic       fetch_first [2];
  logic       fetch_last [2];
  logic       fetch_half [2];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      fetch_valid[0] <= 1'b0;
      fetch_valid[1] <= 1'b0;
    end else begin
      fetch_valid[0] <= step_valid;
      fetch_valid[1] <= fetch_valid[0];
    end
  end

  always_ff @(posedge gated_clk) begin
    fetch_pass2[0] <= request_pass2;
    fetch_search[0] <= request_search;
    fetch_quarter[0] <= request_quarter;
    fetch_first[0] <= request_first;
    fetch_last[0] <= request_last;
    fetch_half[0] <= request_half;
    fetch_pass2[1] <= fetch_pass2[0];
    fetch_search[1] <= fetch_search[0];
    fetch_quarter[1] <= fetch_quarter[0];
    fetch_first[1] <= fetch_first[0];
    fetch_last[1] <= fetch_last[0];
    fetch_half[1] <= fetch_half[0];
  end

  // WORD REGISTER
  logic        word_valid;
  logic        word_pass2;
  logic        word_search;
  logic        word_is_first;
  logic        word_is_last;
  logic        word_in_half;
  logic [63:0] word_data;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= fetch_valid[1];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fetch_valid[1] && !fetch_search[1]) begin
      word_data <= q_data[64*fetch_quarter[1] +: 64];
    end
    if (fetch_valid[1]) begin
      word_pass2 <= fetch_pass2[1];
      word_search <= fetch_search[1];
      word_is_first <= fetch_first[1];
      word_is_last <= fetch_last[1];
      word_in_half <= fetch_half[1];
    end
  end

  // SYNDROMES
  logic        syndrome_valid;
  logic        syndrome_half;
  logic [41:0] syndrome;

  bch_syndrome u_syndrome (
    .clk            (gated_clk),
    .reset          (reset),
    .word_valid     (word_valid & ~word_pass2 & ~word_search),
    .word_first     (word_is_first),
    .word_last      (word_is_last),
    .word_half      (word_in_half),
    .word_data      (word_data),
    .syndrome_valid (syndrome_valid),
    .syndrome_half  (syndrome_half),
    .syndrome       (syndrome)
  );

  // LOCATORS
  logic [1:0][41:0] start_terms;
  logic [1:0][13:0] start_constant;
  logic [1:0][1:0]  locator_degree;
  logic [1:0]       syndrome_nonzero;

  bch_solver u_solver (
    .clk              (gated_clk),
    .reset            (reset),
    .clear            (drain_start),
    .syndrome_valid   (syndrome_valid),
    .syndrome_half    (syndrome_half),
    .syndrome         (syndrome),
    .solved           (solved),
    .start_terms      (start_terms),
    .start_constant   (start_constant),
    .locator_degree   (locator_degree),
    .syndrome_nonzero (syndrome_nonzero)
  );

  // CHIEN SEARCH
  logic [63:0] error_mask;

  chien_search #(
    .CHIEN_WIDTH (CHIEN_WIDTH)
  ) u_chien (
    .clk            (gated_clk),
    .step_load      (chien_step_load),
    .step_advance   (chien_step_advance),
    .start_terms    (start_terms[chien_half]),
    .start_constant (start_constant[chien_half]),
    .error_mask     (error_mask)
  );

  // PAYLOAD
  payload_output u_payload (
    .clk              (clk),
    .gated_clk        (gated_clk),
    .reset            (reset),
    .clear            (drain_start),
    .word_valid       (word_valid & word_pass2),
    .search_valid     (word_valid & word_search),
    .word_first       (word_is_first),
    .word_last        (word_is_last),
    .word_half        (word_in_half),
    .word_data        (word_data),
    .error_mask       (error_mask),
    .locator_degree   (locator_degree),
    .syndrome_nonzero (syndrome_nonzero),
    .last_word        (last_word),
    .pay_valid        (pay_valid),
    .pay_sof          (pay_sof),
    .pay_eof          (pay_eof),
    .pay_fail         (pay_fail),
    .pay_data         (pay_data),
    .bch_valid        (bch_valid),
    .bch_corrections  (bch_corrections),
    .bch_fail         (bch_fail)
  );

endmodule
