// One erasure-value lane: the sum of six coefficient and syndrome products.
module erasure_lane
  import gf256_pkg::*;
(
  input  logic [5:0][7:0] coefficients,
  input  logic [5:0][7:0] syndromes,
  output logic [7:0]      value
);

  logic [5:0][14:0] products;
  logic [14:0][5:0] product_terms;
  logic [14:0]      product_sum;

  // The reduction is linear, so the six carry-free products are summed first
  // and reduced once.
  always_comb begin
    for (int j = 0; j < 6; j++)
      products[j] = gf_product(syndromes[j], coefficients[j]);
    for (int n = 0; n < 15; n++) begin
      for (int j = 0; j < 6; j++)
        product_terms[n][j] = products[j][n];
      product_sum[n] = ^product_terms[n];
    end
  end

  assign value = gf_reduce(product_sum);

endmodule
