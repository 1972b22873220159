// =============================================================================
// mkr_egress.sv  Segment merge, egress queue and output register
// =============================================================================

module mkr_egress
  import mkr_pkg::*;
(
  input  logic      clk,
  input  logic      rst_n,
  input  logic      scan_en,

  // fixed-latency direct answers
  input  logic      direct_valid,
  input  result_t   direct,
  input  logic      ingress_in_flight,

  // walker segments and configuration answers
  input  logic      walker_valid,
  output logic      walker_ready,
  input  segment_t  walker_segment,
  input  logic      answer_valid,
  output logic      answer_ready,
  input  segment_t  answer_segment,

  // translation port
  output logic      seg_valid,
  input  logic      seg_ready,
  output segment_t  seg_data,

  output logic      stall,
  output logic      recovering,
  output logic      gap_request,
  output logic      empty
);

  localparam int DEPTH         = 10;
  localparam int INDEX_W       = 4;
  localparam int WALKER_SHARE  = 3;
  localparam int WAIT_LIMIT    = 8;
  localparam int WAIT_W        = 4;

  // ---------------------------------------------------------------------------
  // Mid-die stage of the direct path
  // ---------------------------------------------------------------------------

  logic      middle_valid;
  segment_t  middle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
    end else begin
      middle_valid <= direct_valid;
    end
  end

  always_ff @(posedge clk) begin
    middle.key    <= direct.key;
    middle.offset <= direct.offset;
    middle.length <= direct.length;
    middle.tag    <= direct.tag;
    middle.first  <= 1'b1;
    middle.last   <= 1'b1;
    middle.status <= direct.status;
    middle.pd     <= direct.pd;
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------

  logic                out_free;
  logic                overflow_push;
  logic                other_push;
  logic                bypass;
  logic                queue_push;
  segment_t            other_segment;
  logic                queue_pop;
  logic [INDEX_W-1:0]  write_index;
  logic [INDEX_W-1:0]  write_next;
  logic [INDEX_W-1:0]  read_next;
  logic [INDEX_W-1:0]  read_index;
  logic [INDEX_W:0]    count;
  logic [INDEX_W:0]    count_up;
  logic [INDEX_W:0]    count_down;
  segment_t            entry [DEPTH];
  logic                queue_empty;

  assign out_free      = ~seg_valid | seg_ready;
  assign overflow_push = middle_valid & ~out_free;
  assign queue_empty   = (count == '0);
  assign queue_pop     = out_free & ~middle_valid & ~queue_empty;

  // Directs in flight when the port stops (up to seven) always find room,
  // because the walker keeps to its share and stops while recovering. Other
  // segments are not taken while a direct answer sits in the mid-die stage,
  // so at most one segment is written a cycle and seg_ready steers no data.
  assign walker_ready  = ~recovering & ~middle_valid & ~answer_valid & (count < (INDEX_W + 1)'(WALKER_SHARE));
  assign answer_ready  = ~recovering & ~middle_valid & (count < (INDEX_W + 1)'(WALKER_SHARE));
  assign other_push    = (walker_valid & walker_ready) | (answer_valid & answer_ready);
  assign other_segment = answer_valid ? answer_segment : walker_segment;

  // A segment taken into an empty queue goes straight to a free output
  // register, so that one empty cycle in the direct stream lets it leave.
  assign bypass        = other_push & queue_empty & out_free;
  assign queue_push    = overflow_push | (other_push & ~bypass);

  function automatic logic [INDEX_W-1:0] advance(input logic [INDEX_W-1:0] index, input int step);
    int sum;
    sum = int'(index) + step;
    if (sum >= DEPTH) begin
      sum = sum - DEPTH;
    end
    return INDEX_W'(sum);
  endfunction

  assign write_next = advance(write_index, 1);
  assign count_up   = count + (INDEX_W + 1)'(1);
  assign count_down = count - (INDEX_W + 1)'(1);
  assign read_next  = advance(read_index, 1);

  // Next count for a free and for a held output register, so seg_ready
  // (late, from the port) only picks between them.
  logic             free_pop;
  logic [INDEX_W:0] count_free;
  logic [INDEX_W:0] count_held;

  assign free_pop   = ~middle_valid & ~queue_empty;
  assign count_free = (free_pop && !other_push) ? count_down : count;
  assign count_held = (middle_valid || other_push) ? count_up : count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (queue_push) begin
        write_index <= write_next;
      end
      if (queue_pop) begin
        read_index <= read_next;
      end
      count <= out_free ? count_free : count_held;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic     entry_clk;
    segment_t value;

    mkr_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (queue_push & (write_index == INDEX_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= middle_valid ? middle : other_segment;
    end

    assign entry[i] = value;
  end

  // ---------------------------------------------------------------------------
  // Output register, direct answers first
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
    end else if (out_free) begin
      seg_valid <= middle_valid | ~queue_empty | other_push;
    end
  end

  // The index never passes DEPTH - 1, and the select names only real entries,
  // so that no read falls outside the array
  segment_t head;

  always_comb begin
    head = entry[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (read_index == INDEX_W'(i)) begin
        head = entry[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      if (middle_valid) begin
        seg_data <= middle;
      end else if (!queue_empty) begin
        seg_data <= head;
      end else if (other_push) begin
        seg_data <= other_segment;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stall recovery
  // ---------------------------------------------------------------------------

  // After a stall the request port stays shut until every direct answer that
  // was in flight has left, so later direct hits keep their fixed latency.
  assign stall = seg_valid & ~seg_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recovering <= 1'b0;
    end else if (stall) begin
      recovering <= 1'b1;
    end else if (queue_empty && !middle_valid && !direct_valid && !ingress_in_flight) begin
      recovering <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Gap for a held segment
  // ---------------------------------------------------------------------------

  // A walker segment or configuration answer that direct answers have held
  // back for WAIT_LIMIT cycles in a row closes the request port for one cycle.
  // The request missing from that cycle leaves the mid-die stage empty 7
  // cycles later, and the held segment takes the output register then.
  logic              held;
  logic [WAIT_W-1:0] held_cycles;

  assign held = middle_valid & (~queue_empty | walker_valid | answer_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_cycles <= '0;
      gap_request <= 1'b0;
    end else begin
      if (!held) begin
        held_cycles <= '0;
      end else if (held_cycles != WAIT_W'(WAIT_LIMIT)) begin
        held_cycles <= held_cycles + WAIT_W'(1);
      end
      gap_request <= held & (held_cycles == WAIT_W'(WAIT_LIMIT - 1));
    end
  end

  assign empty = queue_empty & ~seg_valid & ~middle_valid;

endmodule
