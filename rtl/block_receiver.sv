// Block receiver of one head, with header decode, CRC check and the staging buffer.
module block_receiver (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [31:0]      beat_data,
  input  logic             beat_taken,       // transfer on the head stream
  input  logic             beat_last,

  output logic             header_taken,
  output logic [3:0]       header_slice,
  output logic [2:0]       header_track,
  output logic [2:0]       header_block,
  output logic [5:0]       header_count,
  output logic             header_flag,

  output logic             packet_done,
  output logic             packet_good,      // with packet_done: 18 beats and a matching CRC
  output logic [15:0]      stage_load,
  output logic [15:0][31:0] stage_words
);

  localparam logic [4:0] CRC_BEAT = 5'd17;
  localparam logic [4:0] TOO_LONG = 5'd18;

  logic [4:0]  beat_index_q;      // beat of the packet, held at TOO_LONG
  logic [31:0] crc_q;
  logic [31:0] crc_start;
  logic [31:0] crc_next;
  logic [16:0] header_q;
  logic        crc_clk;
  logic        header_clk;

  // BEAT COUNT
  assign header_taken = beat_taken & (beat_index_q == 5'd0);
  assign packet_done  = beat_taken & beat_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      beat_index_q <= 5'd0;
    else if (packet_done)
      beat_index_q <= 5'd0;
    else if (beat_taken && beat_index_q != TOO_LONG)
      beat_index_q <= beat_index_q + 5'd1;
  end

  // CRC
  assign crc_start = (beat_index_q == 5'd0) ? 32'hFFFFFFFF : crc_q;

  crc32_beat u_crc (
    .crc_in  (crc_start),
    .data    (beat_data),
    .crc_out (crc_next)
  );

  clock_gate u_crc_gate (
    .clk         (clk),
    .enable      (beat_taken),
    .test_enable (scan_en),
    .gated_clk   (crc_clk)
  );

  always_ff @(posedge crc_clk)
    crc_q <= crc_next;

  assign packet_good = (beat_index_q == CRC_BEAT) & (beat_data == ~crc_q);

  // HEADER
  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (header_taken),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk)
    header_q <= beat_data[16:0];

  assign header_slice = header_q[3:0];
  assign header_track = header_q[6:4];
  assign header_block = header_q[9:7];
  assign header_count = header_q[15:10];
  assign header_flag  = header_q[16];

  // STAGING BUFFER
  for (genvar word = 0; word < 16; word++) begin : g_stage
    logic        stage_clk;
    logic [31:0] stage_word;

    assign stage_load[word] = beat_taken & (beat_index_q == 5'(word + 1));

    clock_gate u_stage_gate (
      .clk         (clk),
      .enable      (stage_load[word]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk)
      stage_word <= beat_data;

    assign stage_words[word] = stage_word;
  end

endmodule
