// Slice sequencer: close broadcast and the 128 group reads of each DECODE.
module slice_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        decode_valid,
  input  logic [3:0]  decode_slice,
  input  logic [2:0]  decode_lanes,
  input  logic [31:0] decode_mask,
  output logic        decode_ready,

  output logic [11:0] request_data,     // close, slice id, group
  output logic        request_valid,    // to all four request stations at once
  input  logic [3:0]  request_ready,

  output logic        slice_start,
  output logic        slice_take,       // DECODE taken in this cycle
  input  logic        solve_near,       // the solve of the landed map ends within the column path
  output logic [2:0]  slice_lanes,
  output logic [31:0] slice_mask,
  input  logic        slice_drained
);

  typedef enum logic [1:0] {
    IDLE,
    READ,
    DRAIN
  } state_t;

  state_t     state;
  logic [3:0] slice;
  logic [6:0] group;
  logic       room;
  logic       take;

  // FIRST GROUP
  // Group 0 waits for solve_near, so that its first column reaches the syndrome register no earlier than the
  // solve's results. The wait acts as a lack of room, which leaves IDLE and the later groups as they were.
  logic group_wait;

  assign group_wait = (state == READ) && (group == 7'd0) && !solve_near;

  // REQUEST
  // Requests go out only when every station has room, so the four partitions see the same sequence.
  assign room         = &request_ready & !group_wait;
  assign decode_ready = (state == IDLE) & room;
  assign take         = decode_valid & decode_ready;
  assign slice_take   = take;

  assign request_valid = take | ((state == READ) & room);

  always_comb begin
    if (state == IDLE)
      request_data = {1'b1, decode_slice, 7'd0};
    else
      request_data = {1'b0, slice, group};
  end

  // SEQUENCE
  // The group counter wraps to 0 after group 127, so it is ready for the next slice.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      group       <= 7'd0;
      slice_start <= 1'b0;
    end else begin
      slice_start <= take;

      case (state)
        IDLE: begin
          if (take)
            state <= READ;
        end

        READ: begin
          if (room) begin
            group <= group + 7'd1;
            if (group == 7'd127)
              state <= DRAIN;
          end
        end

        default: begin
          if (slice_drained)
            state <= IDLE;
        end
      endcase
    end
  end

  // SLICE IN DECODE
  always_ff @(posedge clk) begin
    if (take) begin
      slice       <= decode_slice;
      slice_lanes <= decode_lanes;
    end
  end

  // MASK OF THE SLICE IN DECODE
  for (genvar h = 0; h < 4; h++) begin : g_mask
    logic mask_clock;

    clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (mask_clock)
    );

    always_ff @(posedge mask_clock or negedge rst_n) begin
      if (!rst_n)
        slice_mask[8*h +: 8] <= 8'h00;
      else
        slice_mask[8*h +: 8] <= decode_mask[8*h +: 8];
    end
  end

endmodule
