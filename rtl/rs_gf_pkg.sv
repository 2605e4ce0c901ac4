// GF(2^10) arithmetic of the RS(528,514) decoder, field polynomial x^10 + x^3 + 1.
package rs_gf_pkg;

  typedef logic [9:0] gf_t;

  localparam int GF_ORDER = 1023;             // multiplicative group
  localparam gf_t GF_REDUCE = 10'h009;         // x^10 = x^3 + 1

  // ELABORATION HELPERS
  function automatic gf_t gf_times_x(gf_t value);
    return {value[8:0], 1'b0} ^ (value[9] ? GF_REDUCE : 10'h000);
  endfunction

  // Powers of alpha, worked out once at elaboration. Every constant of the
  // decoder is a lookup here, so no tool unrolls a loop per use.
  typedef logic [GF_ORDER-1:0][9:0] gf_table_t;

  function automatic gf_table_t gf_power_table();
    gf_table_t powers;
    powers[0] = 10'd1;
    for (int m = 1; m < GF_ORDER; m++) begin
      powers[m] = gf_times_x(powers[m-1]);
    end
    return powers;
  endfunction

  localparam gf_table_t GF_POWERS = gf_power_table();

  function automatic gf_t gf_power(int exponent);
    int reduced;
    reduced = exponent % GF_ORDER;
    if (reduced < 0) begin
      reduced = reduced + GF_ORDER;
    end
    return GF_POWERS[reduced];
  endfunction

  // bit j of x^m mod the field polynomial, over the 100 partial products a[i] & b[k]
  function automatic logic [99:0] gf_product_mask(int bit_index);
    logic [99:0] mask;
    for (int i = 0; i < 10; i++) begin
      for (int k = 0; k < 10; k++) begin
        mask[10*i+k] = GF_POWERS[i+k][bit_index];
      end
    end
    return mask;
  endfunction

  // bit j of the product with constant c, over the bits of the variable operand
  function automatic gf_t gf_scale_mask(gf_t constant, int bit_index);
    gf_t mask;
    gf_t shifted;
    shifted = constant;
    for (int i = 0; i < 10; i++) begin
      mask[i] = shifted[bit_index];
      shifted = gf_times_x(shifted);
    end
    return mask;
  endfunction

  // ARITHMETIC
  function automatic gf_t gf_multiply(gf_t a, gf_t b);
    logic [99:0] partial;
    gf_t product;
    for (int i = 0; i < 10; i++) begin
      for (int k = 0; k < 10; k++) begin
        partial[10*i+k] = a[i] & b[k];
      end
    end
    for (int j = 0; j < 10; j++) begin
      product[j] = ^(partial & gf_product_mask(j));
    end
    return product;
  endfunction

  function automatic gf_t gf_scale(gf_t value, gf_t constant);
    gf_t product;
    for (int j = 0; j < 10; j++) begin
      product[j] = ^(value & gf_scale_mask(constant, j));
    end
    return product;
  endfunction

  // bit j of a^32 over the bits of a; x -> x^32 is linear over GF(2)
  function automatic gf_t gf_frobenius_mask(int bit_index);
    gf_t mask;
    gf_t image;
    for (int i = 0; i < 10; i++) begin
      image = gf_power(32 * i);
      mask[i] = image[bit_index];
    end
    return mask;
  endfunction

  function automatic gf_t gf_frobenius5(gf_t value);
    gf_t result;
    for (int j = 0; j < 10; j++) begin
      result[j] = ^(value & gf_frobenius_mask(j));
    end
    return result;
  endfunction

  // Inverse of a norm a^33, which lies in the subfield GF(32). Bits 0, 1, 2, 3 and 5
  // tell the 32 subfield elements apart, so the inverse is a 5-input table.
  function automatic gf_t gf_subfield_inverse(gf_t norm);
    gf_t result;
    gf_t element;
    result = '0;
    for (int e = 0; e < 31; e++) begin
      element = gf_power(33 * e);
      if ({norm[5], norm[3:0]} == {element[5], element[3:0]}) begin
        result = gf_power(33 * (31 - e));
      end
    end
    return result;
  endfunction

endpackage
