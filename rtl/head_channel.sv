// Head channel partition: merge of one head, slice buffers, column service and feedthroughs.
module head_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         place_east,

  input  logic [31:0]  outer_head_in0_data,
  input  logic         outer_head_in0_valid,
  input  logic         outer_head_in0_last,
  output logic         outer_head_in0_ready,
  input  logic [31:0]  outer_head_in1_data,
  input  logic         outer_head_in1_valid,
  input  logic         outer_head_in1_last,
  output logic         outer_head_in1_ready,
  input  logic [31:0]  outer_head_in2_data,
  input  logic         outer_head_in2_valid,
  input  logic         outer_head_in2_last,
  output logic         outer_head_in2_ready,
  input  logic [31:0]  outer_head_in3_data,
  input  logic         outer_head_in3_valid,
  input  logic         outer_head_in3_last,
  output logic         outer_head_in3_ready,

  output logic [31:0]  inner_head_out0_data,
  output logic         inner_head_out0_valid,
  output logic         inner_head_out0_last,
  input  logic         inner_head_out0_ready,
  output logic [31:0]  inner_head_out1_data,
  output logic         inner_head_out1_valid,
  output logic         inner_head_out1_last,
  input  logic         inner_head_out1_ready,
  output logic [31:0]  inner_head_out2_data,
  output logic         inner_head_out2_valid,
  output logic         inner_head_out2_last,
  input  logic         inner_head_out2_ready,

  input  logic [31:0]  inner_head_in0_data,
  input  logic         inner_head_in0_valid,
  input  logic         inner_head_in0_last,
  output logic         inner_head_in0_ready,
  input  logic [31:0]  inner_head_in1_data,
  input  logic         inner_head_in1_valid,
  input  logic         inner_head_in1_last,
  output logic         inner_head_in1_ready,

  output logic [31:0]  outer_head_out0_data,
  output logic         outer_head_out0_valid,
  output logic         outer_head_out0_last,
  input  logic         outer_head_out0_ready,

  input  logic [11:0]  inner_req_data,
  input  logic         inner_req_valid,
  output logic         inner_req_ready,
  input  logic [11:0]  inner_reqft_data,
  input  logic         inner_reqft_valid,
  output logic         inner_reqft_ready,
  output logic [11:0]  outer_req_data,
  output logic         outer_req_valid,
  input  logic         outer_req_ready,

  output logic [64:0]  inner_col_data,
  output logic         inner_col_valid,
  input  logic         inner_col_ready,
  output logic [64:0]  inner_colft_data,
  output logic         inner_colft_valid,
  input  logic         inner_colft_ready,
  input  logic [64:0]  outer_colft_data,
  input  logic         outer_colft_valid,
  output logic         outer_colft_ready,

  input  logic [207:0] inner_out_data,
  input  logic         inner_out_valid,
  input  logic         inner_out_last,
  input  logic         inner_out_fail,
  output logic         inner_out_ready,
  output logic [207:0] outer_out_data,
  output logic         outer_out_valid,
  output logic         outer_out_last,
  output logic         outer_out_fail,
  input  logic         outer_out_ready,

  input  logic [31:0]  outer_cmd_data,
  input  logic         outer_cmd_valid,
  output logic         outer_cmd_ready,
  output logic [31:0]  inner_cmd_data,
  output logic         inner_cmd_valid,
  input  logic         inner_cmd_ready
);

  logic        reset_retime_q;
  logic        reset_n_internal;
  logic        place_east_q;

  logic [31:0] own_data;
  logic        own_valid;
  logic        own_last;
  logic        own_ready;

  logic        commit_valid;
  logic        commit_buffer;
  logic [2:0]  commit_track;
  logic [5:0]  commit_pair;
  logic [31:0] commit_data_bank0;
  logic [31:0] commit_data_bank1;

  logic        close_valid;
  logic [3:0]  close_slice;
  logic        close_done;
  logic [7:0]  close_erasures;
  logic        close_buffer;
  logic        release_valid;
  logic        release_buffer;

  logic        read_valid;
  logic        read_buffer;
  logic [6:0]  read_group;
  logic [1:0]  read_step;

  logic        next_row_valid;
  logic [1:0]  next_row_step;
  logic        row_valid;
  logic [1:0]  row_step;
  logic [31:0] row_even;
  logic [31:0] row_odd;

  logic        turned_valid;
  logic [63:0] turned_data;

  // RESET
  // The retiming register is a scan flop, so in test mode the reset bypasses it and
  // shifting a zero through it cannot reset the partition.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      reset_retime_q <= 1'b0;
    else
      reset_retime_q <= rst_n;
  end

  assign reset_n_internal = test_mode ? rst_n : reset_retime_q;

  // PLACEMENT STRAP
  // place_east is tied at the top and never changes. It is registered once, so that the lane pick and the merge logic
  // behind it (twenty levels in run p5) start from a register and not from the port's budget. The register has no
  // reset and samples the strap on every edge, during reset too, so it holds the strap long before rst_n rises.
  always_ff @(posedge clk) begin
    place_east_q <= place_east;
  end

  // Chains are stitched in the netlist.
  assign scan_out = 4'b0000;

  // HEAD LANES
  head_lanes u_head_lanes (
    .clk                   (clk),
    .rst_n                 (reset_n_internal),
    .scan_en               (scan_en),
    .place_east            (place_east_q),
    .outer_head_in0_data   (outer_head_in0_data),
    .outer_head_in0_valid  (outer_head_in0_valid),
    .outer_head_in0_last   (outer_head_in0_last),
    .outer_head_in0_ready  (outer_head_in0_ready),
    .outer_head_in1_data   (outer_head_in1_data),
    .outer_head_in1_valid  (outer_head_in1_valid),
    .outer_head_in1_last   (outer_head_in1_last),
    .outer_head_in1_ready  (outer_head_in1_ready),
    .outer_head_in2_data   (outer_head_in2_data),
    .outer_head_in2_valid  (outer_head_in2_valid),
    .outer_head_in2_last   (outer_head_in2_last),
    .outer_head_in2_ready  (outer_head_in2_ready),
    .outer_head_in3_data   (outer_head_in3_data),
    .outer_head_in3_valid  (outer_head_in3_valid),
    .outer_head_in3_last   (outer_head_in3_last),
    .outer_head_in3_ready  (outer_head_in3_ready),
    .inner_head_out0_data  (inner_head_out0_data),
    .inner_head_out0_valid (inner_head_out0_valid),
    .inner_head_out0_last  (inner_head_out0_last),
    .inner_head_out0_ready (inner_head_out0_ready),
    .inner_head_out1_data  (inner_head_out1_data),
    .inner_head_out1_valid (inner_head_out1_valid),
    .inner_head_out1_last  (inner_head_out1_last),
    .inner_head_out1_ready (inner_head_out1_ready),
    .inner_head_out2_data  (inner_head_out2_data),
    .inner_head_out2_valid (inner_head_out2_valid),
    .inner_head_out2_last  (inner_head_out2_last),
    .inner_head_out2_ready (inner_head_out2_ready),
    .inner_head_in0_data   (inner_head_in0_data),
    .inner_head_in0_valid  (inner_head_in0_valid),
    .inner_head_in0_last   (inner_head_in0_last),
    .inner_head_in0_ready  (inner_head_in0_ready),
    .inner_head_in1_data   (inner_head_in1_data),
    .inner_head_in1_valid  (inner_head_in1_valid),
    .inner_head_in1_last   (inner_head_in1_last),
    .inner_head_in1_ready  (inner_head_in1_ready),
    .outer_head_out0_data  (outer_head_out0_data),
    .outer_head_out0_valid (outer_head_out0_valid),
    .outer_head_out0_last  (outer_head_out0_last),
    .outer_head_out0_ready (outer_head_out0_ready),
    .own_data              (own_data),
    .own_valid             (own_valid),
    .own_last              (own_last),
    .own_ready             (own_ready)
  );

  // MERGE
  merge_control u_merge_control (
    .clk              (clk),
    .rst_n            (reset_n_internal),
    .scan_en          (scan_en),
    .head_data        (own_data),
    .head_valid       (own_valid),
    .head_last        (own_last),
    .head_ready       (own_ready),
    .commit_valid     (commit_valid),
    .commit_buffer    (commit_buffer),
    .commit_track     (commit_track),
    .commit_pair      (commit_pair),
    .commit_data_bank0 (commit_data_bank0),
    .commit_data_bank1 (commit_data_bank1),
    .close_valid      (close_valid),
    .close_slice      (close_slice),
    .close_done       (close_done),
    .close_erasures   (close_erasures),
    .close_buffer     (close_buffer),
    .release_valid    (release_valid),
    .release_buffer   (release_buffer)
  );

  // SLICE BUFFERS
  slice_memory u_slice_memory (
    .clk              (clk),
    .rst_n            (reset_n_internal),
    .scan_en          (scan_en),
    .commit_valid     (commit_valid),
    .commit_buffer    (commit_buffer),
    .commit_track     (commit_track),
    .commit_pair      (commit_pair),
    .commit_data_bank0 (commit_data_bank0),
    .commit_data_bank1 (commit_data_bank1),
    .read_valid       (read_valid),
    .read_buffer      (read_buffer),
    .read_group       (read_group),
    .read_step        (read_step),
    .next_row_valid   (next_row_valid),
    .next_row_step    (next_row_step),
    .row_valid        (row_valid),
    .row_step         (row_step),
    .row_even         (row_even),
    .row_odd          (row_odd)
  );

  corner_turn u_corner_turn (
    .clk            (clk),
    .rst_n          (reset_n_internal),
    .scan_en        (scan_en),
    .next_row_valid (next_row_valid),
    .next_row_step  (next_row_step),
    .row_valid      (row_valid),
    .row_step       (row_step),
    .row_even       (row_even),
    .row_odd        (row_odd),
    .column_valid   (turned_valid),
    .column_data    (turned_data)
  );

  // COLUMN SERVICE
  column_port u_column_port (
    .clk                       (clk),
    .rst_n                     (reset_n_internal),
    .scan_en                   (scan_en),
    .request_data              (inner_req_data),
    .request_valid             (inner_req_valid),
    .request_ready             (inner_req_ready),
    .through_request_in_data   (inner_reqft_data),
    .through_request_in_valid  (inner_reqft_valid),
    .through_request_in_ready  (inner_reqft_ready),
    .through_request_out_data  (outer_req_data),
    .through_request_out_valid (outer_req_valid),
    .through_request_out_ready (outer_req_ready),
    .column_out_data           (inner_col_data),
    .column_out_valid          (inner_col_valid),
    .column_out_ready          (inner_col_ready),
    .through_column_in_data    (outer_colft_data),
    .through_column_in_valid   (outer_colft_valid),
    .through_column_in_ready   (outer_colft_ready),
    .through_column_out_data   (inner_colft_data),
    .through_column_out_valid  (inner_colft_valid),
    .through_column_out_ready  (inner_colft_ready),
    .close_valid               (close_valid),
    .close_slice               (close_slice),
    .close_done                (close_done),
    .close_erasures            (close_erasures),
    .close_buffer              (close_buffer),
    .release_valid             (release_valid),
    .release_buffer            (release_buffer),
    .read_valid                (read_valid),
    .read_buffer               (read_buffer),
    .read_group                (read_group),
    .read_step                 (read_step),
    .turned_valid              (turned_valid),
    .turned_data               (turned_data)
  );

  // STREAM FEEDTHROUGHS
  logic station_last;
  logic station_fail;

  skid_buffer #(.WIDTH(210)) u_output_station (
    .clk       (clk),
    .rst_n     (reset_n_internal),
    .scan_en   (scan_en),
    .in_data   ({inner_out_fail, inner_out_last, inner_out_data}),
    .in_valid  (inner_out_valid),
    .in_ready  (inner_out_ready),
    .out_data  ({station_fail, station_last, outer_out_data}),
    .out_valid (outer_out_valid),
    .out_ready (outer_out_ready)
  );

  // The station's data registers have no reset, so the two flags are held low until a codeword is valid.
  assign outer_out_last = station_last & outer_out_valid;
  assign outer_out_fail = station_fail & outer_out_valid;

  skid_buffer #(.WIDTH(32)) u_command_station (
    .clk       (clk),
    .rst_n     (reset_n_internal),
    .scan_en   (scan_en),
    .in_data   (outer_cmd_data),
    .in_valid  (outer_cmd_valid),
    .in_ready  (outer_cmd_ready),
    .out_data  (inner_cmd_data),
    .out_valid (inner_cmd_valid),
    .out_ready (inner_cmd_ready)
  );

endmodule
