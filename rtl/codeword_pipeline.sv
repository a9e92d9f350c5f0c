// Spine decode pipeline from the column landing to the output station.
module codeword_pipeline #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [64:0]  column0_data,     // P0, tracks 0 to 7
  input  logic         column0_valid,
  output logic         column0_ready,
  input  logic [64:0]  column1_data,     // P1, tracks 8 to 15
  input  logic         column1_valid,
  output logic         column1_ready,
  input  logic [64:0]  column2_data,     // P2, tracks 16 to 23
  input  logic         column2_valid,
  output logic         column2_ready,
  input  logic [64:0]  column3_data,     // P3, tracks 24 to 31
  input  logic         column3_valid,
  output logic         column3_ready,

  input  logic         slice_start,
  input  logic         slice_take,
  output logic         solve_near,
  input  logic [2:0]   slice_lanes,
  input  logic [31:0]  slice_mask,
  output logic         slice_drained,

  output logic [207:0] out_data,
  output logic         out_valid,
  output logic         out_last,
  output logic         out_fail,
  input  logic         out_ready
);

  // LANDING
  logic [3:0][64:0] landed_data;
  logic [3:0]       landed_valid;
  logic             landing_pop;

  skid_buffer #(.WIDTH(65)) u_landing0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   (column0_data),
    .in_valid  (column0_valid),
    .in_ready  (column0_ready),
    .out_data  (landed_data[0]),
    .out_valid (landed_valid[0]),
    .out_ready (landing_pop)
  );

  skid_buffer #(.WIDTH(65)) u_landing1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   (column1_data),
    .in_valid  (column1_valid),
    .in_ready  (column1_ready),
    .out_data  (landed_data[1]),
    .out_valid (landed_valid[1]),
    .out_ready (landing_pop)
  );

  skid_buffer #(.WIDTH(65)) u_landing2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   (column2_data),
    .in_valid  (column2_valid),
    .in_ready  (column2_ready),
    .out_data  (landed_data[2]),
    .out_valid (landed_valid[2]),
    .out_ready (landing_pop)
  );

  skid_buffer #(.WIDTH(65)) u_landing3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   (column3_data),
    .in_valid  (column3_valid),
    .in_ready  (column3_ready),
    .out_data  (landed_data[3]),
    .out_valid (landed_valid[3]),
    .out_ready (landing_pop)
  );

  logic [255:0] landed_codeword;
  logic [31:0]  landed_map;
  logic         landing_full;
  logic         landing_status;

  assign landed_codeword = {landed_data[3][63:0], landed_data[2][63:0], landed_data[1][63:0], landed_data[0][63:0]};
  assign landed_map      = {landed_data[3][7:0], landed_data[2][7:0], landed_data[1][7:0], landed_data[0][7:0]};
  assign landing_full    = &landed_valid;
  assign landing_status  = landed_data[0][64];

  // MASK AT THE LANDING
  // Loaded like lanes_pending, so an early slice_start cannot change the mask of a map not yet landed.
  logic [31:0] mask_pending;
  logic [31:0] masked_map;

  for (genvar h = 0; h < 4; h++) begin : g_mask
    logic mask_clock;

    clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (slice_start),
      .test_enable (scan_en),
      .gated_clk   (mask_clock)
    );

    always_ff @(posedge mask_clock or negedge rst_n) begin
      if (!rst_n)
        mask_pending[8*h +: 8] <= 8'h00;
      else
        mask_pending[8*h +: 8] <= slice_mask[8*h +: 8];
    end
  end

  assign masked_map = landed_map | mask_pending;

  // SOLVER
  logic                 map_land;
  logic                 solved;
  logic                 fail;
  logic [2:0]           data_erasures;
  logic [5:0][4:0]      row_tracks;
  logic [5:0][5:0][7:0] coefficients;

  erasure_solver u_solver (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .map_valid     (map_land),
    .slice_take    (slice_take),
    .erasure_map   (masked_map),
    .solved        (solved),
    .solve_near    (solve_near),
    .fail          (fail),
    .data_erasures (data_erasures),
    .row_tracks    (row_tracks),
    .coefficients  (coefficients)
  );

  // PIPELINE CONTROL
  // Every stage moves on advance, the registered ready of the output station.
  // A codeword waits in the syndrome register until the coefficients are
  // final, and stays there for both passes of a two-pass slice.
  logic       advance;
  logic       slice_open;        // map landed, last codeword not yet in the output station
  logic [2:0] lanes_pending;
  logic [2:0] lanes_active;
  logic [8:0] codeword_count;
  logic       syndrome_valid;
  logic       lanes_valid;       // lanes register holds a complete codeword
  logic       second_pass;
  logic       two_pass;
  logic       lanes_take;
  logic       syndrome_release;
  logic       front_enable;
  logic       column_land;
  logic       output_push;
  logic       codeword_last;

  assign two_pass         = !fail && (data_erasures > lanes_active);
  assign lanes_take       = advance && syndrome_valid && solved;
  assign syndrome_release = lanes_take && (!two_pass || second_pass);
  assign front_enable     = advance && (!syndrome_valid || syndrome_release);

  // The next map lands only after the open slice has drained, so the solver
  // results stay fixed while any codeword of that slice is in the pipeline.
  assign map_land     = landing_full && landing_status && !slice_open;
  assign column_land  = landing_full && !landing_status && front_enable;
  assign landing_pop  = map_land || column_land;

  assign output_push   = advance && lanes_valid;
  assign codeword_last = (codeword_count == 9'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_pending  <= 3'(LANES);
      lanes_active   <= 3'(LANES);
      slice_open     <= 1'b0;
      codeword_count <= '0;
      slice_drained  <= 1'b0;
      syndrome_valid <= 1'b0;
      lanes_valid    <= 1'b0;
      second_pass    <= 1'b0;
    end else begin
      // The lanes in use apply from the next map on, so an early slice_start
      // cannot change the slice still in the pipeline.
      if (slice_start)
        lanes_pending <= slice_lanes;
      if (map_land)
        lanes_active <= lanes_pending;

      if (map_land)
        slice_open <= 1'b1;
      else if (output_push && codeword_last)
        slice_open <= 1'b0;

      if (output_push)
        codeword_count <= codeword_count + 9'd1;
      slice_drained <= output_push && codeword_last;

      if (front_enable)
        syndrome_valid <= column_land;
      if (advance)
        lanes_valid <= syndrome_release;
      if (lanes_take)
        second_pass <= two_pass && !second_pass;
    end
  end

  // FIRST COLUMN WAIT
  // The first column of a slice may wait one cycle at most in the syndrome register for solved while the pipeline
  // advances, since its group request waits for solve_near.
  logic       first_expected;    // map landed, first column not yet in the syndrome register
  logic       first_held;        // the syndrome register holds the first column of the slice
  logic [1:0] first_waits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_expected <= 1'b0;
      first_held     <= 1'b0;
      first_waits    <= '0;
    end else begin
      if (map_land)
        first_expected <= 1'b1;
      else if (column_land)
        first_expected <= 1'b0;

      if (front_enable)
        first_held <= column_land && first_expected;

      if (front_enable && column_land)
        first_waits <= '0;
      else if (first_held && advance && !solved && first_waits != 2'd3)
        first_waits <= first_waits + 2'd1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) first_waits <= 2'd1);

  // STATED REQUEST CYCLE
  // For a map that lands seven cycles after its DECODE is taken, the cycle in which group 0 must stand at the
  // request stations, counted from the landing. The top's assertion compares the stations with it.
  logic [3:0] take_age;
  logic [5:0] map_tracks;
  logic [5:0] stated_offset;
  logic       stated_pending;
  logic [5:0] stated_left;

  always_comb begin
    map_tracks = '0;
    for (int t = 0; t < 32; t++)
      map_tracks = map_tracks + 6'(masked_map[t]);
    if (map_tracks <= 6'd3)
      stated_offset = map_tracks + 6'd2;
    else if (map_tracks <= 6'd6)
      stated_offset = map_tracks * map_tracks + map_tracks - 6'd8;
    else
      stated_offset = 6'd8;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      take_age       <= '1;
      stated_pending <= 1'b0;
      stated_left    <= '0;
    end else begin
      if (slice_take)
        take_age <= 4'd1;
      else if (take_age != '1)
        take_age <= take_age + 4'd1;

      if (map_land && take_age == 4'd7) begin
        stated_pending <= 1'b1;
        stated_left    <= stated_offset - 6'd1;
      end else if (stated_pending) begin
        stated_left <= stated_left - 6'd1;
        if (stated_left == '0)
          stated_pending <= 1'b0;
      end
    end
  end

  // SYNDROME REGISTER
  logic [5:0][7:0] syndromes_next;
  logic [207:0]    syndrome_data;
  logic [5:0][7:0] syndrome_values;
  logic            syndrome_clock;

  syndrome_unit u_syndromes (
    .codeword  (landed_codeword),
    .syndromes (syndromes_next)
  );

  clock_gate u_syndrome_gate (
    .clk         (clk),
    .enable      (column_land),
    .test_enable (scan_en),
    .gated_clk   (syndrome_clock)
  );

  always_ff @(posedge syndrome_clock) begin
    syndrome_data   <= landed_codeword[207:0];
    syndrome_values <= syndromes_next;
  end

  // LANES
  // A second pass serves the slots from lanes_active on. It needs at most
  // three lanes, since at most six tracks are filled and at least three lanes
  // are in use.
  logic [5:0][7:0] lane_values;

  for (genvar l = 0; l < 6; l++) begin : g_lane
    if (l < LANES) begin : g_used
      logic [5:0][7:0] lane_coefficients;

      always_comb begin
        lane_coefficients = coefficients[l];
        if (l < 3 && second_pass)
          for (int s = 3; s < 6; s++)
            if (int'(lanes_active) + l == s)
              lane_coefficients = coefficients[s];
      end

      erasure_lane u_lane (
        .coefficients (lane_coefficients),
        .syndromes    (syndrome_values),
        .value        (lane_values[l])
      );
    end else begin : g_unused
      assign lane_values[l] = 8'h00;
    end
  end

  // LANES REGISTER
  // Slot s holds the value of the s-th erased data track. The first pass
  // fills slots below lanes_active, the second pass the rest.
  logic [207:0]    lanes_data;
  logic [7:0]      slot_values [6];
  logic [5:0][7:0] slot_next;
  logic [5:0]      slot_write;
  logic            lanes_clock;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      slot_next[s] = lane_values[s];
      if (second_pass)
        for (int l = 0; l < 3; l++)
          if (int'(lanes_active) + l == s)
            slot_next[s] = lane_values[l];
      if (second_pass)
        slot_write[s] = lanes_take && (3'(s) >= lanes_active);
      else
        slot_write[s] = lanes_take && (3'(s) < lanes_active);
    end
  end

  clock_gate u_lanes_gate (
    .clk         (clk),
    .enable      (lanes_take && !second_pass),
    .test_enable (scan_en),
    .gated_clk   (lanes_clock)
  );

  always_ff @(posedge lanes_clock)
    lanes_data <= syndrome_data;

  for (genvar s = 0; s < 6; s++) begin : g_slot
    logic       slot_clock;
    logic [7:0] slot_value;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_write[s]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    always_ff @(posedge slot_clock)
      slot_value <= slot_next[s];

    assign slot_values[s] = slot_value;
  end

  // CORRECTION
  // Slot s holds track s or a later one. A failed slice is not corrected.
  logic [5:0]       slot_used;
  logic [25:0][7:0] correction;
  logic [207:0]     corrected;

  always_comb begin
    for (int s = 0; s < 6; s++)
      slot_used[s] = !fail && (3'(s) < data_erasures);
    for (int k = 0; k < 26; k++) begin
      correction[k] = 8'h00;
      for (int s = 0; s < 6; s++)
        if (k >= s)
          correction[k] = correction[k] | (slot_values[s] & {8{slot_used[s] && row_tracks[s] == 5'(k)}});
    end
  end

  assign corrected = lanes_data ^ correction;

  // OUTPUT STATION
  // Its first entry is the correction register.
  skid_buffer #(.WIDTH(210)) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   ({fail, codeword_last, corrected}),
    .in_valid  (lanes_valid),
    .in_ready  (advance),
    .out_data  ({out_fail, out_last, out_data}),
    .out_valid (out_valid),
    .out_ready (out_ready)
  );

endmodule
