// Arithmetic and constant tables of GF(256) with field polynomial 0x11D and alpha = 0x02.
package gf256_pkg;

  localparam logic [8:0] FIELD_POLYNOMIAL = 9'h11D;

  // ELEMENT OPERATIONS

  function automatic logic [7:0] gf_times_alpha(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? FIELD_POLYNOMIAL[7:0] : 8'h00);
  endfunction

  // Entry i is alpha^i.
  function automatic logic [254:0][7:0] power_table();
    logic [254:0][7:0] table_value;
    table_value[0] = 8'h01;
    for (int i = 1; i < 255; i++)
      table_value[i] = gf_times_alpha(table_value[i - 1]);
    return table_value;
  endfunction

  // Bit m of row b is bit b of x^(8+m) modulo the field polynomial.
  function automatic logic [7:0][6:0] reduction_table();
    logic [7:0][6:0] table_value;
    logic [7:0]      folded;
    folded = FIELD_POLYNOMIAL[7:0];
    for (int m = 0; m < 7; m++) begin
      for (int b = 0; b < 8; b++)
        table_value[b][m] = folded[b];
      folded = gf_times_alpha(folded);
    end
    return table_value;
  endfunction

  localparam logic [7:0][6:0] REDUCTION_ROWS = reduction_table();

  // General multiplier: carry-free product, then one reduction. Each XOR is a
  // reduction operator so that it maps to a balanced tree.
  function automatic logic [14:0] gf_product(input logic [7:0] a, input logic [7:0] b);
    logic [14:0] product;
    logic [7:0]  terms;
    for (int n = 0; n < 15; n++) begin
      terms = '0;
      for (int k = 0; k < 8; k++)
        if (n - k >= 0 && n - k < 8)
          terms[k] = a[k] & b[n - k];
      product[n] = ^terms;
    end
    return product;
  endfunction

  function automatic logic [7:0] gf_reduce(input logic [14:0] product);
    logic [7:0] result;
    for (int b = 0; b < 8; b++)
      result[b] = product[b] ^ (^(product[14:8] & REDUCTION_ROWS[b]));
    return result;
  endfunction

  function automatic logic [7:0] gf_multiply(input logic [7:0] a, input logic [7:0] b);
    return gf_reduce(gf_product(a, b));
  endfunction

  // TABLES

  function automatic logic [255:0][7:0] inverse_table();
    logic [255:0][7:0] table_value;
    logic [254:0][7:0] powers;
    powers = power_table();
    table_value = '0;
    for (int i = 0; i < 255; i++)
      table_value[powers[i]] = powers[(255 - i) % 255];
    return table_value;
  endfunction

  // Entry t is X_t = alpha^(31-t), the locator of track t.
  function automatic logic [31:0][7:0] locator_table();
    logic [31:0][7:0]  table_value;
    logic [254:0][7:0] powers;
    powers = power_table();
    for (int t = 0; t < 32; t++)
      table_value[t] = powers[31 - t];
    return table_value;
  endfunction

  // Bit 8t+k of mask [j][b] is set when byte bit k of track t reaches bit b of S_j.
  function automatic logic [5:0][7:0][255:0] syndrome_mask_table();
    logic [5:0][7:0][255:0] table_value;
    logic [254:0][7:0]      powers;
    logic [7:0]             weight;
    powers = power_table();
    for (int j = 0; j < 6; j++)
      for (int t = 0; t < 32; t++)
        for (int k = 0; k < 8; k++) begin
          weight = powers[j * (31 - t) + k];
          for (int b = 0; b < 8; b++)
            table_value[j][b][8 * t + k] = weight[b];
        end
    return table_value;
  endfunction

endpackage
