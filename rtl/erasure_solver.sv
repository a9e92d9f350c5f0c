// Gauss-Jordan solver of the erasure locator system of a slice, one row update per cycle.
module erasure_solver
  import gf256_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  map_valid,       // taken while idle or done
  input  logic                  slice_take,      // a DECODE was taken, its map is still to land
  input  logic [31:0]           erasure_map,     // bit t set when track t is erased

  output logic                  solved,          // results final, held until the next map
  output logic                  solve_near,      // results final within NEAR_CYCLES, for the slice in decode
  output logic                  fail,            // more than six erased tracks
  output logic [2:0]            data_erasures,   // rows 0 to data_erasures-1 are data tracks
  output logic [5:0][4:0]       row_tracks,      // erased track of each row, increasing, 31 when unused
  output logic [5:0][5:0][7:0]  coefficients     // [i][j] weight of S_j in the value of row i
);

  localparam int               NEAR_CYCLES = 13;  // group request to its first column in the syndrome register
  localparam logic [255:0][7:0] INVERSES = inverse_table();
  localparam logic [31:0][7:0]  LOCATORS = locator_table();

  typedef enum logic [2:0] {
    PHASE_IDLE,
    PHASE_EXTRACT,
    PHASE_BUILD,
    PHASE_SOLVE,
    PHASE_DONE
  } phase_t;

  phase_t     phase;
  logic [2:0] extract_count;     // tracks taken from the map
  logic [2:0] erased_count;
  logic [2:0] data_count;
  logic       fail_flag;
  logic [2:0] column;            // pivot column, or the source row of a build step
  logic [2:0] target;            // row written in this step
  logic       normalize;         // this step scales the pivot row
  logic       pivot_settling;    // the next pivot changed in the last step

  logic [31:0]      remaining;
  logic [7:0]       pivot_inverse;
  logic [11:0][7:0] matrix [6];  // entries 0-5 Vandermonde part, 6-11 identity part

  logic       map_take;
  logic       extract;
  logic       building;
  logic       eliminating;
  logic       row_update;
  logic [2:0] target_after;
  logic [2:0] column_after;

  assign map_take    = map_valid && (phase == PHASE_IDLE || phase == PHASE_DONE);
  assign extract     = (phase == PHASE_EXTRACT);
  assign building    = (phase == PHASE_BUILD);
  assign eliminating = (phase == PHASE_SOLVE) && !normalize;

  // A waiting normalize step leaves the matrix unchanged.
  assign row_update = extract || building || ((phase == PHASE_SOLVE) && !(normalize && pivot_settling));

  assign target_after = (target == erased_count - 3'd1) ? 3'd0 : target + 3'd1;
  assign column_after = (column == erased_count - 3'd1) ? 3'd0 : column + 3'd1;

  // TRACK EXTRACTION
  logic [31:0]      lower_set;     // bit p: a bit below p is set in remaining
  logic [31:0]      lowest;
  logic [4:0][31:0] index_terms;
  logic [4:0]       lowest_track;
  logic             found;
  logic [4:0]       taken_track;
  logic             leftover;      // still set after the sixth track
  logic [2:0]       erased_next;

  always_comb begin
    lower_set = {remaining[30:0], 1'b0};
    for (int span = 1; span < 32; span = span * 2)
      lower_set = lower_set | (lower_set << span);
    lowest = remaining & ~lower_set;
    for (int b = 0; b < 5; b++) begin
      for (int t = 0; t < 32; t++)
        index_terms[b][t] = lowest[t] & 1'((t >> b) & 1);
      lowest_track[b] = |index_terms[b];
    end
  end

  assign found       = |remaining;
  assign taken_track = found ? lowest_track : 5'd31;
  assign leftover    = |(remaining & lower_set);
  assign erased_next = erased_count + 3'(found);

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase          <= PHASE_IDLE;
      extract_count  <= '0;
      erased_count   <= '0;
      data_count     <= '0;
      fail_flag      <= 1'b0;
      column         <= '0;
      target         <= '0;
      normalize      <= 1'b0;
      pivot_settling <= 1'b0;
    end else begin
      pivot_settling <= eliminating && (target == column + 3'd1);

      case (phase)
        PHASE_IDLE,
        PHASE_DONE: begin
          if (map_take) begin
            phase         <= PHASE_EXTRACT;
            extract_count <= '0;
            erased_count  <= '0;
            data_count    <= '0;
            column        <= 3'd1;
            target        <= 3'd1;
          end
        end

        // A failed map or one with fewer than two tracks needs no solve.
        PHASE_EXTRACT: begin
          extract_count <= extract_count + 3'd1;
          erased_count  <= erased_next;
          if (found && lowest_track < 5'd26)
            data_count <= data_count + 3'd1;
          if (extract_count == 3'd5) begin
            fail_flag <= leftover;
            if (leftover || erased_next < 3'd2) begin
              phase <= PHASE_DONE;
            end else if (erased_next == 3'd2) begin
              phase     <= PHASE_SOLVE;
              column    <= '0;
              target    <= 3'd1;
              normalize <= 1'b0;
            end else begin
              phase  <= PHASE_BUILD;
              column <= 3'd1;
              target <= 3'd2;
            end
          end
        end

        PHASE_BUILD: begin
          if (target == erased_count - 3'd1) begin
            phase     <= PHASE_SOLVE;
            column    <= '0;
            target    <= 3'd1;
            normalize <= 1'b0;
          end else begin
            column <= target;
            target <= target + 3'd1;
          end
        end

        PHASE_SOLVE: begin
          if (normalize) begin
            if (!pivot_settling) begin
              normalize <= 1'b0;
              target    <= column_after;
            end
          end else if (target_after == column) begin
            if (column == erased_count - 3'd1) begin
              phase <= PHASE_DONE;
            end else begin
              column    <= column + 3'd1;
              target    <= column + 3'd1;
              normalize <= 1'b1;
            end
          end else begin
            target <= target_after;
          end
        end

        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // MAP AND TRACKS
  logic remaining_clock;
  logic track_clock;

  clock_gate u_remaining_gate (
    .clk         (clk),
    .enable      (map_take || extract),
    .test_enable (scan_en),
    .gated_clk   (remaining_clock)
  );

  always_ff @(posedge remaining_clock)
    remaining <= map_take ? erasure_map : (remaining & lower_set);

  clock_gate u_track_gate (
    .clk         (clk),
    .enable      (extract),
    .test_enable (scan_en),
    .gated_clk   (track_clock)
  );

  always_ff @(posedge track_clock) begin
    for (int i = 0; i < 6; i++)
      if (extract_count == 3'(i))
        row_tracks[i] <= taken_track;
  end

  // ROW UPDATE
  // The matrix is built through the same datapath. Row 0 is written when the
  // map is taken, row 1 (the locators) one entry per extracted track, and
  // each further row is the row above times the locators.
  //
  // Rows are never swapped. Every leading minor of the matrix is the
  // Vandermonde determinant of distinct locators, so no pivot is zero. Row 0
  // is all ones, so column 0 needs no normalize step.
  logic [7:0]       taken_locator;
  logic [11:0][7:0] target_row;
  logic [7:0]       factor;
  logic [11:0][7:0] pivot_row;
  logic [11:0][7:0] factors;
  logic [11:0][7:0] products;
  logic [2:0]       unit_row;
  logic [11:0][7:0] updated_row;

  assign taken_locator = LOCATORS[taken_track];
  assign unit_row      = map_take ? 3'd0 : target;

  always_comb begin
    target_row = matrix[target];
    pivot_row  = matrix[column];
    factor     = normalize ? pivot_inverse : target_row[column];
    for (int k = 0; k < 12; k++) begin
      factors[k]  = (building && k < 6) ? matrix[1][k] : factor;
      products[k] = gf_multiply(factors[k], pivot_row[k]);
    end
    for (int k = 0; k < 12; k++) begin
      if ((map_take || extract || building) && k >= 6)
        updated_row[k] = (unit_row == 3'(k - 6)) ? 8'h01 : 8'h00;
      else if (map_take)
        updated_row[k] = 8'h01;
      else if (extract)
        updated_row[k] = (extract_count == 3'(k)) ? taken_locator : pivot_row[k];
      else if (eliminating)
        updated_row[k] = target_row[k] ^ products[k];
      else
        updated_row[k] = products[k];
    end
  end

  // MATRIX
  for (genvar r = 0; r < 6; r++) begin : g_row
    logic             row_clock;
    logic [11:0][7:0] row_value;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      ((row_update && target == 3'(r)) || (map_take && r == 0)),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    always_ff @(posedge row_clock)
      row_value <= updated_row;

    assign matrix[r] = row_value;
  end

  // PIVOT INVERSE
  // The inverse is looked up from the registered diagonal one step ahead of
  // its use, which keeps the table out of the row update path.
  logic [2:0]      pivot_index;
  logic [5:0][7:0] diagonal;
  logic [7:0]      pivot_entry;
  logic            inverse_clock;

  always_comb begin
    for (int i = 0; i < 6; i++)
      diagonal[i] = matrix[i][i];
    pivot_index = normalize ? column : column + 3'd1;
    pivot_entry = (pivot_index < 3'd6) ? diagonal[pivot_index] : 8'h00;
  end

  clock_gate u_inverse_gate (
    .clk         (clk),
    .enable      (phase == PHASE_SOLVE),
    .test_enable (scan_en),
    .gated_clk   (inverse_clock)
  );

  always_ff @(posedge inverse_clock)
    pivot_inverse <= INVERSES[pivot_entry];

  // SOLVE NEAR
  // From the end of extraction the schedule is fixed by the track count, so a counter loaded there reaches zero in
  // the cycle that solved rises. During extraction the count is not known yet, except once the map is used up with
  // at most three tracks, whose solve ends within NEAR_CYCLES. A failed map is done at once, and its count, which
  // takes six tracks, runs out unused.
  logic [5:0] solve_left;
  logic [5:0] solve_length;
  logic       map_current;      // the landed map belongs to the slice in decode

  always_comb begin
    case (erased_next)
      3'd2:    solve_length = 6'd4;
      3'd3:    solve_length = 6'd9;
      3'd4:    solve_length = 6'd17;
      3'd5:    solve_length = 6'd27;
      3'd6:    solve_length = 6'd39;
      default: solve_length = 6'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      solve_left  <= '0;
      map_current <= 1'b0;
    end else begin
      if (extract && extract_count == 3'd5)
        solve_left <= solve_length;
      else if (solve_left != '0)
        solve_left <= solve_left - 6'd1;

      if (slice_take)
        map_current <= 1'b0;
      else if (map_take)
        map_current <= 1'b1;
    end
  end

  assign solve_near = map_current && (solved || (extract ? (!found && erased_count <= 3'd3)
                                                        : (solve_left <= 6'(NEAR_CYCLES))));

  assert property (@(posedge clk) disable iff (!rst_n)
    !(phase == PHASE_BUILD || phase == PHASE_SOLVE) || solve_left != '0);

  assert property (@(posedge clk) disable iff (!rst_n)
    !solved || fail_flag || solve_left == '0);

  // RESULTS
  assign solved        = (phase == PHASE_DONE);
  assign fail          = fail_flag;
  assign data_erasures = data_count;

  always_comb begin
    for (int i = 0; i < 6; i++)
      for (int j = 0; j < 6; j++)
        coefficients[i][j] = matrix[i][6 + j];
  end

endmodule
