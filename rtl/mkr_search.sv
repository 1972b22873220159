// =============================================================================
// mkr_search.sv  List search: capture, prefix sums, covering entry
// =============================================================================

module mkr_search
  import mkr_pkg::*;
#(
  parameter int ENTRIES_PER_STEP = 8
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // read slot as registered by the walker
  input  logic                slot_valid,
  input  logic [WALK_W-1:0]   slot_walk,
  input  list_state_t         slot_state,

  // macro outputs
  input  logic [1023:0]       line_data,
  input  logic [27:0]         line_tag,

  // lookup cycles held for the slots
  output logic                reserve_next,
  output logic                reserve_later,

  // decision stage
  output logic                step_valid,
  output logic [WALK_W-1:0]   step_walk,
  output logic                step_miss,
  output logic                step_found,
  output logic                step_done,
  output logic                step_list_end,
  output list_state_t         step_next,
  output logic [KEY_W-1:0]    entry_key,
  output logic [OFFSET_W-1:0] entry_offset,
  output logic [LENGTH_W-1:0] entry_within,
  output logic [LENGTH_W-1:0] entry_take
);

  localparam int SUM_W = 35;

  // ---------------------------------------------------------------------------
  // Sum of up to eight lengths: carry-save tree, then one adder
  // ---------------------------------------------------------------------------

  // Unused terms are passed as zero and drop out in synthesis. The carries
  // shifted out of the top bit are zero, since no sum reaches 2^35.
  function automatic logic [SUM_W-1:0] sum_of(input logic [SUM_W-1:0] terms [8]);
    logic [SUM_W-1:0] row [6];
    logic [SUM_W-1:0] part [4];
    logic [SUM_W-1:0] third [3];
    logic [SUM_W-1:0] last [2];
    row[0]   = terms[0] ^ terms[1] ^ terms[2];
    row[1]   = ((terms[0] & terms[1]) | (terms[0] & terms[2]) | (terms[1] & terms[2])) << 1;
    row[2]   = terms[3] ^ terms[4] ^ terms[5];
    row[3]   = ((terms[3] & terms[4]) | (terms[3] & terms[5]) | (terms[4] & terms[5])) << 1;
    row[4]   = terms[6];
    row[5]   = terms[7];
    part[0]  = row[0] ^ row[1] ^ row[2];
    part[1]  = ((row[0] & row[1]) | (row[0] & row[2]) | (row[1] & row[2])) << 1;
    part[2]  = row[3] ^ row[4] ^ row[5];
    part[3]  = ((row[3] & row[4]) | (row[3] & row[5]) | (row[4] & row[5])) << 1;
    third[0] = part[0] ^ part[1] ^ part[2];
    third[1] = ((part[0] & part[1]) | (part[0] & part[2]) | (part[1] & part[2])) << 1;
    third[2] = part[3];
    last[0]  = third[0] ^ third[1] ^ third[2];
    last[1]  = ((third[0] & third[1]) | (third[0] & third[2]) | (third[1] & third[2])) << 1;
    return last[0] + last[1];
  endfunction

  // ---------------------------------------------------------------------------
  // Read stage, beside the macro edge
  // ---------------------------------------------------------------------------

  logic               read_valid;
  logic [WALK_W-1:0]  read_walk;
  list_state_t        read_state;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_walk  <= slot_walk;
    read_state <= slot_state;
  end

  // ---------------------------------------------------------------------------
  // Capture stage
  // ---------------------------------------------------------------------------

  logic               capture_valid;
  logic [WALK_W-1:0]  capture_walk;
  list_state_t        capture_state;
  logic               capture_hit;
  logic [1023:0]      capture_line;
  logic [35:0]        capture_end;
  logic               capture_end_high;
  logic               capture_skip_high;
  logic [8:0]         capture_in_list;
  logic [8:0]         read_in_list;
  logic [OFFSET_W:0]  read_end;
  logic               capture_clk;

  assign read_end = {1'b0, read_state.skip} + {33'd0, read_state.length};

  // entries of the line that lie inside the list, from the position alone
  always_comb begin
    for (int k = 0; k < 9; k++) begin
      read_in_list[k] = (k >= int'(read_state.pos)) &&
                        ((read_state.entries_left[COUNT_W-1:4] != '0) ||
                         (read_state.entries_left[3:0] > 4'(k - int'(read_state.pos))));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    capture_walk      <= read_walk;
    capture_state     <= read_state;
    capture_hit       <= line_tag[27] & (line_tag[26:0] == read_state.line[LINE_W-1:6]);
    capture_end       <= read_end[35:0];
    capture_end_high  <= (read_end[OFFSET_W:36] != '0);
    capture_skip_high <= (read_state.skip[OFFSET_W-1:36] != '0);
    capture_in_list   <= read_in_list;
  end

  // The 1,024-bit line bank loads only on a read.
  mkr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_line <= line_data;
  end

  // ---------------------------------------------------------------------------
  // Entry fields, lengths outside the list taken as zero
  // ---------------------------------------------------------------------------

  logic [LENGTH_W-1:0] entry_length [8];
  logic [KEY_W-1:0]    line_key [8];
  logic [OFFSET_W-1:0] line_offset [8];

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      line_key[j]     = capture_line[128*j +: 32];
      line_offset[j]  = capture_line[128*j + 32 +: 64];
      entry_length[j] = capture_in_list[j] ? capture_line[128*j + 96 +: 32] : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Prefix sum stage
  // ---------------------------------------------------------------------------

  logic               prefix_valid;
  logic [WALK_W-1:0]  prefix_walk;
  list_state_t        prefix_state;
  logic               prefix_hit;
  logic [8:0]         prefix_in_list;
  logic [35:0]        prefix_end;
  logic               prefix_end_high;
  logic               prefix_skip_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_valid <= 1'b0;
    end else begin
      prefix_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    prefix_walk      <= capture_walk;
    prefix_state     <= capture_state;
    prefix_hit       <= capture_hit;
    prefix_in_list   <= capture_in_list;
    prefix_end       <= capture_end;
    prefix_end_high  <= capture_end_high;
    prefix_skip_high <= capture_skip_high;
  end

  // ---------------------------------------------------------------------------
  // Compare stage
  // ---------------------------------------------------------------------------

  logic               compare_valid;
  logic [WALK_W-1:0]  compare_walk;
  list_state_t        compare_state;
  logic               compare_hit;
  logic [8:0]         compare_in_list;
  logic [LENGTH_W-1:0] compare_end;
  logic [SUM_W-1:0]   compare_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= prefix_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_walk    <= prefix_walk;
    compare_state   <= prefix_state;
    compare_hit     <= prefix_hit;
    compare_in_list <= prefix_in_list;
    compare_end     <= prefix_end[LENGTH_W-1:0];
  end

  // Selected entry, as seen by the decision stage
  logic               select_found;
  logic [2:0]         select_index;
  logic [KEY_W-1:0]   select_key;
  logic [OFFSET_W-1:0] select_offset;
  logic [LENGTH_W-1:0] select_sum;
  logic [LENGTH_W-1:0] select_sum_before;
  logic               select_done;

  if (ENTRIES_PER_STEP == 8) begin : g_eight

    logic [SUM_W-1:0]    prefix_sum [8];
    logic [KEY_W-1:0]    prefix_key [8];
    logic [OFFSET_W-1:0] prefix_offset [8];
    logic                prefix_clk;

    mkr_clock_gate u_prefix_gate (
      .clk         (clk),
      .enable      (capture_valid),
      .test_enable (scan_en),
      .gated_clk   (prefix_clk)
    );

    always_ff @(posedge prefix_clk) begin
      for (int j = 0; j < 8; j++) begin
        prefix_key[j]    <= line_key[j];
        prefix_offset[j] <= line_offset[j];
      end
    end

    // all eight prefix sums in one stage
    always_ff @(posedge clk) begin
      for (int j = 0; j < 8; j++) begin
        logic [SUM_W-1:0] terms [8];
        for (int k = 0; k < 8; k++) begin
          terms[k] = (k <= j) ? SUM_W'(entry_length[k]) : '0;
        end
        prefix_sum[j] <= sum_of(terms);
      end
    end

    // compare, priority encode and select in the next stage
    logic [7:0]          covering;
    logic [7:0]          done;
    logic [7:0]          first;

    // The sums never fall along the line, so the covering bits form a
    // thermometer and the first one is found from its neighbour alone.
    always_comb begin
      for (int j = 0; j < 8; j++) begin
        covering[j] = ~prefix_skip_high & ({1'b0, prefix_sum[j]} > prefix_state.skip[35:0]);
        done[j]     = ~prefix_end_high & ({1'b0, prefix_sum[j]} >= prefix_end);
      end
      first[0] = covering[0];
      for (int j = 1; j < 8; j++) begin
        first[j] = covering[j] & ~covering[j-1];
      end
    end

    logic               compare_found;
    logic [2:0]         compare_index;
    logic [KEY_W-1:0]   compare_key;
    logic [OFFSET_W-1:0] compare_offset;
    logic [LENGTH_W-1:0] compare_sum;
    logic [LENGTH_W-1:0] compare_sum_before;
    logic               compare_done;

    always_ff @(posedge clk) begin
      compare_found <= |covering;
      compare_total <= prefix_sum[7];
      compare_index      <= '0;
      compare_key        <= '0;
      compare_offset     <= '0;
      compare_sum        <= '0;
      compare_sum_before <= '0;
      compare_done       <= 1'b0;
      for (int j = 0; j < 8; j++) begin
        if (first[j]) begin
          compare_index      <= 3'(j);
          compare_key        <= prefix_key[j];
          compare_offset     <= prefix_offset[j];
          compare_sum        <= prefix_sum[j][LENGTH_W-1:0];
          compare_sum_before <= (j == 0) ? '0 : prefix_sum[(j == 0) ? 0 : j - 1][LENGTH_W-1:0];
          compare_done       <= done[j];
        end
      end
    end

    assign select_found      = compare_found;
    assign select_index      = compare_index;
    assign select_key        = compare_key;
    assign select_offset     = compare_offset;
    assign select_sum        = compare_sum;
    assign select_sum_before = compare_sum_before;
    assign select_done       = compare_done;

  end else begin : g_four

    // first half: sums, compares and the first covering entry of 0 to 3
    logic                half_found;
    logic [2:0]          half_index;
    logic [KEY_W-1:0]    half_key;
    logic [OFFSET_W-1:0] half_offset;
    logic [LENGTH_W-1:0] half_sum;
    logic [LENGTH_W-1:0] half_sum_before;
    logic                half_done;
    logic [SUM_W-1:0]    half_total;
    logic [KEY_W-1:0]    upper_key [4];
    logic [OFFSET_W-1:0] upper_offset [4];
    logic [LENGTH_W-1:0] upper_length [4];
    logic                upper_clk;

    always_ff @(posedge clk) begin
      logic [SUM_W-1:0]    sum;
      logic [LENGTH_W-1:0] sum_prior;
      logic                seen;
      logic [SUM_W-1:0]    terms [8];
      sum             = '0;
      seen            = 1'b0;
      half_found      <= 1'b0;
      half_index      <= '0;
      half_key        <= '0;
      half_offset     <= '0;
      half_sum        <= '0;
      half_sum_before <= '0;
      half_done       <= 1'b0;
      for (int j = 0; j < 4; j++) begin
        sum_prior = sum[LENGTH_W-1:0];
        for (int k = 0; k < 8; k++) begin
          terms[k] = (k <= j) ? SUM_W'(entry_length[k]) : '0;
        end
        sum = sum_of(terms);
        if (!seen && !capture_skip_high && {1'b0, sum} > capture_state.skip[35:0]) begin
          seen            = 1'b1;
          half_found      <= 1'b1;
          half_index      <= 3'(j);
          half_key        <= line_key[j];
          half_offset     <= line_offset[j];
          half_sum        <= sum[LENGTH_W-1:0];
          half_sum_before <= sum_prior;
          half_done       <= ~capture_end_high & ({1'b0, sum} >= capture_end);
        end
      end
      half_total <= sum;
    end

    mkr_clock_gate u_upper_gate (
      .clk         (clk),
      .enable      (capture_valid),
      .test_enable (scan_en),
      .gated_clk   (upper_clk)
    );

    always_ff @(posedge upper_clk) begin
      for (int j = 0; j < 4; j++) begin
        upper_key[j]    <= line_key[j + 4];
        upper_offset[j] <= line_offset[j + 4];
        upper_length[j] <= entry_length[j + 4];
      end
    end

    // second half carries the first half's total, then the two are merged
    logic               compare_found;
    logic [2:0]         compare_index;
    logic [KEY_W-1:0]   compare_key;
    logic [OFFSET_W-1:0] compare_offset;
    logic [LENGTH_W-1:0] compare_sum;
    logic [LENGTH_W-1:0] compare_sum_before;
    logic               compare_done;

    always_ff @(posedge clk) begin
      logic [SUM_W-1:0]    sum;
      logic [LENGTH_W-1:0] sum_prior;
      logic                seen;
      logic [SUM_W-1:0]    terms [8];
      sum  = half_total;
      seen = half_found;
      compare_found      <= half_found;
      compare_index      <= half_index;
      compare_key        <= half_key;
      compare_offset     <= half_offset;
      compare_sum        <= half_sum;
      compare_sum_before <= half_sum_before;
      compare_done       <= half_done;
      for (int j = 0; j < 4; j++) begin
        sum_prior = sum[LENGTH_W-1:0];
        terms[0]  = half_total;
        for (int k = 0; k < 4; k++) begin
          terms[k + 1] = (k <= j) ? SUM_W'(upper_length[k]) : '0;
        end
        for (int k = 5; k < 8; k++) begin
          terms[k] = '0;
        end
        sum = sum_of(terms);
        if (!seen && !prefix_skip_high && {1'b0, sum} > prefix_state.skip[35:0]) begin
          seen               = 1'b1;
          compare_found      <= 1'b1;
          compare_index      <= 3'(j + 4);
          compare_key        <= upper_key[j];
          compare_offset     <= upper_offset[j];
          compare_sum        <= sum[LENGTH_W-1:0];
          compare_sum_before <= sum_prior;
          compare_done       <= ~prefix_end_high & ({1'b0, sum} >= prefix_end);
        end
      end
      compare_total <= sum;
    end

    assign select_found      = compare_found;
    assign select_index      = compare_index;
    assign select_key        = compare_key;
    assign select_offset     = compare_offset;
    assign select_sum        = compare_sum;
    assign select_sum_before = compare_sum_before;
    assign select_done       = compare_done;

  end

  // ---------------------------------------------------------------------------
  // Decision stage: next position and the covered entry
  // ---------------------------------------------------------------------------

  logic [3:0]          consumed;
  logic                list_end;
  logic [OFFSET_W-1:0] skip_past_line;
  logic [LENGTH_W-1:0] remaining;
  logic [LENGTH_W-1:0] into_entry;
  logic [LENGTH_W-1:0] take;

  assign skip_past_line = compare_state.skip - {29'd0, compare_total};
  // These differences are known to fit in 32 bits, so only the low bits are formed.
  assign remaining      = compare_end - select_sum;
  assign into_entry     = compare_state.skip[LENGTH_W-1:0] - select_sum_before;
  assign take           = select_sum - compare_state.skip[LENGTH_W-1:0];

  always_comb begin
    if (select_found) begin
      consumed = {1'b0, select_index} + 4'd1 - {1'b0, compare_state.pos};
      list_end = ~compare_in_list[select_index + 4'd1];
    end else begin
      consumed = 4'd8 - {1'b0, compare_state.pos};
      list_end = ~compare_in_list[8];
    end
  end

  always_comb begin
    step_next              = compare_state;
    step_next.entries_left = list_end ? '0 : compare_state.entries_left - {12'd0, consumed};
    if (select_found) begin
      step_next.pos    = select_index + 3'd1;
      step_next.line   = compare_state.line + {32'd0, (select_index == 3'd7)};
      step_next.skip   = '0;
      step_next.length = select_done ? '0 : remaining;
    end else begin
      step_next.pos    = 3'd0;
      step_next.line   = compare_state.line + 1'b1;
      step_next.skip   = skip_past_line;
    end
  end

  assign step_valid    = compare_valid;
  assign step_walk     = compare_walk;
  assign step_miss     = ~compare_hit;
  assign step_found    = select_found;
  assign step_done     = select_found & select_done;
  assign step_list_end = list_end;
  assign entry_key     = select_key;
  assign entry_offset  = select_offset;
  assign entry_within  = into_entry;
  assign entry_take    = select_done ? compare_state.length : take;

  // ---------------------------------------------------------------------------
  // Lookup cycles held for the slots
  // ---------------------------------------------------------------------------

  assign reserve_next  = prefix_valid & prefix_hit;
  assign reserve_later = capture_valid & capture_hit;

endmodule
