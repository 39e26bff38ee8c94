// Syndromes S1, S3 and S5 of a BCH word, taken one 64-bit payload word a cycle.
module bch_syndrome
  import bch_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        word_valid,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        word_half,
  input  logic [63:0] word_data,
  output logic        syndrome_valid,
  output logic        syndrome_half,
  output logic [41:0] syndrome              // {S5, S3, S1}
);

  // WORD MATRICES
  // Bit b of a payload word weighs alpha^(j (63 - b)) in S_j before the word's own shift.
  function automatic logic [64*GF_BITS-1:0] word_columns(int power);
    logic [64*GF_BITS-1:0] columns;
    for (int b = 0; b < 64; b++) begin
      columns[GF_BITS*b +: GF_BITS] = gf_power(power * (63 - b));
    end
    return columns;
  endfunction

  // CONTROL
  logic contribution_valid;
  logic contribution_first;
  logic contribution_last;
  logic contribution_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      contribution_valid <= 1'b0;
      syndrome_valid <= 1'b0;
    end else begin
      contribution_valid <= word_valid;
      syndrome_valid <= contribution_valid & contribution_last;
    end
  end

  always_ff @(posedge clk) begin
    if (word_valid) begin
      contribution_first <= word_first;
      contribution_last <= word_last;
      contribution_half <= word_half;
    end
    if (contribution_valid) begin
      syndrome_half <= contribution_half;
    end
  end

  // SYNDROMES
  // Horner's rule over the words: S_j <- S_j alpha^(64 j) + contribution of the word.
  for (genvar k = 0; k < 3; k++) begin : g_syndrome
    localparam int POWER = 2 * k + 1;
    localparam logic [64*GF_BITS-1:0] WORD_MATRIX = word_columns(POWER);
    localparam gf_matrix SHIFT_MATRIX = gf_scale_matrix(64 * POWER);

    gf_element contribution_next;
    gf_element contribution;
    gf_element accumulator;

    always_comb begin
      contribution_next = '0;
      for (int b = 0; b < 64; b++) begin
        contribution_next = contribution_next ^ (WORD_MATRIX[GF_BITS*b +: GF_BITS] & {GF_BITS{word_data[b]}});
      end
    end

    always_ff @(posedge clk) begin
      if (word_valid) begin
        contribution <= contribution_next;
      end
    end

    always_ff @(posedge clk) begin
      if (contribution_valid) begin
        if (contribution_first) begin
          accumulator <= contribution;
        end else begin
          accumulator <= gf_apply(SHIFT_MATRIX, accumulator) ^ contribution;
        end
      end
    end

    assign syndrome[GF_BITS*k +: GF_BITS] = accumulator;
  end

endmodule
