// =============================================================================
// xprop_tb.sv  Four-state reset test of the control outputs
// =============================================================================

`timescale 1ns/1ps

module xprop_tb;

  import mkr_pkg::*;

  localparam int RESET_CYCLES   = 20;
  localparam int IDLE_CYCLES    = 400;
  localparam int ANSWER_CYCLES  = 2000;
  localparam int ACCEPT_CYCLES  = 200;
  localparam int REPORT_LIMIT   = 10;
  localparam logic [39:0] CONTEXT_BASE = 40'h00_0010_0000;
  localparam logic [15:0] DOMAIN       = 16'h0007;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic         req_valid = 1'b0;
  wire          req_ready;
  logic [159:0] req_data = 'x;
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
  logic [255:0] fab_rdata = 'x;
  logic [3:0]   fab_rid = 'x;
  logic [1:0]   fab_rresp = 'x;
  logic         fab_rlast = 'x;

  mkr u_mkr (.*);

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // 1.111 ns and 1.250 ns, the fabric clock started off the core clock's edges
  initial begin
    forever begin
      #0.555ns clk = 1'b1;
      #0.556ns clk = 1'b0;
    end
  end

  initial begin
    #0.217ns;
    forever begin
      #0.625ns clk_fab = 1'b1;
      #0.625ns clk_fab = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Output checks
  // ---------------------------------------------------------------------------

  string phase = "reset";
  int    unknowns = 0;
  int    samples = 0;

  task automatic check(string name, logic value);
    samples++;
    if ($isunknown(value)) begin
      unknowns++;
      if (unknowns <= REPORT_LIMIT) begin
        $display("xprop: %s is %b at %t, %s", name, value, $realtime, phase);
      end
    end
  endtask

  // Outputs are read mid-cycle, once every register has settled
  always @(negedge clk) begin
    check("req_ready", req_ready);
    check("seg_valid", seg_valid);
  end

  always @(negedge clk_fab) begin
    check("fab_arvalid", fab_arvalid);
    check("fab_rready", fab_rready);
  end

  // ---------------------------------------------------------------------------
  // Translation side
  // ---------------------------------------------------------------------------

  int segments = 0;

  always @(posedge clk) begin
    if (seg_valid === 1'b1 && seg_ready === 1'b1) begin
      segment_t segment;
      segment = seg_data;
      segments++;
      $display("xprop: segment tag %0d status %0d at %t", segment.tag, segment.status, $realtime);
    end
  end

  // ---------------------------------------------------------------------------
  // Host fabric
  // ---------------------------------------------------------------------------

  // Every context read returns one valid direct context of domain DOMAIN that
  // grants every right over the first megabyte. List reads return zeros.
  logic [255:0] host_context;
  always_comb begin
    host_context           = '0;
    host_context[0]        = 1'b1;
    host_context[5:2]      = 4'hf;
    host_context[23:8]     = DOMAIN;
    host_context[159:96]   = 64'h10_0000;
  end

  logic [3:0] read_id     [$];
  logic [7:0] read_length [$];
  int         beat = 0;

  always @(posedge clk_fab) begin
    if (fab_arvalid === 1'b1 && fab_arready === 1'b1) begin
      read_id.push_back(fab_arid);
      read_length.push_back(fab_arlen);
    end
    if (fab_rvalid === 1'b1 && fab_rready === 1'b1) begin
      if (fab_rlast === 1'b1) begin
        void'(read_id.pop_front());
        void'(read_length.pop_front());
        beat = 0;
      end else begin
        beat++;
      end
    end
  end

  always @(negedge clk_fab) begin
    if (read_id.size() > 0) begin
      fab_rvalid <= 1'b1;
      fab_rid    <= read_id[0];
      fab_rresp  <= 2'b00;
      fab_rlast  <= (beat == read_length[0]);
      fab_rdata  <= (read_length[0] == 0) ? host_context : '0;
    end else begin
      fab_rvalid <= 1'b0;
      fab_rid    <= 'x;
      fab_rresp  <= 'x;
      fab_rlast  <= 'x;
      fab_rdata  <= 'x;
    end
  end

  // ---------------------------------------------------------------------------
  // Transport side
  // ---------------------------------------------------------------------------

  int refused = 0;

  task automatic send(logic [159:0] beat_data);
    int cycles = 0;
    req_valid <= 1'b1;
    req_data  <= beat_data;
    do begin
      @(posedge clk);
      cycles++;
    end while (req_ready !== 1'b1 && cycles < ACCEPT_CYCLES);
    if (req_ready !== 1'b1) begin
      refused++;
      $display("xprop: request kind %0d tag %0d not accepted in %0d cycles", beat_data[1:0], beat_data[11:2], cycles);
    end
    req_valid <= 1'b0;
    req_data  <= 'x;
  endtask

  function automatic logic [159:0] kind_beat(logic [1:0] kind, logic [9:0] tag);
    logic [159:0] beat_data = '0;
    beat_data[1:0]  = kind;
    beat_data[11:2] = tag;
    return beat_data;
  endfunction

  function automatic logic [159:0] config_beat(logic [3:0] op, logic [9:0] tag);
    logic [159:0] beat_data = kind_beat(KIND_CONFIG, tag);
    beat_data[15:12] = op;
    return beat_data;
  endfunction

  function automatic logic [159:0] resolve_beat(logic [31:0] key, logic [63:0] offset, logic [31:0] length,
                                                logic [9:0] tag);
    logic [159:0] beat_data = kind_beat(KIND_RESOLVE, tag);
    beat_data[15:12]   = 4'b0001;
    beat_data[31:16]   = DOMAIN;
    beat_data[63:32]   = key;
    beat_data[127:64]  = offset;
    beat_data[159:128] = length;
    return beat_data;
  endfunction

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  initial begin
    logic [159:0] enable;

    $timeformat(-9, 3, " ns", 0);

    // Both resets from the start, released off the clock edges, fabric first
    repeat (RESET_CYCLES) @(posedge clk_fab);
    #0.3ns rst_fab_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.4ns rst_n = 1'b1;

    // Idle: no valid, no ready, data unknown
    phase = "idle";
    repeat (IDLE_CYCLES) @(posedge clk);

    // A few legal requests: enable, two direct keys read from the host, a
    // reserved kind and an invalidation
    phase = "requests";
    seg_ready   <= 1'b1;
    fab_arready <= 1'b1;
    enable = config_beat(OP_ENABLE, 10'd1);
    enable[103:64] = CONTEXT_BASE;
    enable[128]    = 1'b1;
    send(enable);
    send(resolve_beat(32'h0000_0042, 64'h100, 32'd64, 10'd2));
    send(resolve_beat(32'h0000_0107, 64'h2000, 32'd4096, 10'd3));
    send(kind_beat(KIND_RESERVED, 10'd4));
    send(config_beat(OP_INVALIDATE_KEYS, 10'd5));
    for (int cycle = 0; cycle < ANSWER_CYCLES && segments < 5; cycle++) begin
      @(posedge clk);
    end

    // Idle again after traffic
    phase = "idle after requests";
    seg_ready   <= 1'b0;
    fab_arready <= 1'b0;
    repeat (IDLE_CYCLES) @(posedge clk);

    $display("xprop: %0d output samples, %0d unknown, %0d of 5 requests answered", samples, unknowns, segments);
    if (unknowns > 0) begin
      $error("xprop: FAIL, a control output is unknown");
    end else if (refused > 0 || segments < 5) begin
      $error("xprop: FAIL, the requests were not all answered");
    end else begin
      $display("xprop: PASS");
    end
    $finish;
  end

endmodule
