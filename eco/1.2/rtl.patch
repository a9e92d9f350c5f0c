diff -ru a/rtl/codeword_pipeline.sv b/rtl/codeword_pipeline.sv
--- a/rtl/codeword_pipeline.sv
+++ b/rtl/codeword_pipeline.sv
@@ -20,6 +20,8 @@
   output logic         column3_ready,
 
   input  logic         slice_start,
+  input  logic         slice_take,
+  output logic         solve_near,
   input  logic [2:0]   slice_lanes,
   input  logic [31:0]  slice_mask,
   output logic         slice_drained,
@@ -132,8 +134,10 @@
     .rst_n         (rst_n),
     .scan_en       (scan_en),
     .map_valid     (map_land),
+    .slice_take    (slice_take),
     .erasure_map   (masked_map),
     .solved        (solved),
+    .solve_near    (solve_near),
     .fail          (fail),
     .data_erasures (data_erasures),
     .row_tracks    (row_tracks),
@@ -210,6 +214,79 @@
     end
   end
 
+  // FIRST COLUMN WAIT
+  // The first column of a slice may wait one cycle at most in the syndrome register for solved while the pipeline
+  // advances, since its group request waits for solve_near.
+  logic       first_expected;    // map landed, first column not yet in the syndrome register
+  logic       first_held;        // the syndrome register holds the first column of the slice
+  logic [1:0] first_waits;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      first_expected <= 1'b0;
+      first_held     <= 1'b0;
+      first_waits    <= '0;
+    end else begin
+      if (map_land)
+        first_expected <= 1'b1;
+      else if (column_land)
+        first_expected <= 1'b0;
+
+      if (front_enable)
+        first_held <= column_land && first_expected;
+
+      if (front_enable && column_land)
+        first_waits <= '0;
+      else if (first_held && advance && !solved && first_waits != 2'd3)
+        first_waits <= first_waits + 2'd1;
+    end
+  end
+
+  assert property (@(posedge clk) disable iff (!rst_n) first_waits <= 2'd1);
+
+  // STATED REQUEST CYCLE
+  // For a map that lands seven cycles after its DECODE is taken, the cycle in which group 0 must stand at the
+  // request stations, counted from the landing. The top's assertion compares the stations with it.
+  logic [3:0] take_age;
+  logic [5:0] map_tracks;
+  logic [5:0] stated_offset;
+  logic       stated_pending;
+  logic [5:0] stated_left;
+
+  always_comb begin
+    map_tracks = '0;
+    for (int t = 0; t < 32; t++)
+      map_tracks = map_tracks + 6'(masked_map[t]);
+    if (map_tracks <= 6'd3)
+      stated_offset = map_tracks + 6'd2;
+    else if (map_tracks <= 6'd6)
+      stated_offset = map_tracks * map_tracks + map_tracks - 6'd8;
+    else
+      stated_offset = 6'd8;
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      take_age       <= '1;
+      stated_pending <= 1'b0;
+      stated_left    <= '0;
+    end else begin
+      if (slice_take)
+        take_age <= 4'd1;
+      else if (take_age != '1)
+        take_age <= take_age + 4'd1;
+
+      if (map_land && take_age == 4'd7) begin
+        stated_pending <= 1'b1;
+        stated_left    <= stated_offset - 6'd1;
+      end else if (stated_pending) begin
+        stated_left <= stated_left - 6'd1;
+        if (stated_left == '0)
+          stated_pending <= 1'b0;
+      end
+    end
+  end
+
   // SYNDROME REGISTER
   logic [5:0][7:0] syndromes_next;
   logic [207:0]    syndrome_data;
diff -ru a/rtl/erasure_solver.sv b/rtl/erasure_solver.sv
--- a/rtl/erasure_solver.sv
+++ b/rtl/erasure_solver.sv
@@ -7,15 +7,18 @@
   input  logic                  scan_en,
 
   input  logic                  map_valid,       // taken while idle or done
+  input  logic                  slice_take,      // a DECODE was taken, its map is still to land
   input  logic [31:0]           erasure_map,     // bit t set when track t is erased
 
   output logic                  solved,          // results final, held until the next map
+  output logic                  solve_near,      // results final within NEAR_CYCLES, for the slice in decode
   output logic                  fail,            // more than six erased tracks
   output logic [2:0]            data_erasures,   // rows 0 to data_erasures-1 are data tracks
   output logic [5:0][4:0]       row_tracks,      // erased track of each row, increasing, 31 when unused
   output logic [5:0][5:0][7:0]  coefficients     // [i][j] weight of S_j in the value of row i
 );
 
+  localparam int               NEAR_CYCLES = 13;  // group request to its first column in the syndrome register
   localparam logic [255:0][7:0] INVERSES = inverse_table();
   localparam logic [31:0][7:0]  LOCATORS = locator_table();
 
@@ -288,6 +291,52 @@
   always_ff @(posedge inverse_clock)
     pivot_inverse <= INVERSES[pivot_entry];
 
+  // SOLVE NEAR
+  // From the end of extraction the schedule is fixed by the track count, so a counter loaded there reaches zero in
+  // the cycle that solved rises. During extraction the count is not known yet, except once the map is used up with
+  // at most three tracks, whose solve ends within NEAR_CYCLES. A failed map is done at once, and its count, which
+  // takes six tracks, runs out unused.
+  logic [5:0] solve_left;
+  logic [5:0] solve_length;
+  logic       map_current;      // the landed map belongs to the slice in decode
+
+  always_comb begin
+    case (erased_next)
+      3'd2:    solve_length = 6'd4;
+      3'd3:    solve_length = 6'd9;
+      3'd4:    solve_length = 6'd17;
+      3'd5:    solve_length = 6'd27;
+      3'd6:    solve_length = 6'd39;
+      default: solve_length = 6'd0;
+    endcase
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      solve_left  <= '0;
+      map_current <= 1'b0;
+    end else begin
+      if (extract && extract_count == 3'd5)
+        solve_left <= solve_length;
+      else if (solve_left != '0)
+        solve_left <= solve_left - 6'd1;
+
+      if (slice_take)
+        map_current <= 1'b0;
+      else if (map_take)
+        map_current <= 1'b1;
+    end
+  end
+
+  assign solve_near = map_current && (solved || (extract ? (!found && erased_count <= 3'd3)
+                                                        : (solve_left <= 6'(NEAR_CYCLES))));
+
+  assert property (@(posedge clk) disable iff (!rst_n)
+    !(phase == PHASE_BUILD || phase == PHASE_SOLVE) || solve_left != '0);
+
+  assert property (@(posedge clk) disable iff (!rst_n)
+    !solved || fail_flag || solve_left == '0);
+
   // RESULTS
   assign solved        = (phase == PHASE_DONE);
   assign fail          = fail_flag;
diff -ru a/rtl/slice_sequencer.sv b/rtl/slice_sequencer.sv
--- a/rtl/slice_sequencer.sv
+++ b/rtl/slice_sequencer.sv
@@ -15,6 +15,8 @@
   input  logic [3:0]  request_ready,
 
   output logic        slice_start,
+  output logic        slice_take,       // DECODE taken in this cycle
+  input  logic        solve_near,       // the solve of the landed map ends within the column path
   output logic [2:0]  slice_lanes,
   output logic [31:0] slice_mask,
   input  logic        slice_drained
@@ -32,11 +34,19 @@
   logic       room;
   logic       take;
 
+  // FIRST GROUP
+  // Group 0 waits for solve_near, so that its first column reaches the syndrome register no earlier than the
+  // solve's results. The wait acts as a lack of room, which leaves IDLE and the later groups as they were.
+  (* keep *) logic group_wait;
+
+  assign group_wait = (state == READ) && (group == 7'd0) && !solve_near;
+
   // REQUEST
   // Requests go out only when every station has room, so the four partitions see the same sequence.
-  assign room         = &request_ready;
+  assign room         = &request_ready & !group_wait;
   assign decode_ready = (state == IDLE) & room;
   assign take         = decode_valid & decode_ready;
+  assign slice_take   = take;
 
   assign request_valid = take | ((state == READ) & room);
 
diff -ru a/rtl/warbler_rru.sv b/rtl/warbler_rru.sv
--- a/rtl/warbler_rru.sv
+++ b/rtl/warbler_rru.sv
@@ -157,6 +157,8 @@
   logic [2:0] decode_lanes;
   logic       decode_ready;
   logic       slice_start;
+  logic       slice_take;
+  logic       solve_near;
   logic [2:0] slice_lanes;
   logic [31:0] decode_mask;
   logic [31:0] slice_mask;
@@ -564,6 +566,8 @@
     .request_valid (request_valid),
     .request_ready (request_ready),
     .slice_start   (slice_start),
+    .slice_take    (slice_take),
+    .solve_near    (solve_near),
     .slice_lanes   (slice_lanes),
     .slice_mask    (slice_mask),
     .slice_drained (slice_drained)
@@ -589,6 +593,8 @@
     .column3_valid (column_valid[3]),
     .column3_ready (column_ready[3]),
     .slice_start   (slice_start),
+    .slice_take    (slice_take),
+    .solve_near    (solve_near),
     .slice_lanes   (slice_lanes),
     .slice_mask    (slice_mask),
     .slice_drained (slice_drained),
@@ -603,10 +609,12 @@
   assign scan_out[19:16] = 4'd0;
 
   // TIMING OF A SLICE
-  // Both checks look back to a DECODE that the parser takes, accepted at cmd_* while both command
+  // The checks look back to a DECODE that the parser takes, accepted at cmd_* while both command
   // stations, the place and the sequencer were free, with the spine out of reset since. Its close
-  // request must stand at the outputs of all four request stations three cycles later, and the
-  // request for group 0 four cycles later.
+  // request must stand at the outputs of all four request stations three cycles later. When a map
+  // lands seven cycles after its DECODE is taken, nine after the acceptance, as it does with no block
+  // in progress on any head, the request for group 0 stands there in the cycle that the erased track
+  // count gives, and not before.
   assert property (@(posedge clk)
     test_mode
     || !reset_n || !$past(reset_n, 1) || !$past(reset_n, 2)
@@ -617,14 +625,56 @@
        && {station_request_data[3], station_request_data[2], station_request_data[1], station_request_data[0]}
           == {4{1'b1, $past(cmd_data[3:0], 3), 7'd0}});
 
+  logic [3:0] stated_slice;
+
+  always_ff @(posedge clk)
+    if (decode_valid && decode_ready)
+      stated_slice <= decode_slice;
+
   assert property (@(posedge clk)
-    test_mode
-    || !reset_n || !$past(reset_n, 1) || !$past(reset_n, 2) || !$past(reset_n, 3)
-    || !$past(cmd_valid && cmd_ready && cmd_data[31:24] == 8'h20
-              && cmd_data[3:0] == u_command_parser.expected_slice && u_command_parser.payload_count == 4'd0
-              && !east_command_valid && !command_valid && !decode_valid && decode_ready, 4)
-    || station_request_valid == 4'hF
-       && {station_request_data[3], station_request_data[2], station_request_data[1], station_request_data[0]}
-          == {4{1'b0, $past(cmd_data[3:0], 4), 7'd0}});
+    test_mode || !reset_n || !u_codeword_pipeline.stated_pending
+    || (u_codeword_pipeline.stated_left == '0
+        ? station_request_valid == 4'hF
+          && {station_request_data[3], station_request_data[2], station_request_data[1], station_request_data[0]}
+             == {4{1'b0, stated_slice, 7'd0}}
+        : !(station_request_valid[0] && station_request_data[0] == {1'b0, stated_slice, 7'd0})));
+
+  // FIRST CODEWORD
+  // With out_ready high from the first group request of a slice on, its first codeword must be on the output
+  // within 20 cycles of the request standing at the stations.
+  logic       first_request;
+  logic [8:0] slice_codewords;     // codewords of the slice taken at the output
+  logic       first_pending;
+  logic       first_ready;         // out_ready high since the request
+  logic [4:0] first_age;
+
+  assign first_request = request_valid && !request_data[11] && request_data[6:0] == 7'd0;
+
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      slice_codewords <= '0;
+      first_pending   <= 1'b0;
+      first_ready     <= 1'b0;
+      first_age       <= '0;
+    end else begin
+      if (out_valid && out_ready)
+        slice_codewords <= slice_codewords + 9'd1;
+
+      if (first_request) begin
+        first_pending <= 1'b1;
+        first_ready   <= 1'b1;
+        first_age     <= '0;
+      end else if (first_pending) begin
+        if (out_valid && slice_codewords == '0)
+          first_pending <= 1'b0;
+        first_ready <= first_ready && out_ready;
+        if (first_age != '1)
+          first_age <= first_age + 5'd1;
+      end
+    end
+  end
+
+  assert property (@(posedge clk)
+    test_mode || !reset_n || !(first_pending && first_ready && first_age > 5'd20));
 
 endmodule
