// Bank select of one buffer's macro pair, kept as a module of its own so that it is placed beside the pair.
module pair_select (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        swap_next,
  input  logic [31:0] bank0_word,
  input  logic [31:0] bank1_word,
  output logic [31:0] even_word,
  output logic [31:0] odd_word
);

  logic swap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      swap_q <= 1'b0;
    else
      swap_q <= swap_next;
  end

  assign even_word = swap_q ? bank1_word : bank0_word;
  assign odd_word  = swap_q ? bank0_word : bank1_word;

endmodule
