// Merge control of one head, which keeps the quality table and the slice buffers and commits blocks.
module merge_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] head_data,
  input  logic        head_valid,
  input  logic        head_last,
  output logic        head_ready,

  output logic        commit_valid,
  output logic        commit_buffer,
  output logic [2:0]  commit_track,
  output logic [5:0]  commit_pair,
  output logic [31:0] commit_data_bank0, // word for the bank-0 macro of the buffer
  output logic [31:0] commit_data_bank1, // word for the bank-1 macro of the buffer

  input  logic        close_valid,
  input  logic [3:0]  close_slice,
  output logic        close_done,
  output logic [7:0]  close_erasures,
  output logic        close_buffer,

  input  logic        release_valid,
  input  logic        release_buffer
);

  localparam logic [1:0] FREE     = 2'd0;
  localparam logic [1:0] OPEN     = 2'd1;
  localparam logic [1:0] SEALED   = 2'd2;
  localparam logic [1:0] DECODING = 2'd3;

  // BLOCK RECEIVER
  logic             beat_taken;
  logic             header_taken;
  logic [3:0]       header_slice;
  logic [2:0]       header_track;
  logic [2:0]       header_block;
  logic [5:0]       header_count;
  logic             header_flag;
  logic             packet_done;
  logic             packet_good;
  logic [15:0]      stage_load;
  logic [15:0][31:0] stage_words;

  assign beat_taken = head_valid & head_ready;

  block_receiver u_receiver (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .beat_data    (head_data),
    .beat_taken   (beat_taken),
    .beat_last    (head_last),
    .header_taken (header_taken),
    .header_slice (header_slice),
    .header_track (header_track),
    .header_block (header_block),
    .header_count (header_count),
    .header_flag  (header_flag),
    .packet_done  (packet_done),
    .packet_good  (packet_good),
    .stage_load   (stage_load),
    .stage_words  (stage_words)
  );

  // REGISTERS
  logic              running_q;           // low in reset, so the head sees no ready
  logic              pending_q;           // block in staging waits for its slice to open
  logic              receiving_q;
  logic              header_blocked_q;    // header came after the close request of its slice
  logic              header_stale_q;      // stale when its header came
  logic              quality_accept_q;

  logic [3:0]        newest_q;
  logic [1:0][1:0]   buffer_state_q;
  logic [1:0][3:0]   buffer_slice_q;
  logic [1:0][7:0]   buffer_erasures_q;

  logic [63:0]       present_q;
  logic [63:0]       good_q;
  logic [63:0]       written;             // table entry to write, one cycle after the decision
  logic              written_any;
  logic              table_clear_q;
  logic [63:0][5:0]  count_q;

  logic              commit_active_q;
  logic [2:0]        commit_index_q;
  logic              commit_buffer_q;
  logic [2:0]        commit_track_q;
  logic [2:0]        commit_block_q;
  logic [3:0]        commit_slice_q;
  logic              commit_out_valid_q;  // commit port register
  logic              commit_out_buffer_q;
  logic [2:0]        commit_out_track_q;
  logic [5:0]        commit_out_pair_q;
  logic [31:0]       commit_out_bank0_q;
  logic [31:0]       commit_out_bank1_q;
  logic              commit_out_clk;

  logic              close_done_q;
  logic [7:0]        close_erasures_q;
  logic              close_buffer_q;

  assign head_ready = running_q & ~pending_q;

  // QUALITY LOOKUP
  logic [5:0]  entry_index;
  logic [63:0] entry_select;
  logic        kept_present;
  logic        kept_good;
  logic [5:0]  kept_count;
  logic        copy_better;

  // The table entry is read in the cycle after the header and compared in the next, well before the CRC beat.
  assign entry_index  = {header_track, header_block};
  assign entry_select = 64'd1 << entry_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      kept_present <= 1'b0;
      kept_good    <= 1'b0;
      kept_count   <= 6'd0;
    end else begin
      kept_present <= present_q[entry_index];
      kept_good    <= good_q[entry_index];
      kept_count   <= count_q[entry_index];
    end
  end

  assign copy_better  = ~kept_present | (~header_flag & (~kept_good | (header_count < kept_count)));

  // BUFFER STATUS
  logic       open_found;
  logic       open_buffer;
  logic       free_found;
  logic       free_buffer;
  logic [3:0] successor;
  logic [7:0] table_erasures;

  assign open_found  = (buffer_state_q[0] == OPEN) | (buffer_state_q[1] == OPEN);
  assign open_buffer = (buffer_state_q[1] == OPEN);
  assign free_found  = (buffer_state_q[0] == FREE) | (buffer_state_q[1] == FREE);
  assign free_buffer = (buffer_state_q[0] != FREE);
  assign successor   = newest_q + 4'd1;

  for (genvar track = 0; track < 8; track++) begin : g_erasure
    assign table_erasures[track] = ~&good_q[8*track +: 8];
  end

  // BLOCK DECISION
  logic [3:0] block_distance;
  logic       block_valid;
  logic       block_current;
  logic       block_next;
  logic       block_ahead;
  logic       merge_current;
  logic       open_next;
  logic       start_pending;
  logic       pending_step;
  logic       pending_merge;

  logic [3:0] header_distance;

  assign header_distance = head_data[3:0] - newest_q;
  assign block_distance  = header_slice - newest_q;
  assign block_valid    = packet_done & packet_good & ~header_blocked_q & ~header_stale_q;
  assign block_current  = (block_distance == 4'd0);
  assign block_next     = (block_distance == 4'd1);
  assign block_ahead    = ~block_distance[3] & ~block_current;

  assign merge_current = block_valid & block_current & open_found & quality_accept_q;
  assign open_next     = block_valid & block_next & free_found;
  assign start_pending = block_valid & block_ahead & ~(block_next & free_found);

  // A waiting block opens one slice per cycle while a buffer is free.
  assign pending_step  = pending_q & free_found;
  assign pending_merge = pending_step & (successor == header_slice);

  // CLOSE DECISION
  logic [3:0] close_distance;
  logic       close_ahead;
  logic [1:0] held;
  logic       held_found;
  logic       held_buffer;
  logic [7:0] held_erasures;
  logic       close_wait;
  logic       close_enable;
  logic       close_held;
  logic       close_step;
  logic       close_final;
  logic       close_stray;
  logic       close_finish;

  assign close_distance = close_slice - newest_q;
  assign close_ahead    = ~close_distance[3] & (close_distance != 4'd0);

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_held
    assign held[buffer] = ((buffer_state_q[buffer] == OPEN) | (buffer_state_q[buffer] == SEALED))
                        & (buffer_slice_q[buffer] == close_slice);
  end

  assign held_found    = |held;
  assign held_buffer   = held[1];
  assign held_erasures = (buffer_state_q[held_buffer] == OPEN) ? table_erasures : buffer_erasures_q[held_buffer];

  assign close_wait = (((receiving_q & ~header_blocked_q & ~header_stale_q) | pending_q) & (header_slice == close_slice))
                    | ((commit_active_q | commit_out_valid_q) & (commit_slice_q == close_slice));

  // Close yields to a block decision or an opening step in the same cycle, so one action changes the buffers.
  // A close also waits out the cycle in which a merge writes the table, since a step may seal that slice.
  assign close_enable = close_valid & ~close_done_q & ~close_wait & ~packet_done & ~pending_step & ~written_any;
  assign close_held   = close_enable & held_found;
  assign close_step   = close_enable & ~held_found & close_ahead & free_found;
  assign close_final  = close_step & (successor == close_slice);
  assign close_stray  = close_enable & ~held_found & ~close_ahead;
  assign close_finish = close_held | close_final | close_stray;

  // SLICE ADVANCE
  logic       advance;
  logic [1:0] claim_state;
  logic       merge;
  logic       table_clear;
  logic       merge_buffer;

  assign advance      = open_next | pending_step | close_step;
  assign merge        = merge_current | open_next | pending_merge;
  assign table_clear  = open_next | pending_merge;
  assign merge_buffer = merge_current ? open_buffer : free_buffer;

  always_comb begin
    if (table_clear)
      claim_state = OPEN;
    else if (close_final)
      claim_state = DECODING;
    else
      claim_state = SEALED;
  end

  // BLOCK TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q        <= 1'b0;
      pending_q        <= 1'b0;
      receiving_q      <= 1'b0;
      header_blocked_q <= 1'b0;
      header_stale_q   <= 1'b0;
      quality_accept_q <= 1'b0;
    end else begin
      running_q        <= 1'b1;
      quality_accept_q <= copy_better;

      if (start_pending)
        pending_q <= 1'b1;
      else if (pending_merge)
        pending_q <= 1'b0;

      if (packet_done)
        receiving_q <= 1'b0;
      else if (header_taken)
        receiving_q <= 1'b1;

      if (header_taken)
        header_blocked_q <= close_valid & (close_slice == head_data[3:0]);

      // A close may move the newest id before the CRC beat, and an old id judged then could look ahead.
      if (header_taken)
        header_stale_q <= header_distance[3] | ((header_distance == 4'd0) & ~open_found);
    end
  end

  // BUFFER STATES
  logic [1:0][1:0] buffer_state_next;
  logic [1:0][3:0] buffer_slice_next;
  logic [1:0][7:0] buffer_erasures_next;

  always_comb begin
    buffer_state_next    = buffer_state_q;
    buffer_slice_next    = buffer_slice_q;
    buffer_erasures_next = buffer_erasures_q;

    if (advance) begin
      if (open_found) begin
        buffer_state_next[open_buffer]    = SEALED;
        buffer_erasures_next[open_buffer] = table_erasures;
      end
      buffer_state_next[free_buffer]    = claim_state;
      buffer_slice_next[free_buffer]    = successor;
      buffer_erasures_next[free_buffer] = 8'hFF;
    end

    if (close_held)
      buffer_state_next[held_buffer] = DECODING;

    if (release_valid && buffer_state_q[release_buffer] == DECODING)
      buffer_state_next[release_buffer] = FREE;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      newest_q          <= 4'd15;
      buffer_state_q    <= '0;
      buffer_slice_q    <= '0;
      buffer_erasures_q <= '0;
    end else begin
      if (advance)
        newest_q <= successor;
      buffer_state_q    <= buffer_state_next;
      buffer_slice_q    <= buffer_slice_next;
      buffer_erasures_q <= buffer_erasures_next;
    end
  end

  // QUALITY TABLE
  // The table is written in the cycle after the decision, to keep the CRC beat's path short. Nothing reads it
  // in that cycle: the next header's lookup comes later, and a close of the slice waits for the commit.
  logic [63:0] present_next;
  logic [63:0] good_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written       <= '0;
      written_any   <= 1'b0;
      table_clear_q <= 1'b0;
    end else begin
      written       <= merge ? entry_select : 64'd0;
      written_any   <= merge;
      table_clear_q <= table_clear;
    end
  end

  assign present_next = (table_clear_q ? 64'd0 : present_q) | written;
  assign good_next    = ((table_clear_q ? 64'd0 : good_q) & ~written) | (header_flag ? 64'd0 : written);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      present_q <= '0;
      good_q    <= '0;
    end else begin
      present_q <= present_next;
      good_q    <= good_next;
    end
  end

  for (genvar entry = 0; entry < 64; entry++) begin : g_count
    logic       count_clk;
    logic [5:0] count_word;

    clock_gate u_count_gate (
      .clk         (clk),
      .enable      (written[entry]),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk)
      count_word <= header_count;

    assign count_q[entry] = count_word;
  end

  // COMMIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      commit_active_q <= 1'b0;
      commit_index_q  <= 3'd0;
      commit_buffer_q <= 1'b0;
      commit_track_q  <= 3'd0;
      commit_block_q  <= 3'd0;
      commit_slice_q  <= 4'd0;
    end else if (merge) begin
      commit_active_q <= 1'b1;
      commit_index_q  <= 3'd0;
      commit_buffer_q <= merge_buffer;
      commit_track_q  <= header_track;
      commit_block_q  <= header_block;
      commit_slice_q  <= header_slice;
    end else if (commit_active_q) begin
      commit_index_q <= commit_index_q + 3'd1;
      if (commit_index_q == 3'd7)
        commit_active_q <= 1'b0;
    end
  end

  // The commit port is registered here, beside the staging buffer, since the macros' data registers stand
  // across the partition. The staging words are still read in the same cycles as before.
  // Word w of track t goes to bank (t+w)%2 (slice_memory), so the even word of a pair goes to bank t[0]. The
  // words are sorted by bank here, ahead of the port register, so that the macros' data registers load straight
  // from these registers: in run p13 the bank select at the far macro pair (commit_track[0], 64 mux selects about
  // 800 um from the band) was the partition's worst setup path.

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      commit_out_valid_q <= 1'b0;
    else
      commit_out_valid_q <= commit_active_q;
  end

  clock_gate u_commit_gate (
    .clk         (clk),
    .enable      (commit_active_q),
    .test_enable (scan_en),
    .gated_clk   (commit_out_clk)
  );

  always_ff @(posedge commit_out_clk) begin
    commit_out_buffer_q <= commit_buffer_q;
    commit_out_track_q  <= commit_track_q;
    commit_out_pair_q   <= {commit_block_q, commit_index_q};
    commit_out_bank0_q  <= commit_track_q[0] ? stage_words[{commit_index_q, 1'b1}]
                                             : stage_words[{commit_index_q, 1'b0}];
    commit_out_bank1_q  <= commit_track_q[0] ? stage_words[{commit_index_q, 1'b0}]
                                             : stage_words[{commit_index_q, 1'b1}];
  end

  assign commit_valid     = commit_out_valid_q;
  assign commit_buffer    = commit_out_buffer_q;
  assign commit_track     = commit_out_track_q;
  assign commit_pair      = commit_out_pair_q;
  assign commit_data_bank0 = commit_out_bank0_q;
  assign commit_data_bank1 = commit_out_bank1_q;

  // CLOSE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_done_q     <= 1'b0;
      close_erasures_q <= 8'd0;
      close_buffer_q   <= 1'b0;
    end else begin
      close_done_q <= close_finish;
      if (close_finish) begin
        close_erasures_q <= close_held ? held_erasures : 8'hFF;
        close_buffer_q   <= close_held ? held_buffer : free_buffer;
      end
    end
  end

  assign close_done     = close_done_q;
  assign close_erasures = close_erasures_q;
  assign close_buffer   = close_buffer_q;

  // ORDERING CHECKS
  // A staging word is never loaded while the commit has still to read it, and commits never overlap.
  for (genvar word = 0; word < 16; word++) begin : g_order
    assert property (@(posedge clk) disable iff (!rst_n)
      !(stage_load[word] && commit_active_q && ({1'b0, commit_index_q} < 4'(word / 2))));
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(merge && commit_active_q));

endmodule
