// CRC-32 (IEEE 802.3, reflected) advanced over one 32-bit beat, lowest byte first.
module crc32_beat (
  input  logic [31:0] crc_in,
  input  logic [31:0] data,
  output logic [31:0] crc_out
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;   // 0x04C11DB7 bit-reversed

  // SHIFT MATRIX
  function automatic logic [31:0] shift_beat(input logic [31:0] value);
    logic [31:0] state;
    state = value;
    for (int step = 0; step < 32; step++)
      state = (state >> 1) ^ (POLYNOMIAL & {32{state[0]}});
    return state;
  endfunction

  function automatic logic [31:0] row_mask(input logic [4:0] row);
    logic [31:0] mask;
    logic [31:0] column;
    mask = '0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      column = shift_beat(32'd1 << bit_index);
      mask[bit_index] = column[row];
    end
    return mask;
  endfunction

  // XOR TREES
  logic [31:0] mixed;

  assign mixed = crc_in ^ data;

  for (genvar row = 0; row < 32; row++) begin : g_row
    localparam logic [31:0] MASK = row_mask(5'(row));
    assign crc_out[row] = ^(mixed & MASK);
  end

endmodule
