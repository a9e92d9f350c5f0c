module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  parameter int CHAINS = 4;

  localparam real PERIOD      = 40.0;    // shift clock, 25 MHz
  localparam int RESET_CYCLES = 4;
  localparam int REPORT_LIMIT = 4;

  // DUT PORTS
  // The remaining inputs float. In shift every flop takes its scan input, so
  // they reach no flop.
  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `SCAN_TOP dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // FLUSH PATTERN
  // Three segments, each at least as long as the longest chain: 0011 repeated
  // at a phase of its own per chain, all zeros, all ones. The zeros pass
  // through every reset retiming register while the other chains still carry
  // ones, which a reset in shift would clear.
  int length [CHAINS];
  int longest = 0;
  int segment;

  function automatic logic flush_bit(input int chain, input int step);
    if (step < segment)
      return 1'((step + chain) >> 1);
    if (step < 2 * segment)
      return 1'b0;
    if (step < 3 * segment)
      return 1'b1;
    return 1'b0;
  endfunction

  // SHIFT AND COMPARE
  int checked [CHAINS];
  int mismatches [CHAINS];
  int failed_chains = 0;
  int shifted;
  string lengths_file;

  initial begin
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("scan shift: no +lengths file");
      $display("SCAN-SHIFT FAIL");
      $finish;
    end
    for (int c = 0; c < CHAINS; c++)
      length[c] = 0;
    $readmemh(lengths_file, length);
    for (int c = 0; c < CHAINS; c++) begin
      checked[c]    = 0;
      mismatches[c] = 0;
      if (length[c] > longest)
        longest = length[c];
    end
    segment = 4 * (longest / 4 + 1);

    // Reset once, then hold rst_n high for the whole shift.
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // Inputs change and outputs are read at the falling edge. After rising
    // edge step + 1, a chain of length L shows the bit shifted in at step + 1 - L.
    for (int step = 0; step < 3 * segment + longest; step++) begin
      for (int c = 0; c < CHAINS; c++)
        scan_in[c] = flush_bit(c, step);
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        shifted = step + 1 - length[c];
        if (shifted >= 0 && shifted < 3 * segment) begin
          checked[c]++;
          if (scan_out[c] !== flush_bit(c, shifted)) begin
            mismatches[c]++;
            if (mismatches[c] <= REPORT_LIMIT)
              $display("chain %0d, bit %0d of the flush: scan_out %b, expected %b",
                       c, shifted, scan_out[c], flush_bit(c, shifted));
          end
        end
      end
    end

    // RESULT
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", c, length[c], checked[c], mismatches[c]);
      if (length[c] == 0 || checked[c] != 3 * segment || mismatches[c] != 0)
        failed_chains++;
    end
    if (failed_chains == 0)
      $display("SCAN-SHIFT PASS");
    else
      $display("SCAN-SHIFT FAIL");
    $finish;
  end

endmodule
