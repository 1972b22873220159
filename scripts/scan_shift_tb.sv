// =============================================================================
// scan_shift_tb.sv  Shift test of every scan chain in the netlist
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  MAX_CHAINS = 8;
  localparam time PERIOD     = 10ns;
  // Bits compared beyond the longest chain
  localparam int  EXTRA_BITS = 64;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_n = 1'b1;
  logic         rst_fab_n = 1'b1;
  logic         scan_en = 1'b1;
  logic         scan_mode = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic         req_valid = 1'b0;
  wire          req_ready;
  logic [159:0] req_data = '0;
  wire          seg_valid;
  logic         seg_ready = 1'b0;
  wire  [159:0] seg_data;
  wire          fab_arvalid;
  logic         fab_arready = 1'b0;
  wire  [39:0]  fab_araddr;
  wire  [3:0]   fab_arid;
  wire  [7:0]   fab_arlen;
  logic         fab_rvalid = 1'b0;
  wire          fab_rready;
  logic [255:0] fab_rdata = '0;
  logic [3:0]   fab_rid = '0;
  logic [1:0]   fab_rresp = '0;
  logic         fab_rlast = 1'b0;

  mkr u_mkr (.*);

  // Both clocks run at the shift period and in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) clk_fab = ~clk_fab;

  // ---------------------------------------------------------------------------
  // Chains
  // ---------------------------------------------------------------------------

  int    chains;
  int    longest;
  int    port     [MAX_CHAINS];
  int    length   [MAX_CHAINS];
  int    inverts  [MAX_CHAINS];
  string clock    [MAX_CHAINS];
  logic  sent     [MAX_CHAINS][$];
  logic  received [MAX_CHAINS][$];

  function automatic int mismatches(int chain, int delay, logic invert, int bits, int limit);
    int count = 0;
    for (int t = 0; t < bits && count < limit; t++) begin
      if (received[chain][t + delay] !== (sent[chain][t] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic string pad(string text, int width);
    while (text.len() < width) begin
      text = {text, " "};
    end
    return text;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift
  // ---------------------------------------------------------------------------

  initial begin
    int bits;
    int cycles;
    int passed;
    int failed;

    if (!$value$plusargs("chains=%d", chains) || !$value$plusargs("longest=%d", longest)) begin
      $fatal(1, "scan_shift: no chain list");
    end
    if (chains < 1 || chains > MAX_CHAINS) begin
      $fatal(1, "scan_shift: %0d chains, at most %0d supported", chains, MAX_CHAINS);
    end
    for (int c = 0; c < chains; c++) begin
      clock[c] = "none";
      if (!$value$plusargs($sformatf("chain%0d_port=%%d", c), port[c])
          || !$value$plusargs($sformatf("chain%0d_length=%%d", c), length[c])
          || !$value$plusargs($sformatf("chain%0d_inverts=%%d", c), inverts[c])
          || !$value$plusargs($sformatf("chain%0d_clock=%%s", c), clock[c])) begin
        $fatal(1, "scan_shift: chain %0d is not described", c);
      end
    end

    // The cycles beyond the longest chain let a chain that is longer than
    // traced still show where its pattern comes out.
    bits   = longest + EXTRA_BITS;
    cycles = bits + longest + EXTRA_BITS;

    // Outputs are read and inputs changed on the falling edge
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < chains; c++) begin
        logic bit_in;
        received[c].push_back(scan_out[port[c]]);
        bit_in = 1'($urandom_range(1));
        sent[c].push_back(bit_in);
        scan_in[port[c]] = bit_in;
      end
    end

    // -------------------------------------------------------------------------
    // Results
    // -------------------------------------------------------------------------

    $display("scan_shift: %0d cycles of %0d ns, %0d bits compared a chain", cycles, PERIOD / 1ns, bits);
    $display("scan_shift: chain  clock     length  inverts  errors  result");
    passed = 0;
    failed = 0;
    for (int c = 0; c < chains; c++) begin
      int    errors;
      string verdict;

      errors = -1;
      if (length[c] >= 0) begin
        errors = mismatches(c, length[c], logic'(inverts[c]), bits, bits);
      end
      verdict = (errors == 0) ? "PASS" : "FAIL";
      // A chain that did not trace has no length to check against
      if (length[c] < 0) begin
        $display("scan_shift: %5d  %s  %6s  %s  %6s  %s", port[c], pad(clock[c], 8), "-", pad("-", 7), "-", verdict);
      end else begin
        $display("scan_shift: %5d  %s  %6d  %s  %6d  %s", port[c], pad(clock[c], 8), length[c],
                 pad(inverts[c] ? "yes" : "no", 7), errors, verdict);
      end
      if (errors == 0) begin
        passed++;
        continue;
      end
      failed++;

      // Where the pattern does come out, if anywhere
      begin
        automatic bit found = 1'b0;
        for (int delay = 0; delay + bits <= cycles && !found; delay++) begin
          for (int invert = 0; invert < 2 && !found; invert++) begin
            if (mismatches(c, delay, logic'(invert), bits, 1) == 0) begin
              $display("scan_shift: chain %0d gives the pattern after %0d cycles%s", port[c], delay,
                       invert ? ", inverted" : "");
              found = 1'b1;
            end
          end
        end
        if (!found) begin
          $display("scan_shift: chain %0d never gives the pattern", port[c]);
        end
      end
    end

    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $error("scan_shift: FAIL");
    end else begin
      $display("scan_shift: PASS");
    end
    $finish;
  end

endmodule
