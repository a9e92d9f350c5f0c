// Command stream parser with a one-entry place for a taken DECODE.
module command_parser #(
  parameter int LANES = 6
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [31:0] command_data,
  input  logic        command_valid,
  output logic        command_ready,

  output logic        decode_valid,
  output logic [3:0]  decode_slice,
  output logic [2:0]  decode_lanes,
  output logic [31:0] decode_mask,      // forced tracks, bit t for track t
  input  logic        decode_ready
);

  localparam logic [3:0] OPCODE_CONFIG = 4'h1;
  localparam logic [3:0] OPCODE_DECODE = 4'h2;
  localparam logic [3:0] OPCODE_MASK   = 4'h4;
  localparam logic [2:0] LANES_MIN     = 3'd3;
  localparam logic [2:0] LANES_MAX     = 3'(LANES);

  logic       ready_q;          // low in reset and while the place is full
  logic [3:0] payload_count;    // payload beats still to consume
  logic [3:0] expected_slice;
  logic [2:0] lanes_in_use;
  logic       place_valid;
  logic [3:0] place_slice;
  logic [2:0] place_lanes;
  logic [3:0][7:0] track_mask;

  logic [3:0] opcode;
  logic [3:0] length;
  logic [3:0] slice_operand;
  logic [2:0] lanes_operand;
  logic [1:0] head_operand;
  logic [7:0] tracks_operand;
  logic       accept;
  logic       header;
  logic       plain_header;
  logic       lanes_allowed;
  logic       config_taken;
  logic       decode_taken;
  logic       mask_taken;
  logic       place_load;
  logic       place_valid_next;

  // HEADER FIELDS
  assign opcode        = command_data[31:28];
  assign length        = command_data[27:24];
  assign slice_operand = command_data[3:0];
  assign lanes_operand = command_data[2:0];
  assign head_operand  = command_data[9:8];
  assign tracks_operand = command_data[7:0];

  assign command_ready = ready_q;
  assign accept        = command_valid & ready_q;
  assign header        = accept & (payload_count == 4'd0);
  assign plain_header  = header & (length == 4'd0);

  // CONFIG AND DECODE
  assign lanes_allowed = (lanes_operand >= LANES_MIN) & (lanes_operand <= LANES_MAX);
  assign config_taken  = plain_header & (opcode == OPCODE_CONFIG) & lanes_allowed;
  assign decode_taken  = plain_header & (opcode == OPCODE_DECODE) & (slice_operand == expected_slice);
  assign mask_taken    = plain_header & (opcode == OPCODE_MASK);

  // DECODE PLACE
  // A DECODE taken while the sequencer is free goes past the place in the same cycle, so the close
  // request leaves three cycles after cmd_* accepted the header.
  assign decode_valid = place_valid | decode_taken;
  assign decode_slice = place_valid ? place_slice : slice_operand;
  assign decode_lanes = place_valid ? place_lanes : lanes_in_use;

  // A full place stops every header, so the mask cannot change between a DECODE and its take.
  assign decode_mask  = track_mask;

  assign place_load = decode_taken & ~decode_ready;

  always_comb begin
    place_valid_next = place_valid;
    if (place_load)
      place_valid_next = 1'b1;
    else if (decode_ready)
      place_valid_next = 1'b0;
  end

  // STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      payload_count  <= 4'd0;
      expected_slice <= 4'd0;
      lanes_in_use   <= LANES_MAX;
      place_valid    <= 1'b0;
    end else begin
      ready_q     <= ~place_valid_next;
      place_valid <= place_valid_next;

      if (header)
        payload_count <= length;
      else if (accept)
        payload_count <= payload_count - 4'd1;

      if (config_taken)
        lanes_in_use <= lanes_operand;

      if (decode_taken)
        expected_slice <= expected_slice + 4'd1;
    end
  end

  // PLACE CONTENTS
  always_ff @(posedge clk) begin
    if (place_load) begin
      place_slice <= slice_operand;
      place_lanes <= lanes_in_use;
    end
  end

  // TRACK MASK
  for (genvar h = 0; h < 4; h++) begin : g_mask
    logic mask_clock;

    clock_gate u_mask_gate (
      .clk         (clk),
      .enable      (mask_taken & (head_operand == 2'(h))),
      .test_enable (scan_en),
      .gated_clk   (mask_clock)
    );

    always_ff @(posedge mask_clock or negedge rst_n) begin
      if (!rst_n)
        track_mask[h] <= 8'h00;
      else
        track_mask[h] <= tracks_operand;
    end
  end

endmodule
