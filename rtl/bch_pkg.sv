// Field arithmetic over GF(2^14) for the outer BCH code, as constant functions.
package bch_pkg;

  // FIELD
  localparam int GF_BITS = 14;
  localparam int GF_ORDER = 16383;

  // Low terms of p(x) = x^14 + x^10 + x^6 + x + 1, which replace x^14
  localparam logic [13:0] GF_REDUCTION = 14'h0443;

  // BCH WORD
  localparam int BCH_LAST_EXPONENT = 15295;

  typedef logic [13:0] gf_element;

  // Column i (bits 14i+13:14i) is the image of alpha^i
  typedef logic [195:0] gf_matrix;

  // ARITHMETIC
  function automatic gf_element gf_times_alpha(gf_element value);
    gf_element shifted;
    shifted = {value[12:0], 1'b0};
    if (value[13]) begin
      shifted = shifted ^ GF_REDUCTION;
    end
    return shifted;
  endfunction

  function automatic gf_element gf_product(gf_element left, gf_element right);
    gf_element result;
    gf_element term;
    result = '0;
    term = left;
    for (int i = 0; i < GF_BITS; i++) begin
      if (right[i]) begin
        result = result ^ term;
      end
      term = gf_times_alpha(term);
    end
    return result;
  endfunction

  // alpha^exponent, for any integer exponent
  function automatic gf_element gf_power(int exponent);
    int remaining;
    gf_element result;
    gf_element square;
    remaining = exponent % GF_ORDER;
    if (remaining < 0) begin
      remaining = remaining + GF_ORDER;
    end
    result = 14'd1;
    square = 14'd2;
    while (remaining != 0) begin
      if (remaining % 2 == 1) begin
        result = gf_product(result, square);
      end
      square = gf_product(square, square);
      remaining = remaining / 2;
    end
    return result;
  endfunction

  // CONSTANT MULTIPLIERS
  // Matrix of the multiplication by alpha^exponent
  function automatic gf_matrix gf_scale_matrix(int exponent);
    gf_matrix matrix;
    gf_element column;
    column = gf_power(exponent);
    for (int i = 0; i < GF_BITS; i++) begin
      matrix[GF_BITS*i +: GF_BITS] = column;
      column = gf_times_alpha(column);
    end
    return matrix;
  endfunction

  // With a constant matrix this folds to one XOR tree per output bit
  function automatic gf_element gf_apply(gf_matrix matrix, gf_element value);
    gf_element result;
    result = '0;
    for (int i = 0; i < GF_BITS; i++) begin
      result = result ^ (matrix[GF_BITS*i +: GF_BITS] & {GF_BITS{value[i]}});
    end
    return result;
  endfunction

endpackage
