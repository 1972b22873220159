// =============================================================================
// mkr_lookup_arbiter.sv  Owner of each key-context lookup cycle
// =============================================================================

module mkr_lookup_arbiter (
  input  logic clk,
  input  logic rst_n,

  // lookup cycles held by read slots, two and three cycles ahead
  input  logic reserve_next,
  input  logic reserve_later,

  // requesters
  input  logic fill_request,
  input  logic walker_request,
  input  logic ingress_open,
  input  logic sweeping,

  // owner of the next cycle
  output logic ingress_ahead,
  output logic walker_ahead,

  // owner of this cycle
  output logic fill_first,
  output logic fill_second
);

  // ---------------------------------------------------------------------------
  // Decision two cycles ahead
  // ---------------------------------------------------------------------------

  logic fill_first_ahead;
  logic fill_second_ahead;
  logic walker_turn;
  logic take_fill;
  logic take_walker;
  logic take_ingress;
  logic free;

  // The slot's own cycle wins, then the second cycle of a fill, then a new
  // fill, which needs two free cycles in a row.
  assign free         = ~reserve_next & ~fill_first_ahead & ~sweeping;
  assign take_fill    = free & fill_request & ~reserve_later & ~fill_second_ahead & ~fill_first;
  assign take_walker  = free & ~take_fill & walker_request & (walker_turn | ~ingress_open);
  assign take_ingress = free & ~take_fill & ingress_open & ~take_walker;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_first_ahead  <= 1'b0;
      fill_second_ahead <= 1'b0;
      walker_ahead      <= 1'b0;
      ingress_ahead     <= 1'b0;
      fill_first        <= 1'b0;
      fill_second       <= 1'b0;
      walker_turn       <= 1'b0;
    end else begin
      fill_first_ahead  <= take_fill;
      fill_second_ahead <= fill_first_ahead;
      walker_ahead      <= take_walker;
      ingress_ahead     <= take_ingress;
      fill_first        <= fill_first_ahead;
      fill_second       <= fill_second_ahead;
      if (take_walker && ingress_open) begin
        walker_turn <= 1'b0;
      end else if (take_ingress && walker_request) begin
        walker_turn <= 1'b1;
      end
    end
  end

endmodule
