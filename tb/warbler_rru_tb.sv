module warbler_rru_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int HEADS         = 4;
  localparam int COLUMNS       = 512;
  localparam int HEAD_DEPTH    = 131072;
  localparam int COMMAND_DEPTH = 4096;
  localparam int EXPECT_DEPTH  = 32768;
  localparam int PROBE_DEPTH   = 64;
  localparam int RESET_CYCLES  = 12;
  localparam int TEST_CYCLES   = 4;      // test mode held after a reset in test mode
  localparam int READY_CYCLES  = 8;      // release to ready high
  localparam int QUIET_CYCLES  = 40;     // heads silent before an idle probe
  localparam int STALL_CYCLES  = 4000;   // longest time without any transfer
  localparam int ARM_CYCLES    = 200;    // longest wait for every port in mid-traffic
  localparam int DRAIN_CYCLES  = 400;
  localparam int REPORT_LIMIT  = 12;
  localparam int ERROR_LIMIT   = 1000;
  localparam int LATENCY_BOUND = 20;
  localparam int SLICE_BOUND   = 600;
  localparam int ERASED_LIMIT  = 32;     // erased tracks of a slice
  localparam string CASE_ROOT  = "tests/cases/";

  // DUT PORTS
  logic             clk;
  logic             rst_n;
  logic             test_mode;
  logic [31:0]      head_data [HEADS];
  logic [HEADS-1:0] head_valid;
  logic [HEADS-1:0] head_last;
  wire  [HEADS-1:0] head_ready;
  logic [31:0]      cmd_data;
  logic             cmd_valid;
  wire              cmd_ready;
  wire  [207:0]     out_data;
  wire              out_valid;
  wire              out_last;
  wire              out_fail;
  logic             out_ready;
  wire  [19:0]      scan_out;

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
    .test_mode   (test_mode),
    .scan_in     (20'd0),
    .scan_out    (scan_out)
  );

  wire [HEADS-1:0] head_take    = head_valid & head_ready;
  wire             command_take = cmd_valid & cmd_ready;
  wire             out_take     = out_valid & out_ready;

  // CASE FILES
  logic [31:0]  case_counts   [8];
  logic [35:0]  head_beats    [HEADS * HEAD_DEPTH];   // {3'b0, last, data}
  logic [111:0] command_beats [COMMAND_DEPTH];        // {count, flags, four thresholds, beat}, flags: probes, idle wait, back to back, forced probe, after probe
  logic [239:0] expect_words  [EXPECT_DEPTH];         // {3'b0, two_pass, mask, fail, last, data}

  string       test_name;
  string       next_test;               // run after this one, behind a reset
  int          seed;
  string       request_rule;
  logic        fixed_request;           // first group request at A+4, as releases 1.0 and 1.1 state
  real         period_ns;
  int          head_count [HEADS];
  int          command_count;
  int          expect_count;
  logic [31:0] case_flags;
  int          phase;

  wire hold_ready    = case_flags[0];
  wire random_ready  = case_flags[1];
  wire head_gaps     = case_flags[2];
  wire command_gaps  = case_flags[3];
  wire stall_pattern = case_flags[4];
  wire reset_test    = case_flags[5] && phase == 1;
  wire boundary_stall = case_flags[6];
  wire first_access  = case_flags[8];
  wire erased_figures = case_flags[9];
  wire timed_reset   = case_flags[10];

  // Slices are timed only where out_ready stays high and the heads have no gaps
  wire rate_check = hold_ready && !random_ready && !head_gaps && !stall_pattern && !boundary_stall;

  // BENCH STATE
  logic running;                        // drivers and checker active
  int   cycle;
  int   error_count;
  int   head_index [HEADS];             // beats accepted in this phase
  logic [HEADS-1:0] head_in_packet;
  int   head_quiet;                     // cycles since a head beat was offered
  int   pause_at [PROBE_DEPTH][HEADS];  // first beat held back until the probe slice appears, by probe
  int   pause_total;
  int   pause_next;                     // probe that the heads pause for
  int   latency_base;                   // first codeword of that probe's slice
  int   command_index;
  int   command_waits;                  // cycles with a command beat offered and cmd_ready low
  int   command_cycle;                  // cycle of the last command beat accepted
  int   probe_cycle;                    // cycle of the last latency probe's DECODE
  int   taken;                          // DECODEs taken, by the rules of the command stream
  int   expected_id;
  int   payload_left;
  int   received;                       // codewords accepted in this phase
  int   first_valid_cycle [EXPECT_DEPTH];
  int   accept_cycle      [EXPECT_DEPTH];
  int   probe_total;
  logic [4:0] probe_kind   [PROBE_DEPTH];  // {forced, two-pass, slice, close, latency}
  int   probe_accept [PROBE_DEPTH];
  int   probe_base   [PROBE_DEPTH];
  int   probe_erased [PROBE_DEPTH];
  int   slice_first_accept;           // first codeword of the slice being received
  int   timed_slices;
  int   longest_span [2];             // by pass count, first codeword to last

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic logic [31:0] seed_state(input int salt);
    logic [31:0] value;
    value = 32'h9E37_79B9 * (seed + 1) + 32'h85EB_CA6B * (salt + 1);
    if (value == 0)
      value = 32'h1;
    return next_random(next_random(value));
  endfunction

  function automatic void report_error(input string text);
    error_count++;
    if (error_count <= REPORT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
    if (error_count == REPORT_LIMIT)
      $display("ERROR further errors are counted, not printed");
    if (error_count >= ERROR_LIMIT) begin
      $display("BENCH FAIL: %0d errors", error_count);
      $finish;
    end
  endfunction

  task automatic stop_run(input string text);
    $display("ERROR cycle %0d: %s", cycle, text);
    $display("BENCH FAIL: %0d errors before the run stopped", error_count + 1);
    $finish;
  endtask

  // Every entry is filled with ones before the read, so a short or missing file
  // shows up as a reserved bit set.
  task automatic load_case(input string prefix);
    string folder;
    folder = {CASE_ROOT, test_name, "/", prefix};

    for (int i = 0; i < 8; i++)
      case_counts[i] = '1;
    $readmemh({folder, "counts.hex"}, case_counts);
    if (case_counts[7] !== 32'd0)
      stop_run({"cannot read ", folder, "counts.hex"});

    for (int p = 0; p < HEADS; p++) begin
      head_count[p] = case_counts[p];
      if (head_count[p] > HEAD_DEPTH)
        stop_run($sformatf("head %0d has %0d beats, the bench holds %0d", p, head_count[p], HEAD_DEPTH));
    end
    command_count = case_counts[4];
    expect_count  = case_counts[5];
    case_flags    = case_counts[6];
    if (command_count > COMMAND_DEPTH)
      stop_run($sformatf("%0d command beats, the bench holds %0d", command_count, COMMAND_DEPTH));
    if (expect_count > EXPECT_DEPTH)
      stop_run($sformatf("%0d codewords, the bench holds %0d", expect_count, EXPECT_DEPTH));

    for (int p = 0; p < HEADS; p++) begin
      for (int i = 0; i < head_count[p]; i++)
        head_beats[p * HEAD_DEPTH + i] = '1;
      if (head_count[p] > 0)
        $readmemh($sformatf("%shead%0d.hex", folder, p), head_beats, p * HEAD_DEPTH);
      for (int i = 0; i < head_count[p]; i++)
        if (head_beats[p * HEAD_DEPTH + i][35:33] !== 3'd0)
          stop_run($sformatf("%shead%0d.hex is unreadable or shorter than %0d beats", folder, p, head_count[p]));
    end

    for (int i = 0; i < command_count; i++)
      command_beats[i] = '1;
    if (command_count > 0)
      $readmemh({folder, "cmd.hex"}, command_beats);
    for (int i = 0; i < command_count; i++)
      if (command_beats[i] === '1)
        stop_run($sformatf("%scmd.hex is unreadable or shorter than %0d beats", folder, command_count));

    // Heads pause at the thresholds of each latency probe in turn, so that they are quiet when it is offered
    pause_total = 0;
    for (int i = 0; i < command_count; i++)
      if ((command_beats[i][96] || command_beats[i][102]) && pause_total < PROBE_DEPTH) begin
        for (int p = 0; p < HEADS; p++)
          pause_at[pause_total][p] = int'(command_beats[i][95 - 16 * p -: 16]);
        pause_total++;
      end

    for (int i = 0; i < expect_count; i++)
      expect_words[i] = '1;
    if (expect_count > 0)
      $readmemh({folder, "expect.hex"}, expect_words);
    for (int i = 0; i < expect_count; i++)
      if (expect_words[i][239:237] !== 3'd0)
        stop_run($sformatf("%sexpect.hex is unreadable or shorter than %0d codewords", folder, expect_count));

    $display("CASE %s%s: head beats %0d %0d %0d %0d, command beats %0d, codewords %0d, flags %h",
             folder, "counts.hex", head_count[0], head_count[1], head_count[2], head_count[3],
             command_count, expect_count, case_flags);
  endtask

  // CLOCK
  initial begin
    clk = 1'b0;
    #2;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // HEAD DRIVERS
  logic [31:0] head_random [HEADS];
  int          head_pause  [HEADS];

  always @(posedge clk) begin : head_drivers
    int          next_index;
    logic [35:0] beat;
    logic [31:0] random;
    logic        gap;

    for (int p = 0; p < HEADS; p++) begin
      if (!running) begin
        head_valid[p]     <= 1'b0;
        head_last[p]      <= 1'b0;
        head_data[p]      <= 32'd0;
        head_index[p]     <= 0;
        head_in_packet[p] <= 1'b0;
        head_random[p]    <= seed_state(p + 1);
        head_pause[p]     <= 0;
      end else begin
        next_index = head_index[p] + int'(head_take[p]);
        if (head_take[p])
          head_in_packet[p] <= !head_last[p];
        head_index[p] <= next_index;

        // Gaps are mostly single cycles, with an occasional longer pause. The
        // first beat of a phase never waits, so it is offered before ready rises.
        random = next_random(head_random[p]);
        head_random[p] <= random;
        gap = 1'b0;
        if (head_pause[p] > 0) begin
          gap = 1'b1;
          head_pause[p] <= head_pause[p] - 1;
        end else if (head_gaps && next_index > 0 && random[7:0] == 8'd0) begin
          gap = 1'b1;
          head_pause[p] <= 8 + int'(random[13:8]);
        end else if (head_gaps && next_index > 0 && random[17:16] == 2'd0) begin
          gap = 1'b1;
        end
        if (pause_next < pause_total && next_index >= pause_at[pause_next][p]
            && (latency_base < 0 || received + int'(out_take) <= latency_base))
          gap = 1'b1;

        if (head_valid[p] && !head_take[p]) begin
          // hold the offered beat
        end else if (next_index < head_count[p] && !gap) begin
          beat = head_beats[p * HEAD_DEPTH + next_index];
          head_valid[p] <= 1'b1;
          head_data[p]  <= beat[31:0];
          head_last[p]  <= beat[32];
        end else begin
          head_valid[p] <= 1'b0;
        end
      end
    end
  end

  // COMMAND DRIVER
  logic [31:0] command_random;

  always @(posedge clk) begin : command_driver
    int           next_index;
    int           next_taken;
    int           next_received;
    int           next_quiet;
    int           next_probe_cycle;
    logic [111:0] beat;
    logic [31:0]  random;
    logic [4:0]   kind;
    logic [3:0]   opcode;
    logic [3:0]   length;
    logic         is_taken;
    logic         ready_to_offer;

    if (!running) begin
      cmd_valid      <= 1'b0;
      cmd_data       <= 32'd0;
      command_index  <= 0;
      command_waits  <= 0;
      command_cycle  <= -2;
      probe_cycle    <= -1000;
      taken          <= 0;
      expected_id    <= 0;
      payload_left   <= 0;
      probe_total    <= 0;
      head_quiet     <= 0;
      latency_base   <= -1;
      pause_next     <= 0;
      command_random <= seed_state(11);
    end else begin
      next_index = command_index;
      next_taken = taken;
      next_probe_cycle = probe_cycle;
      next_quiet = (head_valid != '0) ? 0 : head_quiet + 1;
      head_quiet <= next_quiet;

      // The heads go on once the first codeword of the probe slice is taken
      if (latency_base >= 0 && received + int'(out_take) > latency_base) begin
        latency_base <= -1;
        pause_next   <= pause_next + 1;
      end

      // Command parser of the specification, to know which DECODEs make a slice
      if (command_take) begin
        beat     = command_beats[command_index];
        kind     = {beat[102], beat[99:96]};
        opcode   = beat[31:28];
        length   = beat[27:24];
        is_taken = 1'b0;
        next_index++;
        if (payload_left > 0) begin
          payload_left <= payload_left - 1;
        end else if (length != 4'd0) begin
          payload_left <= int'(length);
        end else if (opcode == 4'h2 && beat[3:0] == expected_id[3:0]) begin
          is_taken = 1'b1;
          next_taken++;
          expected_id <= (expected_id + 1) % 16;
        end

        if (beat[101] && cycle != command_cycle + 1)
          report_error($sformatf("command beat %0d was accepted %0d cycles after the beat before it, not in the next cycle",
                                 command_index, cycle - command_cycle));
        command_cycle <= cycle;
        if (beat[103] && cycle != probe_cycle + int'(beat[111:104]))
          report_error($sformatf("command beat %0d was accepted %0d cycles after the last latency probe, not %0d",
                                 command_index, cycle - probe_cycle, beat[111:104]));
        else if (beat[103])
          $display("TIMED command beat %0d (%h) accepted %0d cycles after the last latency probe",
                   command_index, beat[31:0], cycle - probe_cycle);

        if (kind != '0) begin
          if (!is_taken)
            report_error($sformatf("command beat %0d carries probe flags %h but is not a DECODE that is taken", command_index, kind));
          else if (probe_total >= PROBE_DEPTH)
            report_error("too many probes in one phase");
          else begin
            if (kind[0] || kind[4]) begin
              next_probe_cycle = cycle;
              if (latency_base < 0)
                latency_base <= COLUMNS * taken;
            end
            probe_kind[probe_total]   <= kind;
            probe_accept[probe_total] <= cycle;
            probe_base[probe_total]   <= COLUMNS * taken;
            probe_erased[probe_total] <= int'(beat[111:104]);
            probe_total               <= probe_total + 1;
          end
        end
      end
      command_index <= next_index;
      taken         <= next_taken;
      probe_cycle   <= next_probe_cycle;
      if (cmd_valid && !cmd_ready)
        command_waits <= command_waits + 1;

      random = next_random(command_random);
      command_random <= random;

      if (cmd_valid && !command_take) begin
        // hold the offered beat
      end else if (next_index < command_count) begin
        beat = command_beats[next_index];
        kind = {beat[102], beat[99:96]};
        ready_to_offer = 1'b1;
        for (int p = 0; p < HEADS; p++)
          if (head_index[p] + int'(head_take[p]) < int'(beat[95 - 16 * p -: 16]))
            ready_to_offer = 1'b0;

        // Probes, and beats marked to wait, go to an idle decoder and are never delayed by a gap.
        next_received = received + int'(out_take);
        if ((kind[0] || kind[2] || kind[3] || kind[4] || beat[100]) && next_received != COLUMNS * next_taken)
          ready_to_offer = 1'b0;
        if ((kind[0] || kind[4]) && next_quiet < QUIET_CYCLES)
          ready_to_offer = 1'b0;
        if (kind == '0 && !beat[100] && !beat[103] && command_gaps && random[1:0] == 2'd0)
          ready_to_offer = 1'b0;

        // A beat timed from a latency probe is offered so that it is taken in its cycle
        if (beat[103] && cycle + 1 < next_probe_cycle + int'(beat[111:104]))
          ready_to_offer = 1'b0;

        cmd_valid <= ready_to_offer;
        if (ready_to_offer)
          cmd_data <= beat[31:0];
      end else begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // OUTPUT MONITOR AND CHECKER
  logic [31:0] out_random;
  int          stall_left;
  int          stall_step;
  int          since_stall;
  logic        boundary_random;
  logic        head_seen;

  function automatic int stall_length(input int step);
    case (step / 4)
      0:       return 1;
      1:       return 3;
      default: return 20;
    endcase
  endfunction

  always @(posedge clk) begin : output_monitor
    int           next_received;
    int           wrong;
    int           span;
    logic [239:0] expected;
    logic [31:0]  random;
    string        text;

    if (!running) begin
      out_ready   <= 1'b1;
      received    <= 0;
      out_random  <= seed_state(21);
      stall_left  <= 0;
      stall_step  <= 0;
      since_stall <= 0;
      head_seen   <= 1'b0;
      boundary_random <= 1'b0;
      if (chained) begin
        timed_slices <= 0;
        longest_span <= '{-1, -1};
      end
    end else begin
      next_received = received;
      if (out_valid === 1'b1 && !head_seen && received < EXPECT_DEPTH)
        first_valid_cycle[received] = cycle;
      head_seen <= out_valid === 1'b1 && !out_take;

      if (out_valid === 1'b1 && taken == 0)
        report_error("out_valid before any DECODE was taken since reset");

      if (out_take) begin
        if (received >= expect_count) begin
          report_error($sformatf("extra codeword %0d, only %0d expected (data %h last %b fail %b)",
                                 received, expect_count, out_data, out_last, out_fail));
        end else begin
          expected = expect_words[received];
          text     = "";
          wrong    = 0;
          for (int k = 0; k < 26; k++)
            if (expected[210 + k] && out_data[8 * k +: 8] !== expected[8 * k +: 8]) begin
              wrong++;
              if (wrong <= 4)
                text = {text, $sformatf(" track %0d got %h expected %h,", k, out_data[8 * k +: 8], expected[8 * k +: 8])};
            end
          if (wrong > 4)
            text = {text, $sformatf(" %0d more tracks differ,", wrong - 4)};
          if (out_last !== expected[208])
            text = {text, $sformatf(" out_last got %b expected %b,", out_last, expected[208])};
          if (out_fail !== expected[209])
            text = {text, $sformatf(" out_fail got %b expected %b,", out_fail, expected[209])};
          if (text != "")
            report_error($sformatf("codeword %0d (slice %0d of the phase, column %0d) mismatch:%s",
                                   received, received / COLUMNS, received % COLUMNS, text));
          accept_cycle[received] = cycle;

          // Slice rate, one codeword per cycle and per pass
          if (received % COLUMNS == 0) begin
            slice_first_accept <= cycle;
          end else if (rate_check && received % COLUMNS == COLUMNS - 1) begin
            span = cycle - slice_first_accept;
            timed_slices <= timed_slices + 1;
            if (span > longest_span[expected[236]])
              longest_span[expected[236]] <= span;
            if (!expected[236] && span != COLUMNS - 1)
              report_error($sformatf("rate: slice %0d of the phase (one pass) took %0d cycles from its first codeword to its last, not %0d",
                                     received / COLUMNS, span, COLUMNS - 1));
            if (expected[236] && span > 2 * COLUMNS - 1)
              report_error($sformatf("rate: slice %0d of the phase (two passes) took %0d cycles from its first codeword to its last, more than %0d",
                                     received / COLUMNS, span, 2 * COLUMNS - 1));
            if (expected[236] && span < 2 * COLUMNS - 2)
              report_error($sformatf("rate: slice %0d of the phase (two passes) took %0d cycles from its first codeword to its last, faster than half rate",
                                     received / COLUMNS, span));
          end
        end
        next_received++;
      end
      received <= next_received;

      // Ready policy of the case, with the stall pattern and random ready taking turns by slice. Once the
      // reset is armed, ready stays low, so that a codeword waits at the port when the reset comes.
      random = next_random(out_random);
      out_random <= random;
      if (reset_test && armed_at >= 0) begin
        out_ready <= 1'b0;
      end else if (stall_pattern && !(random_ready && received / COLUMNS % 2 == 1)) begin
        if (stall_left > 0) begin
          out_ready  <= 1'b0;
          stall_left <= stall_left - 1;
        end else if (out_take && since_stall >= 8 && next_received % 4 == stall_step % 4) begin
          out_ready   <= 1'b0;
          stall_left  <= stall_length(stall_step) - 1;
          stall_step  <= (stall_step + 1) % 12;
          since_stall <= 0;
        end else begin
          out_ready <= 1'b1;
          if (out_take)
            since_stall <= since_stall + 1;
        end
      end else if (boundary_stall) begin
        // Low for 12 cycles after column 505, then random up to column 8 of the next slice
        if (out_take && received % COLUMNS == COLUMNS - 7) begin
          out_ready       <= 1'b0;
          stall_left      <= 11;
          boundary_random <= 1'b1;
        end else if (stall_left > 0) begin
          out_ready  <= 1'b0;
          stall_left <= stall_left - 1;
        end else if (boundary_random && !(out_take && received % COLUMNS == 8) && next_received < expect_count) begin
          out_ready <= random[20];
        end else begin
          out_ready       <= 1'b1;
          boundary_random <= 1'b0;
        end
      end else if (random_ready && !hold_ready) begin
        if (stall_left > 0) begin
          out_ready  <= 1'b0;
          stall_left <= stall_left - 1;
        end else if (random[9:0] < 10'd6) begin
          out_ready  <= 1'b0;
          stall_left <= 4 + int'(random[14:10]);
        end else begin
          out_ready <= random[18:16] < 3'd5;
        end
      end else begin
        out_ready <= 1'b1;
      end
    end
  end

  // PROTOCOL CHECKS
  logic         reset_seen;
  int           release_edges;
  logic [HEADS:0] ready_seen;           // {cmd, heads} high since release
  logic         last_rst_n;
  logic         last_waiting;
  logic [209:0] last_output;

  always @(posedge clk) begin : protocol_check
    if (!rst_n) begin
      // The first edge of the power-up reset is not judged. In a gate-level
      // run from a random start, a register whose clear pin is low from time
      // zero sees no falling edge and clears only at that edge.
      if (reset_seen) begin
        if (head_ready !== '0)
          report_error($sformatf("head ready %b while rst_n is low", head_ready));
        if (cmd_ready !== 1'b0)
          report_error("cmd_ready not low while rst_n is low");
        if (out_valid !== 1'b0)
          report_error("out_valid not low while rst_n is low");
      end
      reset_seen    <= 1'b1;
      release_edges <= 0;
      ready_seen    <= '0;
    end else if (reset_seen) begin
      if ($isunknown({out_valid, out_last, out_fail, cmd_ready, head_ready}))
        report_error($sformatf("unknown control output: out_valid %b out_last %b out_fail %b cmd_ready %b head ready %b",
                               out_valid, out_last, out_fail, cmd_ready, head_ready));

      // In a case that offers a beat on every input port before the release, each port must take that beat
      // in the first cycle in which its ready is high. The consumer's out_ready is high from the release.
      if (first_access && release_edges <= READY_CYCLES) begin
        for (int p = 0; p < HEADS; p++)
          if (head_ready[p] === 1'b1 && !ready_seen[p]) begin
            if (head_valid[p] !== 1'b1)
              report_error($sformatf("head %0d: no beat offered in the first cycle of ready after reset", p));
            else
              $display("FIRST head %0d beat taken %0d cycles after reset release", p, release_edges);
          end
        if (cmd_ready === 1'b1 && !ready_seen[HEADS]) begin
          if (cmd_valid !== 1'b1)
            report_error("cmd: no beat offered in the first cycle of ready after reset");
          else
            $display("FIRST cmd beat taken %0d cycles after reset release", release_edges);
        end
        if (release_edges == 0 && out_ready !== 1'b1)
          report_error("out_ready not high in the first cycle after reset release");
      end

      // Ready must rise within READY_CYCLES of the release, seen one edge later
      if (release_edges <= READY_CYCLES) begin
        if (ready_seen != '1 && ({cmd_ready, head_ready} | ready_seen) == '1)
          $display("READY every input port ready %0d cycles after reset release", release_edges);
        if (release_edges == READY_CYCLES && ({cmd_ready, head_ready} | ready_seen) != '1)
          report_error($sformatf("ready not high within %0d cycles of reset release (cmd, heads %b)",
                                 READY_CYCLES, {cmd_ready, head_ready} | ready_seen));
        release_edges <= release_edges + 1;
        ready_seen    <= ready_seen | {cmd_ready, head_ready};
      end

      // A codeword once offered stays until it is taken
      if (last_rst_n && last_waiting) begin
        if (out_valid !== 1'b1)
          report_error("out_valid dropped before out_ready");
        else if ({out_fail, out_last, out_data} !== last_output)
          report_error("out_data, out_last or out_fail changed before out_ready");
      end
    end
    last_rst_n   <= rst_n;
    last_waiting <= out_valid === 1'b1 && out_ready !== 1'b1;
    last_output  <= {out_fail, out_last, out_data};
  end

  // FIGURES
  // Worst values of the test over its phases, -1 where none was measured
  int worst_latency;
  int worst_close;
  int worst_slice;
  int worst_two_pass;
  int worst_forced_latency;
  int worst_forced_slice;
  int erased_latency [ERASED_LIMIT + 1];  // by erased tracks

  // First group request after a DECODE on an idle decoder with the heads quiet
  function automatic int request_cycles(input int erased);
    if (fixed_request)
      return 4;
    if (erased <= 3)
      return 11 + erased;
    if (erased <= 6)
      return erased * erased + erased + 1;
    return 17;
  endfunction

  task automatic clear_figures();
    worst_latency        = -1;
    worst_close          = -1;
    worst_slice          = -1;
    worst_two_pass       = -1;
    worst_forced_latency = -1;
    worst_forced_slice   = -1;
    for (int e = 0; e <= ERASED_LIMIT; e++)
      erased_latency[e] = -1;
  endtask

  // A phase cut by its reset skips the probes whose slices it did not receive in full
  task automatic measure_probes(input logic cut);
    int first;
    int last;
    int latency;
    int erased;
    int idle_latency;
    int close_raw;
    logic one_pass;

    idle_latency = -1;
    close_raw    = -1;
    for (int i = 0; i < probe_total; i++) begin
      if (probe_base[i] + COLUMNS > received) begin
        if (!cut)
          report_error($sformatf("probe %0d: its slice was not received in full", i));
        continue;
      end
      first    = first_valid_cycle[probe_base[i]] - probe_accept[i];
      last     = accept_cycle[probe_base[i] + COLUMNS - 1] - probe_accept[i];
      erased   = probe_erased[i] > ERASED_LIMIT ? ERASED_LIMIT : probe_erased[i];
      latency  = first - request_cycles(erased);
      one_pass = !expect_words[probe_base[i]][236];
      if (probe_kind[i][0] || probe_kind[i][4])
        $display("PROBE %0d slice %0d of the phase, %0d erased tracks, %0s pass: first codeword %0d cycles after DECODE, last %0d, latency %0d",
                 i, probe_base[i] / COLUMNS, probe_erased[i], one_pass ? "one" : "two", first, last, latency);
      else
        $display("PROBE %0d slice %0d of the phase, %0s pass: first codeword %0d cycles after DECODE, last %0d",
                 i, probe_base[i] / COLUMNS, one_pass ? "one" : "two", first, last);

      // Latency from the stated cycle of the first group request
      if (probe_kind[i][0]) begin
        if (latency > worst_latency)
          worst_latency = latency;
        if (latency > erased_latency[erased])
          erased_latency[erased] = latency;
        if (erased == 0 && latency > idle_latency)
          idle_latency = latency;
      end
      if (probe_kind[i][4]) begin
        if (latency > worst_forced_latency)
          worst_forced_latency = latency;
        if (last > worst_forced_slice)
          worst_forced_slice = last;
      end
      if ((probe_kind[i][0] || probe_kind[i][4]) && latency > LATENCY_BOUND)
        report_error($sformatf("probe %0d (slice %0d of the phase, %0d erased tracks): first codeword %0d cycles after DECODE, %0d after the first group request, over the bound of %0d",
                               i, probe_base[i] / COLUMNS, erased, first, latency, LATENCY_BOUND));

      // Slice time
      if (probe_kind[i][1] && first > close_raw)
        close_raw = first;
      if (probe_kind[i][2] && last > worst_slice)
        worst_slice = last;
      if (probe_kind[i][3] && last > worst_two_pass)
        worst_two_pass = last;
      if ((probe_kind[i][0] || probe_kind[i][2] || probe_kind[i][4]) && one_pass && last > SLICE_BOUND)
        report_error($sformatf("the one-pass slice of probe %0d (slice %0d of the phase) took %0d cycles, over the bound of %0d",
                               i, probe_base[i] / COLUMNS, last, SLICE_BOUND));
      if (probe_kind[i][3] && last < 2 * COLUMNS)
        report_error($sformatf("the two-pass slice of probe %0d took %0d cycles, less than the %0d of half rate",
                               i, last, 2 * COLUMNS));
    end

    // The close is measured against the first codeword of a slice with no erased track
    if (close_raw >= 0) begin
      if (idle_latency < 0)
        report_error("close probe without a latency probe with no erased track in the same phase");
      else if (close_raw - idle_latency > worst_close)
        worst_close = close_raw - idle_latency;
    end
  endtask

  task automatic print_figures();
    if (worst_slice >= 0)
      $display("FIGURE slice_cycles %0d", worst_slice);
    if (worst_latency >= 0)
      $display("FIGURE latency_cycles %0d", worst_latency);
    if (worst_close >= 0)
      $display("FIGURE close_cycles %0d", worst_close);
    if (worst_two_pass >= 0)
      $display("FIGURE two_pass_cycles %0d", worst_two_pass);

    // Forced data tracks, one pass
    if (worst_forced_latency >= 0)
      $display("FIGURE forced_latency_cycles %0d", worst_forced_latency);
    if (worst_forced_slice >= 0)
      $display("FIGURE forced_slice_cycles %0d", worst_forced_slice);

    if (erased_figures)
      for (int e = 0; e <= ERASED_LIMIT; e++)
        if (erased_latency[e] >= 0)
          $display("FIGURE latency_cycles_e%0d %0d", e, erased_latency[e]);
  endtask

  // SEQUENCE
  typedef enum logic [2:0] {
    HOLD_RESET,
    LEAVE_TEST,
    START_DRIVERS,
    RUN,
    DRAIN
  } stage_t;

  stage_t stage;
  int     stage_cycles;
  logic   reload;                       // second phase of the reset test
  logic   chained;                      // next test loads at the end of this reset
  int     last_progress;
  int     phase_start;
  int     phase_budget;
  int     armed_at;

  function automatic int cycle_budget();
    int longest;
    longest = 0;
    for (int p = 0; p < HEADS; p++)
      if (head_count[p] > longest)
        longest = head_count[p];
    return 20000 + 4 * longest + 4 * expect_count + 64 * command_count;
  endfunction

  task automatic report_test();
    if (taken * COLUMNS != expect_count)
      report_error($sformatf("the case expects %0d codewords but its commands take %0d DECODEs", expect_count, taken));
    measure_probes(1'b0);
    print_figures();
    if (timed_slices == 0)
      $display("RATE no slice timed in this run");
    else
      $display("RATE %0d slices timed, longest from first to last codeword %0d cycles in one pass, %0d in two (-1 for none)",
               timed_slices, longest_span[0], longest_span[1]);
    $display("COMMAND %0d cycles with a beat offered and cmd_ready low", command_waits);
    $display("CHECKED %0d codewords, %0d command beats, head beats %0d %0d %0d %0d, %0d cycles",
             received, command_index, head_index[0], head_index[1], head_index[2], head_index[3], cycle);
  endtask

  task automatic finish_run();
    report_test();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

  // After the first reset every DUT input changes at a clock edge from an always
  // block. A suspended initial block is not used for this, because Verilator can
  // show its nonblocking updates to other processes at the same edge.
  always @(posedge clk) begin : sequencer
    int  next_received;
    logic all_sent;

    next_received = received + int'(out_take);
    if (head_take != '0 || command_take || out_take)
      last_progress <= cycle;

    case (stage)
      HOLD_RESET: begin
        stage_cycles <= stage_cycles + 1;
        if (stage_cycles == RESET_CYCLES) begin
          if (reload) begin
            phase = 2;
            load_case("after_");
          end else if (chained) begin
            phase = 1;
            load_case("");
            chained <= 1'b0;
          end
          if (test_mode) begin
            rst_n <= 1'b1;
            stage <= LEAVE_TEST;
          end else begin
            running <= 1'b1;
            stage   <= START_DRIVERS;
          end
          stage_cycles <= 0;
        end
      end

      // After a reset in test mode the design is put into functional operation
      // before any traffic, once the synchronizers have released.
      LEAVE_TEST: begin
        stage_cycles <= stage_cycles + 1;
        if (stage_cycles == TEST_CYCLES) begin
          test_mode    <= 1'b0;
          running      <= 1'b1;
          stage        <= START_DRIVERS;
          stage_cycles <= 0;
        end
      end

      // Drivers start during reset, so the first beats are held before ready rises.
      START_DRIVERS: begin
        stage_cycles <= stage_cycles + 1;
        if (stage_cycles == 1) begin
          rst_n         <= 1'b1;
          stage         <= RUN;
          phase_start   <= cycle;
          phase_budget  <= cycle_budget();
          last_progress <= cycle;
          armed_at      <= -1;
        end
      end

      RUN: begin
        // Watchdog
        if (cycle - last_progress > STALL_CYCLES || cycle - phase_start > phase_budget)
          stop_run($sformatf("watchdog, %s: head beats %0d/%0d %0d/%0d %0d/%0d %0d/%0d, command beats %0d/%0d, codewords %0d/%0d",
                             (cycle - last_progress > STALL_CYCLES) ? "no transfer for a long time" : "cycle budget spent",
                             head_index[0], head_count[0], head_index[1], head_count[1],
                             head_index[2], head_count[2], head_index[3], head_count[3],
                             command_index, command_count, received, expect_count));

        all_sent = command_index == command_count;
        for (int p = 0; p < HEADS; p++)
          if (head_index[p] != head_count[p])
            all_sent = 1'b0;

        // Reset in mid-traffic, then the second phase from scratch. It comes when every head is in mid-packet,
        // a command beat waits at cmd_* and a codeword waits at out_*.
        if (reset_test && !timed_reset && armed_at < 0 && next_received >= int'(case_flags[31:16]))
          armed_at <= cycle;
        if (reset_test && armed_at >= 0 && cycle - armed_at >= ARM_CYCLES)
          stop_run($sformatf("no cycle with traffic on every port within %0d cycles of the reset point: heads in mid-packet %b, cmd_valid %b cmd_ready %b, out_valid %b",
                             ARM_CYCLES, head_in_packet, cmd_valid, cmd_ready, out_valid));
        if (reset_test && armed_at >= 0 && head_in_packet == '1 && cmd_valid && !cmd_ready
            && out_valid === 1'b1 && !out_ready) begin
          $display("RESET at cycle %0d after %0d codewords, heads in mid-packet %b, command beat %h and a codeword waiting",
                   cycle, next_received, head_in_packet, cmd_data);
          measure_probes(1'b1);
          rst_n        <= 1'b0;
          running      <= 1'b0;
          reload       <= 1'b1;
          stage        <= HOLD_RESET;
          stage_cycles <= 0;
        end else if (reset_test && timed_reset && command_index == command_count
                     && cycle == command_cycle + int'(case_flags[31:16])) begin
          // Timed reset, here while the last slice waits for its first group request
          $display("RESET at cycle %0d, %0d cycles after the last command beat, after %0d codewords",
                   cycle, cycle - command_cycle, next_received);
          measure_probes(1'b1);
          rst_n        <= 1'b0;
          running      <= 1'b0;
          reload       <= 1'b1;
          stage        <= HOLD_RESET;
          stage_cycles <= 0;
        end else if (armed_at < 0 && all_sent && received == expect_count) begin
          if (reset_test)
            stop_run("phase one ended before its reset point");
          stage        <= DRAIN;
          stage_cycles <= 0;
        end
      end

      DRAIN: begin
        stage_cycles <= stage_cycles + 1;
        if (out_valid === 1'b1)
          report_error($sformatf("out_valid after the last of %0d codewords", expect_count));
        if (stage_cycles == DRAIN_CYCLES && next_test != "") begin
          report_test();
          clear_figures();
          test_name = next_test;
          next_test = "";
          $display("RUN test %s after a reset", test_name);
          rst_n        <= 1'b0;
          running      <= 1'b0;
          reload       <= 1'b0;
          chained      <= 1'b1;
          stage        <= HOLD_RESET;
          stage_cycles <= 0;
        end else if (stage_cycles == DRAIN_CYCLES) begin
          finish_run();
        end
      end
    endcase
  end

  initial begin
    rst_n          = 1'b1;
    running        = 1'b0;
    stage          = HOLD_RESET;
    stage_cycles   = 0;
    reload         = 1'b0;
    chained        = 1'b0;
    cycle          = 0;
    error_count    = 0;
    phase          = 1;
    case_flags     = '0;
    head_valid     = '0;
    head_last      = '0;
    cmd_valid      = 1'b0;
    cmd_data       = 32'd0;
    out_ready      = 1'b1;
    reset_seen     = 1'b0;
    release_edges  = 0;
    ready_seen     = '0;
    last_rst_n     = 1'b0;
    last_waiting   = 1'b0;
    last_output    = '0;
    head_seen      = 1'b0;
    received       = 0;
    taken          = 0;
    command_index  = 0;
    probe_total    = 0;
    slice_first_accept = 0;
    timed_slices   = 0;
    longest_span   = '{-1, -1};
    armed_at       = -1;
    latency_base   = -1;
    pause_total    = 0;
    pause_next     = 0;
    probe_cycle    = -1000;
    last_progress  = 0;
    phase_start    = 0;
    phase_budget   = 0;
    for (int p = 0; p < HEADS; p++) begin
      head_data[p]  = 32'd0;
      head_index[p] = 0;
    end
    clear_figures();

    if (!$value$plusargs("test=%s", test_name))
      stop_run("no +test=NAME given");
    if (!$value$plusargs("then=%s", next_test))
      next_test = "";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.333;

    // The latency of a bench for releases 1.0 and 1.1 counts from A+4, the request cycle that they state
    fixed_request = 1'b0;
    if ($value$plusargs("request=%s", request_rule)) begin
      if (request_rule != "fixed")
        stop_run({"+request= takes fixed, not ", request_rule});
      fixed_request = 1'b1;
    end else begin
      request_rule = "by erased tracks";
    end
    $display("RUN test %s seed %0d period %0.3f ns, first group request %s", test_name, seed, period_ns, request_rule);
    load_case("");

    // Reset is asserted between edges, as the specification allows, and
    // released by the sequencer. A case may ask for the first reset in test
    // mode, where it comes straight from rst_n.
    // Simulation models an asynchronous clear by the fall of its input, so a
    // register whose clear net is low from time zero keeps its random start
    // value until the first clock edge (a gate-level reset synchronizer that
    // starts at 0 never passes the fall on to the partitions). test_mode is
    // therefore high while rst_n falls, so that the fall reaches every clear
    // through the reset bypass, and takes the case's value before the first
    // clock edge.
    test_mode = 1'b1;
    #1 rst_n = 1'b0;
    #1 test_mode = case_flags[7];
  end

endmodule
