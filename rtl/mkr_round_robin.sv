// =============================================================================
// mkr_round_robin.sv  Round-robin picker with a rotating start
// =============================================================================

module mkr_round_robin #(
  parameter int N       = 16,
  parameter int INDEX_W = 4
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [N-1:0]       request,
  input  logic               take,
  output logic               any,
  output logic [INDEX_W-1:0] index
);

  // Requests above the last grant go first. The mask is kept as a register,
  // and both candidates are found side by side, so no shift, add or wide
  // select lies ahead of the prefix logic.
  logic [N-1:0] above;
  logic [N-1:0] upper;
  logic [N-1:0] upper_below;
  logic [N-1:0] request_below;
  logic [N-1:0] grant;
  logic [N-1:0] lower_set;
  logic         upper_any;

  // x_below[i] is set when a request of x lies below i, formed as a prefix
  // OR in log2(N) steps
  function automatic logic [N-1:0] below(input logic [N-1:0] bits);
    logic [N-1:0] spread;
    spread = bits << 1;
    for (int step = 1; step < N; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  assign upper         = request & above;
  assign upper_any     = |upper;
  assign any           = |request;
  assign upper_below   = below(upper);
  assign request_below = below(request);
  assign lower_set     = upper_any ? upper_below : request_below;
  assign grant         = upper_any ? (upper & ~upper_below) : (request & ~request_below);

  always_comb begin
    index = '0;
    for (int i = 0; i < N; i++) begin
      if (grant[i]) begin
        index = index | INDEX_W'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '1;
    end else if (take) begin
      above <= lower_set;
    end
  end

endmodule
