// Two slice buffers of two banks each, with commit writes and group reads.
module slice_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        commit_valid,
  input  logic        commit_buffer,
  input  logic [2:0]  commit_track,
  input  logic [5:0]  commit_pair,
  input  logic [31:0] commit_data_bank0, // word for the bank-0 macro of the buffer
  input  logic [31:0] commit_data_bank1, // word for the bank-1 macro of the buffer

  input  logic        read_valid,
  input  logic        read_buffer,
  input  logic [6:0]  read_group,
  input  logic [1:0]  read_step,

  output logic        next_row_valid,  // row_valid and row_step of the next cycle
  output logic [1:0]  next_row_step,
  output logic        row_valid,
  output logic [1:0]  row_step,
  output logic [31:0] row_even,        // word of track 2*row_step
  output logic [31:0] row_odd          // word of track 2*row_step+1
);

  logic [3:0]  write_hit;
  logic [3:0]  access;
  logic [8:0]  next_address  [4];
  logic [31:0] next_data     [4];

  logic [3:0]  macro_enable;
  logic [3:0]  macro_write;
  logic [8:0]  macro_address [4];
  logic [31:0] macro_data    [4];
  logic [31:0] read_data     [4];
  logic [31:0] capture_q     [4];

  logic        address_valid_q;
  logic        address_buffer_q;
  logic        address_swap_q;
  logic [1:0]  address_step_q;
  logic        macro_valid_q;
  logic        macro_buffer_q;
  logic        macro_swap_q;
  logic [1:0]  macro_step_q;
  logic        capture_valid_q;
  logic        capture_buffer_q;
  logic [1:0]  capture_step_q;
  logic [31:0] pair_even [2];
  logic [31:0] pair_odd  [2];

  // MACRO PORT REGISTERS
  // Macro m is bank m[0] of buffer m[1]. Word w of track t sits in bank (t+w)%2 at address
  // 64t+w/2, the skewed mapping of "Design and Realization of High Performance Parallel FFT
  // Processor", section 4.2, so a commit pair and the two tracks of a read step never share a bank.
  for (genvar m = 0; m < 4; m++) begin : g_port
    localparam logic BUFFER = 1'(m / 2);
    localparam logic BANK   = 1'(m % 2);

    logic        port_clk;
    logic        enable_q;
    logic        write_q;
    logic [8:0]  address_q;
    logic [31:0] data_q;

    assign write_hit[m] = commit_valid & (commit_buffer == BUFFER);
    assign access[m]    = write_hit[m] | (read_valid & (read_buffer == BUFFER));

    assign next_address[m] = write_hit[m] ? {commit_track, commit_pair}
                                          : {read_step, BANK ^ read_group[0], read_group[6:1]};
    assign next_data[m]    = BANK ? commit_data_bank1 : commit_data_bank0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        write_q  <= 1'b0;
      end else begin
        enable_q <= access[m];
        write_q  <= write_hit[m];
      end
    end

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (access[m]),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      address_q <= next_address[m];
      data_q    <= next_data[m];
    end

    assign macro_enable[m]  = enable_q;
    assign macro_write[m]   = write_q;
    assign macro_address[m] = address_q;
    assign macro_data[m]    = data_q;
  end

  // MACROS
  sram_512x32 u_sram0 (
    .clk        (clk),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_data[0]),
    .read_data  (read_data[0])
  );

  sram_512x32 u_sram1 (
    .clk        (clk),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_data[1]),
    .read_data  (read_data[1])
  );

  sram_512x32 u_sram2 (
    .clk        (clk),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (macro_data[2]),
    .read_data  (read_data[2])
  );

  sram_512x32 u_sram3 (
    .clk        (clk),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (macro_data[3]),
    .read_data  (read_data[3])
  );

  // CAPTURE REGISTERS
  // Clock-to-output of the macro leaves about 1 ns, so these load every cycle straight
  // from the pins, with no gate and no logic in front.
  always_ff @(posedge clk) begin
    capture_q[0] <= read_data[0];
    capture_q[1] <= read_data[1];
    capture_q[2] <= read_data[2];
    capture_q[3] <= read_data[3];
  end

  // READ VALID PIPELINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_valid_q  <= 1'b0;
      address_buffer_q <= 1'b0;
      address_swap_q   <= 1'b0;
      address_step_q   <= 2'd0;
      macro_valid_q    <= 1'b0;
      macro_buffer_q   <= 1'b0;
      macro_swap_q     <= 1'b0;
      macro_step_q     <= 2'd0;
      capture_valid_q  <= 1'b0;
      capture_buffer_q <= 1'b0;
      capture_step_q   <= 2'd0;
    end else begin
      address_valid_q  <= read_valid;
      address_buffer_q <= read_buffer;
      address_swap_q   <= read_group[0];
      address_step_q   <= read_step;
      macro_valid_q    <= address_valid_q;
      macro_buffer_q   <= address_buffer_q;
      macro_swap_q     <= address_swap_q;
      macro_step_q     <= address_step_q;
      capture_valid_q  <= macro_valid_q;
      capture_buffer_q <= macro_buffer_q;
      capture_step_q   <= macro_step_q;
    end
  end

  // ROW TO THE CORNER TURN
  // For an odd group the even track of a pair sits in bank 1. Each macro pair selects its banks beside its own
  // capture registers, with a swap register of its own, and only the selected words cross to the band, where the
  // buffer is selected. With one select for both pairs, synthesis folded the bank and buffer selects into one gate
  // level that zig-zagged between the band and the channels (run p15), and in run p13 the fixed capture registers
  // drove the 800 um wires themselves. The pair select is kept as a module, so that synthesis keeps the split.
  for (genvar b = 0; b < 2; b++) begin : g_pair
    pair_select u_select (
      .clk        (clk),
      .rst_n      (rst_n),
      .swap_next  (macro_swap_q),
      .bank0_word (capture_q[2*b]),
      .bank1_word (capture_q[2*b+1]),
      .even_word  (pair_even[b]),
      .odd_word   (pair_odd[b])
    );
  end

  assign next_row_valid = macro_valid_q;
  assign next_row_step  = macro_step_q;
  assign row_valid      = capture_valid_q;
  assign row_step       = capture_step_q;
  assign row_even       = pair_even[capture_buffer_q];
  assign row_odd        = pair_odd[capture_buffer_q];

  // BUFFER EXCLUSION
  // The open buffer only takes commits and the decoding buffer only serves reads.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(commit_valid && read_valid && (commit_buffer == read_buffer)));

endmodule
