// Multiplier of two GF(2^14) elements.
module gf_multiply
  import bch_pkg::*;
(
  input  gf_element left,
  input  gf_element right,
  output gf_element product
);

  // REDUCTION COLUMNS
  // Row k - 14 holds alpha^k, which replaces x^k of the plain product
  function automatic logic [13*GF_BITS-1:0] reduction_columns();
    logic [13*GF_BITS-1:0] columns;
    for (int k = 0; k < 13; k++) begin
      columns[GF_BITS*k +: GF_BITS] = gf_power(k + GF_BITS);
    end
    return columns;
  endfunction

  localparam logic [13*GF_BITS-1:0] REDUCTION = reduction_columns();

  // PLAIN PRODUCT
  logic [26:0] wide;

  always_comb begin
    wide = '0;
    for (int i = 0; i < GF_BITS; i++) begin
      wide = wide ^ ({27{right[i]}} & ({13'd0, left} << i));
    end
  end

  // REDUCTION
  always_comb begin
    product = wide[13:0];
    for (int k = 0; k < 13; k++) begin
      product = product ^ (REDUCTION[GF_BITS*k +: GF_BITS] & {GF_BITS{wide[k + GF_BITS]}});
    end
  end

endmodule
