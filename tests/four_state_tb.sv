module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD      = 8.333;
  localparam int RESET_CYCLES = 10;
  localparam int READY_CYCLES = 8;      // release to the first checked cycle
  localparam int IDLE_CYCLES  = 6;
  localparam int DRAIN_CYCLES = 700;    // one slice of 512 codewords, with margin
  localparam int STALL_CYCLES = 2000;
  localparam int REPORT_LIMIT = 10;

  // DUT PORTS
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [31:0]  head_data [4];
  logic [3:0]   head_valid = '0;
  logic [3:0]   head_last = '0;
  wire  [3:0]   head_ready;
  logic [31:0]  cmd_data = '0;
  logic         cmd_valid = 1'b0;
  wire          cmd_ready;
  wire  [207:0] out_data;
  wire          out_valid;
  wire          out_last;
  wire          out_fail;
  logic         out_ready = 1'b1;
  wire  [19:0]  scan_out;

  warbler_rru dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .head0_data  (head_data[0]),
    .head0_valid (head_valid[0]),
    .head0_last  (head_last[0]),
    .head0_ready (head_ready[0]),
    .head1_data  (head_data[1]),
    .head1_valid (head_valid[1]),
    .head1_last  (head_last[1]),
    .head1_ready (head_ready[1]),
    .head2_data  (head_data[2]),
    .head2_valid (head_valid[2]),
    .head2_last  (head_last[2]),
    .head2_ready (head_ready[2]),
    .head3_data  (head_data[3]),
    .head3_valid (head_valid[3]),
    .head3_last  (head_last[3]),
    .head3_ready (head_ready[3]),
    .cmd_data    (cmd_data),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .out_data    (out_data),
    .out_valid   (out_valid),
    .out_last    (out_last),
    .out_fail    (out_fail),
    .out_ready   (out_ready),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  always #(PERIOD / 2) clk = ~clk;

  // CONTROL OUTPUT CHECK
  // Outputs are sampled at the falling edge, half a cycle clear of every update.
  int cycles_since_release = -1;
  int checked_cycles = 0;
  int unknown_cycles = 0;
  int codewords = 0;
  int last_codewords = 0;

  always @(negedge clk) begin
    if (cycles_since_release >= READY_CYCLES) begin
      checked_cycles++;
      if ((^{head_ready, cmd_ready, out_valid, out_last, out_fail, scan_out}) === 1'bx) begin
        unknown_cycles++;
        if (unknown_cycles <= REPORT_LIMIT)
          $display("cycle %0d after release: head_ready %b cmd_ready %b out_valid %b out_last %b out_fail %b scan_out %b",
                   cycles_since_release, head_ready, cmd_ready, out_valid, out_last, out_fail, scan_out);
      end
    end
    if (out_valid === 1'b1 && out_ready) begin
      codewords++;
      if (out_last === 1'b1)
        last_codewords++;
    end
  end

  always @(posedge clk)
    if (rst_n && cycles_since_release >= 0)
      cycles_since_release++;

  // STIMULUS
  function automatic logic [31:0] crc_word(input logic [31:0] crc, input logic [31:0] word);
    for (int k = 0; k < 32; k++)
      crc = (crc[0] ^ word[k]) ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    return crc;
  endfunction

  // Ready only changes on a rising edge, so its value at the falling edge
  // tells whether the next rising edge takes the beat.
  task automatic command_beat(input logic [31:0] beat);
    cmd_data  = beat;
    cmd_valid = 1'b1;
    while (cmd_ready !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  task automatic head_beat(input int head, input logic [31:0] beat, input logic last);
    head_data[head]  = beat;
    head_last[head]  = last;
    head_valid[head] = 1'b1;
    while (head_ready[head] !== 1'b1)
      @(negedge clk);
    @(negedge clk);
    head_valid[head] = 1'b0;
    head_last[head]  = 1'b0;
  endtask

  // Slice 0, track 0, block 0, three corrected symbols, flag clear.
  task automatic head_packet(input int head);
    logic [31:0] header;
    logic [31:0] word;
    logic [31:0] crc;
    header = {15'd0, 1'b0, 6'd3, 3'd0, 3'd0, 4'd0};
    crc    = crc_word(32'hFFFFFFFF, header);
    head_beat(head, header, 1'b0);
    for (int i = 0; i < 16; i++) begin
      word = {8'(4 * i + 3), 8'(4 * i + 2), 8'(4 * i + 1), 8'(4 * i)};
      crc  = crc_word(crc, word);
      head_beat(head, word, 1'b0);
    end
    head_beat(head, ~crc, 1'b1);
  endtask

  task automatic finish_run();
    $display("four-state: %0d cycles checked, %0d with an unknown control output, %0d codewords, %0d last",
             checked_cycles, unknown_cycles, codewords, last_codewords);
    // An unknown state can also stall the block with its outputs known, so
    // the slice must come out in full as well.
    if (unknown_cycles == 0 && checked_cycles > 0 && codewords == 512 && last_codewords == 1)
      $display("FOUR-STATE PASS");
    else
      $display("FOUR-STATE FAIL");
    $finish;
  endtask

  initial begin
    for (int p = 0; p < 4; p++)
      head_data[p] = '0;

    // RESET
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    cycles_since_release = 0;

    // IDLE
    repeat (READY_CYCLES + IDLE_CYCLES) @(negedge clk);

    // COMMANDS AND ONE BLOCK
    // CONFIG with six lanes, an unknown opcode with one payload beat, the
    // block on head 0, then DECODE of slice 0, which sends a failed slice.
    command_beat(32'h1000_0006);
    command_beat(32'h7100_0000);
    command_beat(32'h0000_0000);
    head_packet(0);
    command_beat(32'h2000_0000);

    repeat (DRAIN_CYCLES) @(negedge clk);
    finish_run();
  end

  // WATCHDOG
  // A ready held unknown or low stalls the stimulus, which must still end the run.
  initial begin
    #(PERIOD * STALL_CYCLES);
    $display("four-state: stimulus stalled");
    finish_run();
  end

endmodule
