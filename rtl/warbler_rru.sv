// Warbler-RRU top: spine logic and the four head channel partitions.
module warbler_rru #(
  parameter int LANES = 3
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [31:0]  head0_data,
  input  logic         head0_valid,
  input  logic         head0_last,
  output logic         head0_ready,
  input  logic [31:0]  head1_data,
  input  logic         head1_valid,
  input  logic         head1_last,
  output logic         head1_ready,
  input  logic [31:0]  head2_data,
  input  logic         head2_valid,
  input  logic         head2_last,
  output logic         head2_ready,
  input  logic [31:0]  head3_data,
  input  logic         head3_valid,
  input  logic         head3_last,
  output logic         head3_ready,

  input  logic [31:0]  cmd_data,
  input  logic         cmd_valid,
  output logic         cmd_ready,

  output logic [207:0] out_data,
  output logic         out_valid,
  output logic         out_last,
  output logic         out_fail,
  input  logic         out_ready,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [19:0]  scan_in,
  output logic [19:0]  scan_out
);

  // RESET
  logic synchronized_reset_n;
  logic reset_n;

  reset_sync u_reset_sync (
    .clk     (clk),
    .rst_n   (rst_n),
    .reset_n (synchronized_reset_n)
  );

  // The synchronizer flops are on the scan chains, so test mode takes the pin directly.
  assign reset_n = test_mode ? rst_n : synchronized_reset_n;

  // HEAD LANES
  logic [31:0] west_lane_data [3];    // u_channel0 to u_channel1, heads 1 to 3
  logic [2:0]  west_lane_valid;
  logic [2:0]  west_lane_last;
  logic [2:0]  west_lane_ready;

  logic [31:0] spine_lane_data [2];        // u_channel1 to the spine, heads 2 and 3
  logic [1:0]  spine_lane_last;
  logic [1:0]  spine_lane_in_valid;
  logic [1:0]  spine_lane_in_ready;
  logic [32:0] spine_lane_out_data [2];   // spine to u_channel2
  logic [1:0]  spine_lane_out_valid;
  logic [1:0]  spine_lane_out_ready;

  logic [31:0] east_lane_data;    // u_channel2 to u_channel3, head 3
  logic        east_lane_valid;
  logic        east_lane_last;
  logic        east_lane_ready;

  for (genvar lane = 0; lane < 2; lane++) begin : g_spine_lane
    skid_buffer #(
      .WIDTH (33)
    ) u_station (
      .clk       (clk),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .in_data   ({spine_lane_last[lane], spine_lane_data[lane]}),
      .in_valid  (spine_lane_in_valid[lane]),
      .in_ready  (spine_lane_in_ready[lane]),
      .out_data  (spine_lane_out_data[lane]),
      .out_valid (spine_lane_out_valid[lane]),
      .out_ready (spine_lane_out_ready[lane])
    );
  end

  // REQUESTS
  logic [11:0] request_data;
  logic        request_valid;
  logic [3:0]  request_ready;    // index is the partition served

  logic [11:0] station_request_data [4];
  logic [3:0]  station_request_valid;
  logic [3:0]  station_request_ready;

  logic [11:0] west_request_data;    // u_channel1 to u_channel0
  logic        west_request_valid;
  logic        west_request_ready;
  logic [11:0] east_request_data;    // u_channel2 to u_channel3
  logic        east_request_valid;
  logic        east_request_ready;

  for (genvar partition = 0; partition < 4; partition++) begin : g_request
    skid_buffer #(
      .WIDTH (12)
    ) u_station (
      .clk       (clk),
      .rst_n     (reset_n),
      .scan_en   (scan_en),
      .in_data   (request_data),
      .in_valid  (request_valid),
      .in_ready  (request_ready[partition]),
      .out_data  (station_request_data[partition]),
      .out_valid (station_request_valid[partition]),
      .out_ready (station_request_ready[partition])
    );
  end

  // COLUMNS
  logic [64:0] column_data [4];    // index is the partition that read the column
  logic [3:0]  column_valid;
  logic [3:0]  column_ready;

  logic [64:0] west_column_data;    // u_channel0 to u_channel1
  logic        west_column_valid;
  logic        west_column_ready;
  logic [64:0] east_column_data;    // u_channel3 to u_channel2
  logic        east_column_valid;
  logic        east_column_ready;

  // OUTPUT STREAM
  logic [207:0] codeword_data;
  logic         codeword_valid;
  logic         codeword_last;
  logic         codeword_fail;
  logic         codeword_ready;

  logic [207:0] east_out_data;    // u_channel2 to u_channel3
  logic         east_out_valid;
  logic         east_out_last;
  logic         east_out_fail;
  logic         east_out_ready;

  // COMMAND STREAM
  logic [31:0] east_command_data;    // u_channel3 to u_channel2
  logic        east_command_valid;
  logic        east_command_ready;
  logic [31:0] command_data;         // u_channel2 to the parser
  logic        command_valid;
  logic        command_ready;

  // SLICE CONTROL
  logic       decode_valid;
  logic [3:0] decode_slice;
  logic [2:0] decode_lanes;
  logic       decode_ready;
  logic       slice_start;
  logic       slice_take;
  logic       solve_near;
  logic [2:0] slice_lanes;
  logic [31:0] decode_mask;
  logic [31:0] slice_mask;
  logic       slice_drained;

  // WEST OUTER PARTITION
  head_channel u_channel0 (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[3:0]),
    .scan_out               (scan_out[3:0]),
    .place_east             (1'b0),

    .outer_head_in0_data    (head0_data),
    .outer_head_in0_valid   (head0_valid),
    .outer_head_in0_last    (head0_last),
    .outer_head_in0_ready   (head0_ready),
    .outer_head_in1_data    (head1_data),
    .outer_head_in1_valid   (head1_valid),
    .outer_head_in1_last    (head1_last),
    .outer_head_in1_ready   (head1_ready),
    .outer_head_in2_data    (head2_data),
    .outer_head_in2_valid   (head2_valid),
    .outer_head_in2_last    (head2_last),
    .outer_head_in2_ready   (head2_ready),
    .outer_head_in3_data    (head3_data),
    .outer_head_in3_valid   (head3_valid),
    .outer_head_in3_last    (head3_last),
    .outer_head_in3_ready   (head3_ready),

    .inner_head_out0_data   (west_lane_data[0]),
    .inner_head_out0_valid  (west_lane_valid[0]),
    .inner_head_out0_last   (west_lane_last[0]),
    .inner_head_out0_ready  (west_lane_ready[0]),
    .inner_head_out1_data   (west_lane_data[1]),
    .inner_head_out1_valid  (west_lane_valid[1]),
    .inner_head_out1_last   (west_lane_last[1]),
    .inner_head_out1_ready  (west_lane_ready[1]),
    .inner_head_out2_data   (west_lane_data[2]),
    .inner_head_out2_valid  (west_lane_valid[2]),
    .inner_head_out2_last   (west_lane_last[2]),
    .inner_head_out2_ready  (west_lane_ready[2]),

    .inner_head_in0_data    (32'd0),
    .inner_head_in0_valid   (1'b0),
    .inner_head_in0_last    (1'b0),
    .inner_head_in0_ready   (),
    .inner_head_in1_data    (32'd0),
    .inner_head_in1_valid   (1'b0),
    .inner_head_in1_last    (1'b0),
    .inner_head_in1_ready   (),

    .outer_head_out0_data   (),
    .outer_head_out0_valid  (),
    .outer_head_out0_last   (),
    .outer_head_out0_ready  (1'b1),

    .inner_req_data         (west_request_data),
    .inner_req_valid        (west_request_valid),
    .inner_req_ready        (west_request_ready),
    .inner_reqft_data       (12'd0),
    .inner_reqft_valid      (1'b0),
    .inner_reqft_ready      (),
    .outer_req_data         (),
    .outer_req_valid        (),
    .outer_req_ready        (1'b1),

    .inner_col_data         (west_column_data),
    .inner_col_valid        (west_column_valid),
    .inner_col_ready        (west_column_ready),
    .inner_colft_data       (),
    .inner_colft_valid      (),
    .inner_colft_ready      (1'b1),
    .outer_colft_data       (65'd0),
    .outer_colft_valid      (1'b0),
    .outer_colft_ready      (),

    .inner_out_data         (208'd0),
    .inner_out_valid        (1'b0),
    .inner_out_last         (1'b0),
    .inner_out_fail         (1'b0),
    .inner_out_ready        (),
    .outer_out_data         (),
    .outer_out_valid        (),
    .outer_out_last         (),
    .outer_out_fail         (),
    .outer_out_ready        (1'b1),

    .outer_cmd_data         (32'd0),
    .outer_cmd_valid        (1'b0),
    .outer_cmd_ready        (),
    .inner_cmd_data         (),
    .inner_cmd_valid        (),
    .inner_cmd_ready        (1'b1)
  );

  // WEST INNER PARTITION
  head_channel u_channel1 (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[7:4]),
    .scan_out               (scan_out[7:4]),
    .place_east             (1'b0),

    .outer_head_in0_data    (west_lane_data[0]),
    .outer_head_in0_valid   (west_lane_valid[0]),
    .outer_head_in0_last    (west_lane_last[0]),
    .outer_head_in0_ready   (west_lane_ready[0]),
    .outer_head_in1_data    (west_lane_data[1]),
    .outer_head_in1_valid   (west_lane_valid[1]),
    .outer_head_in1_last    (west_lane_last[1]),
    .outer_head_in1_ready   (west_lane_ready[1]),
    .outer_head_in2_data    (west_lane_data[2]),
    .outer_head_in2_valid   (west_lane_valid[2]),
    .outer_head_in2_last    (west_lane_last[2]),
    .outer_head_in2_ready   (west_lane_ready[2]),
    .outer_head_in3_data    (32'd0),
    .outer_head_in3_valid   (1'b0),
    .outer_head_in3_last    (1'b0),
    .outer_head_in3_ready   (),

    .inner_head_out0_data   (spine_lane_data[0]),
    .inner_head_out0_valid  (spine_lane_in_valid[0]),
    .inner_head_out0_last   (spine_lane_last[0]),
    .inner_head_out0_ready  (spine_lane_in_ready[0]),
    .inner_head_out1_data   (spine_lane_data[1]),
    .inner_head_out1_valid  (spine_lane_in_valid[1]),
    .inner_head_out1_last   (spine_lane_last[1]),
    .inner_head_out1_ready  (spine_lane_in_ready[1]),
    .inner_head_out2_data   (),
    .inner_head_out2_valid  (),
    .inner_head_out2_last   (),
    .inner_head_out2_ready  (1'b1),

    .inner_head_in0_data    (32'd0),
    .inner_head_in0_valid   (1'b0),
    .inner_head_in0_last    (1'b0),
    .inner_head_in0_ready   (),
    .inner_head_in1_data    (32'd0),
    .inner_head_in1_valid   (1'b0),
    .inner_head_in1_last    (1'b0),
    .inner_head_in1_ready   (),

    .outer_head_out0_data   (),
    .outer_head_out0_valid  (),
    .outer_head_out0_last   (),
    .outer_head_out0_ready  (1'b1),

    .inner_req_data         (station_request_data[1]),
    .inner_req_valid        (station_request_valid[1]),
    .inner_req_ready        (station_request_ready[1]),
    .inner_reqft_data       (station_request_data[0]),
    .inner_reqft_valid      (station_request_valid[0]),
    .inner_reqft_ready      (station_request_ready[0]),
    .outer_req_data         (west_request_data),
    .outer_req_valid        (west_request_valid),
    .outer_req_ready        (west_request_ready),

    .inner_col_data         (column_data[1]),
    .inner_col_valid        (column_valid[1]),
    .inner_col_ready        (column_ready[1]),
    .inner_colft_data       (column_data[0]),
    .inner_colft_valid      (column_valid[0]),
    .inner_colft_ready      (column_ready[0]),
    .outer_colft_data       (west_column_data),
    .outer_colft_valid      (west_column_valid),
    .outer_colft_ready      (west_column_ready),

    .inner_out_data         (208'd0),
    .inner_out_valid        (1'b0),
    .inner_out_last         (1'b0),
    .inner_out_fail         (1'b0),
    .inner_out_ready        (),
    .outer_out_data         (),
    .outer_out_valid        (),
    .outer_out_last         (),
    .outer_out_fail         (),
    .outer_out_ready        (1'b1),

    .outer_cmd_data         (32'd0),
    .outer_cmd_valid        (1'b0),
    .outer_cmd_ready        (),
    .inner_cmd_data         (),
    .inner_cmd_valid        (),
    .inner_cmd_ready        (1'b1)
  );

  // EAST INNER PARTITION
  head_channel u_channel2 (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[11:8]),
    .scan_out               (scan_out[11:8]),
    .place_east             (1'b1),

    .outer_head_in0_data    (32'd0),
    .outer_head_in0_valid   (1'b0),
    .outer_head_in0_last    (1'b0),
    .outer_head_in0_ready   (),
    .outer_head_in1_data    (32'd0),
    .outer_head_in1_valid   (1'b0),
    .outer_head_in1_last    (1'b0),
    .outer_head_in1_ready   (),
    .outer_head_in2_data    (32'd0),
    .outer_head_in2_valid   (1'b0),
    .outer_head_in2_last    (1'b0),
    .outer_head_in2_ready   (),
    .outer_head_in3_data    (32'd0),
    .outer_head_in3_valid   (1'b0),
    .outer_head_in3_last    (1'b0),
    .outer_head_in3_ready   (),

    .inner_head_out0_data   (),
    .inner_head_out0_valid  (),
    .inner_head_out0_last   (),
    .inner_head_out0_ready  (1'b1),
    .inner_head_out1_data   (),
    .inner_head_out1_valid  (),
    .inner_head_out1_last   (),
    .inner_head_out1_ready  (1'b1),
    .inner_head_out2_data   (),
    .inner_head_out2_valid  (),
    .inner_head_out2_last   (),
    .inner_head_out2_ready  (1'b1),

    .inner_head_in0_data    (spine_lane_out_data[0][31:0]),
    .inner_head_in0_valid   (spine_lane_out_valid[0]),
    .inner_head_in0_last    (spine_lane_out_data[0][32]),
    .inner_head_in0_ready   (spine_lane_out_ready[0]),
    .inner_head_in1_data    (spine_lane_out_data[1][31:0]),
    .inner_head_in1_valid   (spine_lane_out_valid[1]),
    .inner_head_in1_last    (spine_lane_out_data[1][32]),
    .inner_head_in1_ready   (spine_lane_out_ready[1]),

    .outer_head_out0_data   (east_lane_data),
    .outer_head_out0_valid  (east_lane_valid),
    .outer_head_out0_last   (east_lane_last),
    .outer_head_out0_ready  (east_lane_ready),

    .inner_req_data         (station_request_data[2]),
    .inner_req_valid        (station_request_valid[2]),
    .inner_req_ready        (station_request_ready[2]),
    .inner_reqft_data       (station_request_data[3]),
    .inner_reqft_valid      (station_request_valid[3]),
    .inner_reqft_ready      (station_request_ready[3]),
    .outer_req_data         (east_request_data),
    .outer_req_valid        (east_request_valid),
    .outer_req_ready        (east_request_ready),

    .inner_col_data         (column_data[2]),
    .inner_col_valid        (column_valid[2]),
    .inner_col_ready        (column_ready[2]),
    .inner_colft_data       (column_data[3]),
    .inner_colft_valid      (column_valid[3]),
    .inner_colft_ready      (column_ready[3]),
    .outer_colft_data       (east_column_data),
    .outer_colft_valid      (east_column_valid),
    .outer_colft_ready      (east_column_ready),

    .inner_out_data         (codeword_data),
    .inner_out_valid        (codeword_valid),
    .inner_out_last         (codeword_last),
    .inner_out_fail         (codeword_fail),
    .inner_out_ready        (codeword_ready),
    .outer_out_data         (east_out_data),
    .outer_out_valid        (east_out_valid),
    .outer_out_last         (east_out_last),
    .outer_out_fail         (east_out_fail),
    .outer_out_ready        (east_out_ready),

    .outer_cmd_data         (east_command_data),
    .outer_cmd_valid        (east_command_valid),
    .outer_cmd_ready        (east_command_ready),
    .inner_cmd_data         (command_data),
    .inner_cmd_valid        (command_valid),
    .inner_cmd_ready        (command_ready)
  );

  // EAST OUTER PARTITION
  head_channel u_channel3 (
    .clk                    (clk),
    .rst_n                  (reset_n),
    .scan_en                (scan_en),
    .test_mode              (test_mode),
    .scan_in                (scan_in[15:12]),
    .scan_out               (scan_out[15:12]),
    .place_east             (1'b1),

    .outer_head_in0_data    (32'd0),
    .outer_head_in0_valid   (1'b0),
    .outer_head_in0_last    (1'b0),
    .outer_head_in0_ready   (),
    .outer_head_in1_data    (32'd0),
    .outer_head_in1_valid   (1'b0),
    .outer_head_in1_last    (1'b0),
    .outer_head_in1_ready   (),
    .outer_head_in2_data    (32'd0),
    .outer_head_in2_valid   (1'b0),
    .outer_head_in2_last    (1'b0),
    .outer_head_in2_ready   (),
    .outer_head_in3_data    (32'd0),
    .outer_head_in3_valid   (1'b0),
    .outer_head_in3_last    (1'b0),
    .outer_head_in3_ready   (),

    .inner_head_out0_data   (),
    .inner_head_out0_valid  (),
    .inner_head_out0_last   (),
    .inner_head_out0_ready  (1'b1),
    .inner_head_out1_data   (),
    .inner_head_out1_valid  (),
    .inner_head_out1_last   (),
    .inner_head_out1_ready  (1'b1),
    .inner_head_out2_data   (),
    .inner_head_out2_valid  (),
    .inner_head_out2_last   (),
    .inner_head_out2_ready  (1'b1),

    .inner_head_in0_data    (east_lane_data),
    .inner_head_in0_valid   (east_lane_valid),
    .inner_head_in0_last    (east_lane_last),
    .inner_head_in0_ready   (east_lane_ready),
    .inner_head_in1_data    (32'd0),
    .inner_head_in1_valid   (1'b0),
    .inner_head_in1_last    (1'b0),
    .inner_head_in1_ready   (),

    .outer_head_out0_data   (),
    .outer_head_out0_valid  (),
    .outer_head_out0_last   (),
    .outer_head_out0_ready  (1'b1),

    .inner_req_data         (east_request_data),
    .inner_req_valid        (east_request_valid),
    .inner_req_ready        (east_request_ready),
    .inner_reqft_data       (12'd0),
    .inner_reqft_valid      (1'b0),
    .inner_reqft_ready      (),
    .outer_req_data         (),
    .outer_req_valid        (),
    .outer_req_ready        (1'b1),

    .inner_col_data         (east_column_data),
    .inner_col_valid        (east_column_valid),
    .inner_col_ready        (east_column_ready),
    .inner_colft_data       (),
    .inner_colft_valid      (),
    .inner_colft_ready      (1'b1),
    .outer_colft_data       (65'd0),
    .outer_colft_valid      (1'b0),
    .outer_colft_ready      (),

    .inner_out_data         (east_out_data),
    .inner_out_valid        (east_out_valid),
    .inner_out_last         (east_out_last),
    .inner_out_fail         (east_out_fail),
    .inner_out_ready        (east_out_ready),
    .outer_out_data         (out_data),
    .outer_out_valid        (out_valid),
    .outer_out_last         (out_last),
    .outer_out_fail         (out_fail),
    .outer_out_ready        (out_ready),

    .outer_cmd_data         (cmd_data),
    .outer_cmd_valid        (cmd_valid),
    .outer_cmd_ready        (cmd_ready),
    .inner_cmd_data         (east_command_data),
    .inner_cmd_valid        (east_command_valid),
    .inner_cmd_ready        (east_command_ready)
  );

  // SPINE CONTROL
  command_parser #(
    .LANES (LANES)
  ) u_command_parser (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .command_data  (command_data),
    .command_valid (command_valid),
    .command_ready (command_ready),
    .decode_valid  (decode_valid),
    .decode_slice  (decode_slice),
    .decode_lanes  (decode_lanes),
    .decode_mask   (decode_mask),
    .decode_ready  (decode_ready)
  );

  slice_sequencer u_slice_sequencer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .decode_valid  (decode_valid),
    .decode_slice  (decode_slice),
    .decode_lanes  (decode_lanes),
    .decode_mask   (decode_mask),
    .decode_ready  (decode_ready),
    .request_data  (request_data),
    .request_valid (request_valid),
    .request_ready (request_ready),
    .slice_start   (slice_start),
    .slice_take    (slice_take),
    .solve_near    (solve_near),
    .slice_lanes   (slice_lanes),
    .slice_mask    (slice_mask),
    .slice_drained (slice_drained)
  );

  // SPINE DATA PATH
  codeword_pipeline #(
    .LANES (LANES)
  ) u_codeword_pipeline (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .column0_data  (column_data[0]),
    .column0_valid (column_valid[0]),
    .column0_ready (column_ready[0]),
    .column1_data  (column_data[1]),
    .column1_valid (column_valid[1]),
    .column1_ready (column_ready[1]),
    .column2_data  (column_data[2]),
    .column2_valid (column_valid[2]),
    .column2_ready (column_ready[2]),
    .column3_data  (column_data[3]),
    .column3_valid (column_valid[3]),
    .column3_ready (column_ready[3]),
    .slice_start   (slice_start),
    .slice_take    (slice_take),
    .solve_near    (solve_near),
    .slice_lanes   (slice_lanes),
    .slice_mask    (slice_mask),
    .slice_drained (slice_drained),
    .out_data      (codeword_data),
    .out_valid     (codeword_valid),
    .out_last      (codeword_last),
    .out_fail      (codeword_fail),
    .out_ready     (codeword_ready)
  );

  // SPINE SCAN
  assign scan_out[19:16] = 4'd0;

  // TIMING OF A SLICE
  // The checks look back to a DECODE that the parser takes, accepted at cmd_* while both command
  // stations, the place and the sequencer were free, with the spine out of reset since. Its close
  // request must stand at the outputs of all four request stations three cycles later. When a map
  // lands seven cycles after its DECODE is taken, nine after the acceptance, as it does with no block
  // in progress on any head, the request for group 0 stands there in the cycle that the erased track
  // count gives, and not before.
  assert property (@(posedge clk)
    test_mode
    || !reset_n || !$past(reset_n, 1) || !$past(reset_n, 2)
    || !$past(cmd_valid && cmd_ready && cmd_data[31:24] == 8'h20
              && cmd_data[3:0] == u_command_parser.expected_slice && u_command_parser.payload_count == 4'd0
              && !east_command_valid && !command_valid && !decode_valid && decode_ready, 3)
    || station_request_valid == 4'hF
       && {station_request_data[3], station_request_data[2], station_request_data[1], station_request_data[0]}
          == {4{1'b1, $past(cmd_data[3:0], 3), 7'd0}});

  logic [3:0] stated_slice;

  always_ff @(posedge clk)
    if (decode_valid && decode_ready)
      stated_slice <= decode_slice;

  assert property (@(posedge clk)
    test_mode || !reset_n || !u_codeword_pipeline.stated_pending
    || (u_codeword_pipeline.stated_left == '0
        ? station_request_valid == 4'hF
          && {station_request_data[3], station_request_data[2], station_request_data[1], station_request_data[0]}
             == {4{1'b0, stated_slice, 7'd0}}
        : !(station_request_valid[0] && station_request_data[0] == {1'b0, stated_slice, 7'd0})));

  // FIRST CODEWORD
  // With out_ready high from the first group request of a slice on, its first codeword must be on the output
  // within 20 cycles of the request standing at the stations.
  logic       first_request;
  logic [8:0] slice_codewords;     // codewords of the slice taken at the output
  logic       first_pending;
  logic       first_ready;         // out_ready high since the request
  logic [4:0] first_age;

  assign first_request = request_valid && !request_data[11] && request_data[6:0] == 7'd0;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slice_codewords <= '0;
      first_pending   <= 1'b0;
      first_ready     <= 1'b0;
      first_age       <= '0;
    end else begin
      if (out_valid && out_ready)
        slice_codewords <= slice_codewords + 9'd1;

      if (first_request) begin
        first_pending <= 1'b1;
        first_ready   <= 1'b1;
        first_age     <= '0;
      end else if (first_pending) begin
        if (out_valid && slice_codewords == '0)
          first_pending <= 1'b0;
        first_ready <= first_ready && out_ready;
        if (first_age != '1)
          first_age <= first_age + 5'd1;
      end
    end
  end

  assert property (@(posedge clk)
    test_mode || !reset_n || !(first_pending && first_ready && first_age > 5'd20));

endmodule
