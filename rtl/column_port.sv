// Request service, group read sequencing and the column queue of the partition.
module column_port #(
  parameter int DEPTH = 13               // column queue entries, head register included
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [11:0] request_data,
  input  logic        request_valid,
  output logic        request_ready,

  input  logic [11:0] through_request_in_data,
  input  logic        through_request_in_valid,
  output logic        through_request_in_ready,
  output logic [11:0] through_request_out_data,
  output logic        through_request_out_valid,
  input  logic        through_request_out_ready,

  output logic [64:0] column_out_data,
  output logic        column_out_valid,
  input  logic        column_out_ready,

  input  logic [64:0] through_column_in_data,
  input  logic        through_column_in_valid,
  output logic        through_column_in_ready,
  output logic [64:0] through_column_out_data,
  output logic        through_column_out_valid,
  input  logic        through_column_out_ready,

  output logic        close_valid,
  output logic [3:0]  close_slice,
  input  logic        close_done,
  input  logic [7:0]  close_erasures,
  input  logic        close_buffer,

  output logic        release_valid,
  output logic        release_buffer,

  output logic        read_valid,
  output logic        read_buffer,
  output logic [6:0]  read_group,
  output logic [1:0]  read_step,

  input  logic        turned_valid,
  input  logic [63:0] turned_data
);

  localparam int COUNT_WIDTH   = $clog2(DEPTH + 1);
  localparam int RING          = DEPTH - 1;
  localparam int POINTER_WIDTH = $clog2(RING);

  logic [11:0]              pending_request;
  logic                     pending_valid;
  logic                     pending_close;
  logic [6:0]               pending_group;
  logic                     request_pop;
  logic                     start_allowed;
  logic                     group_room;
  logic                     group_accept;
  logic                     close_accept;

  logic                     reading_q;
  logic [1:0]               step_q;
  logic [6:0]               group_q;
  logic [1:0]               spacing_q;     // cycles a new group must still wait after a lone one
  logic                     buffer_q;
  logic                     release_q;
  logic [COUNT_WIDTH-1:0]   reserved_q;    // columns accepted and not yet sent on
  logic [COUNT_WIDTH-1:0]   flight_q;      // columns accepted and not yet queued
  logic [COUNT_WIDTH-1:0]   reserved_next;
  logic [COUNT_WIDTH-1:0]   flight_next;

  logic                     push_valid;
  logic [64:0]              push_data;
  logic                     pop;
  logic                     head_free;
  logic                     ring_empty;
  logic                     head_from_ring;
  logic                     head_from_push;
  logic                     head_load;
  logic                     ring_write;
  logic                     head_clk;
  logic                     head_valid_q;
  logic [64:0]              head_data_q;
  logic [64:0]              ring_data_q [RING];
  logic [POINTER_WIDTH-1:0] write_pointer_q;
  logic [POINTER_WIDTH-1:0] read_pointer_q;
  logic [COUNT_WIDTH-1:0]   ring_count_q;

  // STATIONS
  skid_buffer #(.WIDTH(12)) u_request_register (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   (request_data),
    .in_valid  (request_valid),
    .in_ready  (request_ready),
    .out_data  (pending_request),
    .out_valid (pending_valid),
    .out_ready (request_pop)
  );

  skid_buffer #(.WIDTH(12)) u_request_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   (through_request_in_data),
    .in_valid  (through_request_in_valid),
    .in_ready  (through_request_in_ready),
    .out_data  (through_request_out_data),
    .out_valid (through_request_out_valid),
    .out_ready (through_request_out_ready)
  );

  skid_buffer #(.WIDTH(65)) u_column_station (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_data   (through_column_in_data),
    .in_valid  (through_column_in_valid),
    .in_ready  (through_column_in_ready),
    .out_data  (through_column_out_data),
    .out_valid (through_column_out_valid),
    .out_ready (through_column_out_ready)
  );

  // REQUEST ADMISSION
  // A group is taken only with room for its four columns, counting those in flight,
  // so the capture registers and the corner turn never hold. A close waits until every
  // earlier column is queued, which keeps the status word in request order.
  assign pending_close = pending_request[11];
  assign pending_group = pending_request[6:0];

  assign start_allowed = ~reading_q & ((spacing_q == 2'd0) | (spacing_q == 2'd3));
  assign group_room    = reserved_q <= COUNT_WIDTH'(DEPTH - 4);
  assign group_accept  = pending_valid & ~pending_close & start_allowed & group_room;

  assign close_valid  = pending_valid & pending_close & (flight_q == '0) & (reserved_q != COUNT_WIDTH'(DEPTH));
  assign close_slice  = pending_request[10:7];
  assign close_accept = close_valid & close_done;
  assign request_pop  = group_accept | close_accept;

  // GROUP READ SEQUENCE
  // After a group that was not followed at once, the next may start only when the
  // corner turn has drained it (three cycles later), since both share its switch.
  assign read_valid  = group_accept | reading_q;
  assign read_buffer = buffer_q;
  assign read_group  = reading_q ? group_q : pending_group;
  assign read_step   = reading_q ? step_q : 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q <= 1'b0;
      step_q    <= 2'd0;
      group_q   <= 7'd0;
      spacing_q <= 2'd0;
      buffer_q  <= 1'b0;
      release_q <= 1'b0;
    end else begin
      if (group_accept) begin
        reading_q <= 1'b1;
        step_q    <= 2'd1;
        group_q   <= pending_group;
      end else if (reading_q) begin
        step_q <= step_q + 2'd1;
        if (step_q == 2'd3)
          reading_q <= 1'b0;
      end

      if (reading_q && step_q == 2'd3)
        spacing_q <= 2'd3;
      else if (spacing_q != 2'd0)
        spacing_q <= spacing_q - 2'd1;

      if (close_accept)
        buffer_q <= close_buffer;

      release_q <= reading_q & (step_q == 2'd3) & (group_q == 7'd127);
    end
  end

  assign release_valid  = release_q;
  assign release_buffer = buffer_q;

  // COLUMN CREDIT
  always_comb begin
    reserved_next = reserved_q;
    if (group_accept)
      reserved_next = reserved_next + COUNT_WIDTH'(4);
    if (close_accept)
      reserved_next = reserved_next + COUNT_WIDTH'(1);
    if (pop)
      reserved_next = reserved_next - COUNT_WIDTH'(1);
  end

  always_comb begin
    flight_next = flight_q;
    if (group_accept)
      flight_next = flight_next + COUNT_WIDTH'(4);
    if (turned_valid)
      flight_next = flight_next - COUNT_WIDTH'(1);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserved_q <= '0;
      flight_q   <= '0;
    end else begin
      reserved_q <= reserved_next;
      flight_q   <= flight_next;
    end
  end

  // COLUMN QUEUE
  // The head register drives the port and a ring behind it takes what the head cannot.
  // Eleven entries keep one column per cycle around the eight-cycle loop from admission
  // to returned credit. Two more cover the inner placements, whose columns wait two
  // cycles at the spine for those of the outer partitions.
  assign push_valid = turned_valid | close_accept;
  assign push_data  = close_accept ? {1'b1, 56'd0, close_erasures} : {1'b0, turned_data};

  assign pop            = head_valid_q & column_out_ready;
  assign head_free      = ~head_valid_q | pop;
  assign ring_empty     = ring_count_q == '0;
  assign head_from_ring = head_free & ~ring_empty;
  assign head_from_push = head_free & ring_empty & push_valid;
  assign head_load      = head_from_ring | head_from_push;
  assign ring_write     = push_valid & ~head_from_push;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q    <= 1'b0;
      write_pointer_q <= '0;
      read_pointer_q  <= '0;
      ring_count_q    <= '0;
    end else begin
      if (head_free)
        head_valid_q <= head_load;

      if (ring_write)
        write_pointer_q <= (write_pointer_q == POINTER_WIDTH'(RING - 1)) ? '0 : write_pointer_q + 1'b1;

      if (head_from_ring)
        read_pointer_q <= (read_pointer_q == POINTER_WIDTH'(RING - 1)) ? '0 : read_pointer_q + 1'b1;

      if (ring_write && !head_from_ring)
        ring_count_q <= ring_count_q + 1'b1;
      else if (head_from_ring && !ring_write)
        ring_count_q <= ring_count_q - 1'b1;
    end
  end

  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk)
    head_data_q <= ring_empty ? push_data : ring_data_q[read_pointer_q];

  for (genvar e = 0; e < RING; e++) begin : g_ring
    logic        entry_clk;
    logic [64:0] entry_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (ring_write & (write_pointer_q == POINTER_WIDTH'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry_q <= push_data;

    assign ring_data_q[e] = entry_q;
  end

  assign column_out_valid = head_valid_q;
  assign column_out_data  = head_data_q;

  // CREDIT CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    !(ring_write && !head_from_ring && ring_count_q == COUNT_WIDTH'(RING)));

  assert property (@(posedge clk) disable iff (!rst_n)
    reserved_q <= COUNT_WIDTH'(DEPTH));

endmodule
