// Two-entry stream station with registered ready.
module skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic             main_valid;
  logic             spare_valid;
  logic             spare_valid_next;
  logic             ready_q;          // low in reset, so nothing is taken before release
  logic [WIDTH-1:0] main_data;
  logic [WIDTH-1:0] spare_data;

  logic push;
  logic pop;
  logic load_main;
  logic load_spare;
  logic main_clk;
  logic spare_clk;

  assign in_ready  = ready_q;
  assign out_valid = main_valid;
  assign out_data  = main_data;

  assign push = in_valid & in_ready;
  assign pop  = main_valid & out_ready;

  // OCCUPANCY
  assign load_main  = spare_valid ? pop : (push & (~main_valid | pop));
  assign load_spare = push & main_valid & ~pop;

  always_comb begin
    spare_valid_next = spare_valid;
    if (load_spare)
      spare_valid_next = 1'b1;
    else if (pop)
      spare_valid_next = 1'b0;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_valid  <= 1'b0;
      spare_valid <= 1'b0;
      ready_q     <= 1'b0;
    end else begin
      if (load_main)
        main_valid <= 1'b1;
      else if (pop)
        main_valid <= 1'b0;
      spare_valid <= spare_valid_next;
      ready_q     <= ~spare_valid_next;
    end
  end

  // DATA
  clock_gate u_main_gate (
    .clk         (clk),
    .enable      (load_main),
    .test_enable (scan_en),
    .gated_clk   (main_clk)
  );

  clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (load_spare),
    .test_enable (scan_en),
    .gated_clk   (spare_clk)
  );

  always_ff @(posedge main_clk)
    main_data <= spare_valid ? spare_data : in_data;

  always_ff @(posedge spare_clk)
    spare_data <= in_data;

endmodule
