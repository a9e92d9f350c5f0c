// Six syndromes of one column, each bit a constant XOR tree over the 32 bytes.
module syndrome_unit
  import gf256_pkg::*;
(
  input  logic [255:0]    codeword,     // track t in bits 8t+7:8t
  output logic [5:0][7:0] syndromes
);

  localparam logic [5:0][7:0][255:0] SYNDROME_MASKS = syndrome_mask_table();

  always_comb begin
    for (int j = 0; j < 6; j++)
      for (int b = 0; b < 8; b++)
        syndromes[j][b] = ^(codeword & SYNDROME_MASKS[j][b]);
  end

endmodule
