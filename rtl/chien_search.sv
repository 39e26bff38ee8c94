// Chien search of the error locator over CHIEN_WIDTH bit positions a cycle.
module chien_search
  import bch_pkg::*;
#(
  parameter int CHIEN_WIDTH = 64
) (
  input  logic        clk,
  input  logic        step_load,            // first chunk of a BCH word
  input  logic        step_advance,         // next chunk of the same word
  input  logic [41:0] start_terms,          // {T3, T2, T1} of the word's bit 0
  input  logic [13:0] start_constant,       // sigma0
  output logic [63:0] error_mask            // bit b: payload word bit b is a root
);

  // Position b of a chunk is evaluated as sigma0 + sum of T_k alpha^(k (GROUP g + j)), with
  // b = GROUP g + j. The terms of each group are registered (stage 1), so that stage 2 only
  // needs the short products by alpha^(k j), the sum and the zero test.
  localparam int GROUP = 4;
  localparam int GROUPS = CHIEN_WIDTH / GROUP;

  // TERMS
  // T_k = sigma_k alpha^(-k (15295 - n)) for the chunk's first bit n
  gf_element term [3];
  gf_element constant;

  for (genvar k = 0; k < 3; k++) begin : g_term
    localparam gf_matrix ADVANCE_MATRIX = gf_scale_matrix((k + 1) * CHIEN_WIDTH);

    always_ff @(posedge clk) begin
      if (step_load) begin
        term[k] <= start_terms[GF_BITS*k +: GF_BITS];
      end else if (step_advance) begin
        term[k] <= gf_apply(ADVANCE_MATRIX, term[k]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_load) begin
      constant <= start_constant;
    end
  end

  // STAGE 1: GROUP TERMS
  gf_element group_term [GROUPS][3];
  gf_element group_constant;

  always_ff @(posedge clk) begin
    group_constant <= constant;
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    for (genvar k = 0; k < 3; k++) begin : g_term
      localparam gf_matrix GROUP_MATRIX = gf_scale_matrix((k + 1) * GROUP * g);

      always_ff @(posedge clk) begin
        group_term[g][k] <= gf_apply(GROUP_MATRIX, term[k]);
      end
    end
  end

  // STAGE 2: EVALUATION AND ZERO TEST
  logic [CHIEN_WIDTH-1:0] root;

  for (genvar g = 0; g < GROUPS; g++) begin : g_evaluate
    for (genvar j = 0; j < GROUP; j++) begin : g_position
      localparam gf_matrix OFFSET1 = gf_scale_matrix(j);
      localparam gf_matrix OFFSET2 = gf_scale_matrix(2 * j);
      localparam gf_matrix OFFSET3 = gf_scale_matrix(3 * j);

      gf_element value;

      always_comb begin
        value = group_constant;
        value = value ^ gf_apply(OFFSET1, group_term[g][0]);
        value = value ^ gf_apply(OFFSET2, group_term[g][1]);
        value = value ^ gf_apply(OFFSET3, group_term[g][2]);
      end

      assign root[GROUP*g + j] = value == '0;
    end
  end

  // ERROR MASK
  // A narrower search fills the mask over 64 / CHIEN_WIDTH cycles, lowest bits first.
  if (CHIEN_WIDTH == 64) begin : g_full_mask
    always_ff @(posedge clk) begin
      error_mask <= root;
    end
  end else begin : g_shift_mask
    always_ff @(posedge clk) begin
      error_mask <= {root, error_mask[63:CHIEN_WIDTH]};
    end
  end

endmodule
