// Clock gate wrapper on the kit's scan-enabled latch gate.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,   // scan_en, so every register shifts
  output logic gated_clk
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
