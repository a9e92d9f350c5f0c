// Head lane stations, passing lanes and the pick of the own head.
module head_lanes (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        place_east,

  input  logic [31:0] outer_head_in0_data,
  input  logic        outer_head_in0_valid,
  input  logic        outer_head_in0_last,
  output logic        outer_head_in0_ready,
  input  logic [31:0] outer_head_in1_data,
  input  logic        outer_head_in1_valid,
  input  logic        outer_head_in1_last,
  output logic        outer_head_in1_ready,
  input  logic [31:0] outer_head_in2_data,
  input  logic        outer_head_in2_valid,
  input  logic        outer_head_in2_last,
  output logic        outer_head_in2_ready,
  input  logic [31:0] outer_head_in3_data,
  input  logic        outer_head_in3_valid,
  input  logic        outer_head_in3_last,
  output logic        outer_head_in3_ready,

  output logic [31:0] inner_head_out0_data,
  output logic        inner_head_out0_valid,
  output logic        inner_head_out0_last,
  input  logic        inner_head_out0_ready,
  output logic [31:0] inner_head_out1_data,
  output logic        inner_head_out1_valid,
  output logic        inner_head_out1_last,
  input  logic        inner_head_out1_ready,
  output logic [31:0] inner_head_out2_data,
  output logic        inner_head_out2_valid,
  output logic        inner_head_out2_last,
  input  logic        inner_head_out2_ready,

  input  logic [31:0] inner_head_in0_data,
  input  logic        inner_head_in0_valid,
  input  logic        inner_head_in0_last,
  output logic        inner_head_in0_ready,
  input  logic [31:0] inner_head_in1_data,
  input  logic        inner_head_in1_valid,
  input  logic        inner_head_in1_last,
  output logic        inner_head_in1_ready,

  output logic [31:0] outer_head_out0_data,
  output logic        outer_head_out0_valid,
  output logic        outer_head_out0_last,
  input  logic        outer_head_out0_ready,

  output logic [31:0] own_data,
  output logic        own_valid,
  output logic        own_last,
  input  logic        own_ready
);

  logic [32:0] outer0_beat;
  logic        outer0_valid;
  logic        outer0_ready;
  logic [32:0] inner0_beat;
  logic        inner0_valid;
  logic        inner0_ready;
  logic [32:0] outer1_beat;
  logic [32:0] outer2_beat;
  logic [32:0] outer3_beat;
  logic [32:0] inner1_beat;

  // OWN HEAD CANDIDATES
  skid_buffer #(.WIDTH(33)) u_outer0_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   ({outer_head_in0_last, outer_head_in0_data}),
    .in_valid  (outer_head_in0_valid),
    .in_ready  (outer_head_in0_ready),
    .out_data  (outer0_beat),
    .out_valid (outer0_valid),
    .out_ready (outer0_ready)
  );

  skid_buffer #(.WIDTH(33)) u_inner0_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   ({inner_head_in0_last, inner_head_in0_data}),
    .in_valid  (inner_head_in0_valid),
    .in_ready  (inner_head_in0_ready),
    .out_data  (inner0_beat),
    .out_valid (inner0_valid),
    .out_ready (inner0_ready)
  );

  // The unused candidate is tied off at the top, so its station never fills.
  assign outer0_ready = own_ready & ~place_east;
  assign inner0_ready = own_ready & place_east;

  assign own_valid = place_east ? inner0_valid : outer0_valid;
  assign own_last  = place_east ? inner0_beat[32] : outer0_beat[32];
  assign own_data  = place_east ? inner0_beat[31:0] : outer0_beat[31:0];

  // PASSING LANES
  skid_buffer #(.WIDTH(33)) u_outer1_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   ({outer_head_in1_last, outer_head_in1_data}),
    .in_valid  (outer_head_in1_valid),
    .in_ready  (outer_head_in1_ready),
    .out_data  (outer1_beat),
    .out_valid (inner_head_out0_valid),
    .out_ready (inner_head_out0_ready)
  );

  skid_buffer #(.WIDTH(33)) u_outer2_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   ({outer_head_in2_last, outer_head_in2_data}),
    .in_valid  (outer_head_in2_valid),
    .in_ready  (outer_head_in2_ready),
    .out_data  (outer2_beat),
    .out_valid (inner_head_out1_valid),
    .out_ready (inner_head_out1_ready)
  );

  skid_buffer #(.WIDTH(33)) u_outer3_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   ({outer_head_in3_last, outer_head_in3_data}),
    .in_valid  (outer_head_in3_valid),
    .in_ready  (outer_head_in3_ready),
    .out_data  (outer3_beat),
    .out_valid (inner_head_out2_valid),
    .out_ready (inner_head_out2_ready)
  );

  skid_buffer #(.WIDTH(33)) u_inner1_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   ({inner_head_in1_last, inner_head_in1_data}),
    .in_valid  (inner_head_in1_valid),
    .in_ready  (inner_head_in1_ready),
    .out_data  (inner1_beat),
    .out_valid (outer_head_out0_valid),
    .out_ready (outer_head_out0_ready)
  );

  assign inner_head_out0_last = outer1_beat[32];
  assign inner_head_out0_data = outer1_beat[31:0];
  assign inner_head_out1_last = outer2_beat[32];
  assign inner_head_out1_data = outer2_beat[31:0];
  assign inner_head_out2_last = outer3_beat[32];
  assign inner_head_out2_data = outer3_beat[31:0];
  assign outer_head_out0_last = inner1_beat[32];
  assign outer_head_out0_data = inner1_beat[31:0];

endmodule
