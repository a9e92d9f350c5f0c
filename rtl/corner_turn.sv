// Delay commutator that turns four rows of track words into four columns.
module corner_turn (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        next_row_valid,
  input  logic [1:0]  next_row_step,
  input  logic        row_valid,
  input  logic [1:0]  row_step,
  input  logic [31:0] row_even,
  input  logic [31:0] row_odd,

  output logic        column_valid,
  output logic [63:0] column_data
);

  // Element (k, j) is byte j of tracks 2k and 2k+1. Row k enters in step k with
  // lane j carrying element (k, j), and line k leaves with track pair k. This is the
  // delay, switch, delay structure of "Design and implementation of hyper-speed FFT
  // processor", section 3.2, figure 3, for a 4 x 4 transpose.

  logic [15:0] lane     [4];
  logic [15:0] early    [4];
  logic [15:0] switched [4];

  logic [1:0]  next_phase;
  logic [1:0]  select_q [4];      // lane taken by each line, line 0 follows the phase
  logic [1:0]  row_history_q;
  logic [2:0]  last_row_history_q;
  logic        last_row;
  logic        active;
  logic        delay_clk;

  logic [15:0] lane1_q;
  logic [15:0] lane2_q [2];
  logic [15:0] lane3_q [3];
  logic [15:0] line0_q [3];
  logic [15:0] line1_q [2];
  logic [15:0] line2_q;

  for (genvar j = 0; j < 4; j++) begin : g_lane
    assign lane[j] = {row_odd[8*j+:8], row_even[8*j+:8]};
  end

  // PHASE AND VALID
  // The phase restarts on every row. The column port starts a group either right after
  // the previous one or once that one has left the switch, so the two never disagree.
  // The switch selects are registered a cycle ahead to keep them off the capture path.
  assign next_phase = next_row_valid ? next_row_step : select_q[0] + 2'd1;
  assign last_row   = row_valid & (row_step == 2'd3);
  assign active     = row_valid | (|row_history_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_q[0]        <= 2'd0;
      select_q[1]        <= 2'd0;
      select_q[2]        <= 2'd0;
      select_q[3]        <= 2'd0;
      row_history_q      <= 2'b00;
      last_row_history_q <= 3'b000;
    end else begin
      select_q[0]        <= next_phase;
      select_q[1]        <= next_phase - 2'd1;
      select_q[2]        <= next_phase - 2'd2;
      select_q[3]        <= next_phase - 2'd3;
      row_history_q      <= {row_history_q[0], row_valid};
      last_row_history_q <= {last_row_history_q[1:0], last_row};
    end
  end

  assign column_valid = last_row | (|last_row_history_q);

  clock_gate u_delay_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (delay_clk)
  );

  // FIRST DELAY
  always_ff @(posedge delay_clk) begin
    lane1_q    <= lane[1];
    lane2_q[0] <= lane[2];
    lane2_q[1] <= lane2_q[0];
    lane3_q[0] <= lane[3];
    lane3_q[1] <= lane3_q[0];
    lane3_q[2] <= lane3_q[1];
  end

  assign early[0] = lane[0];
  assign early[1] = lane1_q;
  assign early[2] = lane2_q[1];
  assign early[3] = lane3_q[2];

  // SWITCH
  for (genvar i = 0; i < 4; i++) begin : g_switch
    assign switched[i] = early[select_q[i]];
  end

  // SECOND DELAY
  always_ff @(posedge delay_clk) begin
    line0_q[0] <= switched[0];
    line0_q[1] <= line0_q[0];
    line0_q[2] <= line0_q[1];
    line1_q[0] <= switched[1];
    line1_q[1] <= line1_q[0];
    line2_q    <= switched[2];
  end

  assign column_data = {switched[3], line2_q, line1_q[1], line0_q[2]};

endmodule
