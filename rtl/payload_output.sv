// Correction of the payload words, root counts, failure flags and the payload port flops.
module payload_output (
  input  logic            clk,
  input  logic            gated_clk,
  input  logic            reset,
  input  logic            clear,
  input  logic            word_valid,
  input  logic            search_valid,
  input  logic            word_first,
  input  logic            word_last,
  input  logic            word_half,
  input  logic [63:0]     word_data,
  input  logic [63:0]     error_mask,
  input  logic [1:0][1:0] locator_degree,
  input  logic [1:0]      syndrome_nonzero,
  output logic            last_word,
  output logic            pay_valid,
  output logic            pay_sof,
  output logic            pay_eof,
  output logic            pay_fail,
  output logic [63:0]     pay_data,
  output logic            bch_valid,
  output logic [3:0]      bch_corrections,
  output logic [1:0]      bch_fail
);

  // ROOT COUNT
  // A BCH word has at most three roots, so the count is the parity and a two-or-more flag.
  function automatic logic [1:0] root_count(logic [63:0] mask);
    logic [63:0] any;
    logic [63:0] several;
    any = mask;
    several = '0;
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        several[i] = several[2*i] | several[2*i+1] | (any[2*i] & any[2*i+1]);
        any[i] = any[2*i] | any[2*i+1];
      end
    end
    return {several[0], ^mask};
  endfunction

  // ROOTS OF A SEARCH STEP
  logic       counted_valid;
  logic       counted_last;
  logic       counted_half;
  logic [1:0] counted_roots;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      counted_valid <= 1'b0;
    end else begin
      counted_valid <= search_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (search_valid) begin
      counted_last <= word_last;
      counted_half <= word_half;
      counted_roots <= root_count(error_mask);
    end
  end

  // COUNTS AND FAILURE
  // A word fails when its syndromes are not zero and the roots found differ from the degree of
  // the locator, or the locator has degree zero. The search settles both flags long before pass 2
  // needs them, and a failed word's count is cleared.
  logic [1:0][1:0] count;
  logic [1:0][1:0] count_next;
  logic [1:0]      failing;
  logic [1:0]      failed;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      count_next[h] = count[h];
      if (counted_valid && counted_half == h[0]) begin
        count_next[h] = count[h] + counted_roots;
      end
      failing[h] = syndrome_nonzero[h] & (count_next[h] != locator_degree[h] || locator_degree[h] == 2'd0);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset || clear) begin
      count <= '0;
      failed <= 2'b00;
    end else begin
      for (int h = 0; h < 2; h++) begin
        count[h] <= count_next[h];
        if (counted_valid && counted_last && counted_half == h[0]) begin
          failed[h] <= failing[h];
          if (failing[h]) begin
            count[h] <= 2'd0;
          end
        end
      end
    end
  end

  assign bch_corrections = count;
  assign bch_fail = failed;

  // CORRECTION
  // A failed word leaves unchanged.
  logic        corrected_valid;
  logic        corrected_sof;
  logic        corrected_eof;
  logic [63:0] corrected_data;
  logic        correct_word;

  assign correct_word = ~failed[word_half];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      corrected_valid <= 1'b0;
      corrected_sof <= 1'b0;
      corrected_eof <= 1'b0;
    end else begin
      corrected_valid <= word_valid;
      corrected_sof <= word_valid & word_first & ~word_half;
      corrected_eof <= word_valid & word_last & word_half;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (word_valid) begin
      corrected_data <= word_data ^ (error_mask & {64{correct_word}});
    end
  end

  assign last_word = corrected_eof;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      bch_valid <= 1'b0;
    end else begin
      bch_valid <= corrected_eof;
    end
  end

  // PAYLOAD PORT
  // These flops run on the free clock, so that the port is driven to zero whatever the gate.
  always_ff @(posedge clk) begin
    if (reset) begin
      pay_valid <= 1'b0;
      pay_sof <= 1'b0;
      pay_eof <= 1'b0;
      pay_fail <= 1'b0;
      pay_data <= '0;
    end else begin
      pay_valid <= corrected_valid;
      pay_sof <= corrected_sof;
      pay_eof <= corrected_eof;
      pay_fail <= corrected_eof & (|failed);
      pay_data <= corrected_valid ? corrected_data : '0;
    end
  end

endmodule
