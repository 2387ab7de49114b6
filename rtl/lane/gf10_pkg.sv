// GF(2^10) arithmetic

package gf10_pkg;

  typedef logic [9:0] symbol_t;

  // x^10 + x^3 + 1, whose low bits fold x^10 back onto x^3 + 1
  localparam logic [10:0] PRIMITIVE_POLYNOMIAL = 11'h409;
  localparam symbol_t FOLD = PRIMITIVE_POLYNOMIAL[9:0];
  localparam int FIELD_ORDER = 1023;

  function automatic symbol_t gf10_times_alpha(symbol_t value);
    symbol_t shifted;
    shifted = {value[8:0], 1'b0};
    return shifted ^ ({10{value[9]}} & FOLD);
  endfunction

  // Constant alpha^exponent. Call it for parameters only, where the loop runs once at
  // elaboration. A multiply by such a parameter becomes a fixed XOR network.
  function automatic symbol_t gf10_alpha_power(int exponent);
    symbol_t result;
    int reduced;
    reduced = exponent % FIELD_ORDER;
    if (reduced < 0) begin
      reduced = reduced + FIELD_ORDER;
    end
    result = 10'd1;
    for (int step = 0; step < reduced; step++) begin
      result = gf10_times_alpha(result);
    end
    return result;
  endfunction

  function automatic symbol_t gf10_multiply(symbol_t left, symbol_t right);
    logic [18:0] product;
    product = '0;

    // form the carry-less product
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      product = product ^ ({19{right[bit_index]}} & (19'(left) << bit_index));
    end

    // reduce from the top bit down
    for (int bit_index = 18; bit_index >= 10; bit_index--) begin
      product = product ^ ({19{product[bit_index]}} & (19'(PRIMITIVE_POLYNOMIAL) << (bit_index - 10)));
    end
    return product[9:0];
  endfunction

  // Raise to the power 2^count, which is linear over GF(2), so each input bit adds a
  // constant column (alpha^bit)^(2^count).
  function automatic symbol_t gf10_frobenius(symbol_t value, int count);
    symbol_t result;
    symbol_t column;
    result = '0;
    for (int bit_index = 0; bit_index < 10; bit_index++) begin
      column = symbol_t'(1) << bit_index;
      for (int square = 0; square < count; square++) begin
        column = gf10_multiply(column, column);
      end
      result = result ^ ({10{value[bit_index]}} & column);
    end
    return result;
  endfunction

endpackage
