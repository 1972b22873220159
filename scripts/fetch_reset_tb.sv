// =============================================================================
// fetch_reset_tb.sv  Fabric reset of the fetch engine during beat writes
// =============================================================================

`timescale 1ns/1ps

module fetch_reset_tb;

  localparam int START_CYCLES    = 20;
  localparam int TRAFFIC_CYCLES  = 40;
  localparam int HOLD_CYCLES     = 6;
  localparam int SEEN_CYCLES     = 6;
  localparam int REOPEN_CYCLES   = 200;
  localparam int PASSES          = 2;
  localparam int FINE_OFFSETS_PS = 40;
  localparam int FABRIC_PERIOD   = 1250;
  localparam int REPORT_LIMIT    = 10;

  // ---------------------------------------------------------------------------
  // Design
  // ---------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         clk_fab = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_fab_n = 1'b0;
  wire          fetch_req_ready;
  logic         fetch_req_valid = 1'b0;
  logic [39:0]  fetch_req_addr = '0;
  logic [3:0]   fetch_req_id = '0;
  logic         fetch_req_line = 1'b1;
  wire          fetch_rsp_valid;
  logic         fetch_rsp_ready = 1'b1;
  wire  [255:0] fetch_rsp_data;
  wire  [3:0]   fetch_rsp_id;
  wire  [1:0]   fetch_rsp_resp;
  wire          fetch_rsp_last;
  wire          fetch_lost;
  wire          fab_arvalid;
  logic         fab_arready = 1'b1;
  wire  [39:0]  fab_araddr;
  wire  [3:0]   fab_arid;
  wire  [7:0]   fab_arlen;
  logic         fab_rvalid = 1'b0;
  wire          fab_rready;
  logic [255:0] fab_rdata = 'x;
  logic [3:0]   fab_rid = 'x;
  logic [1:0]   fab_rresp = 'x;
  logic         fab_rlast = 'x;

  mkr_fetch u_fetch (
    .clk            (clk),
    .clk_fab        (clk_fab),
    .rst_core_n     (rst_core_n),
    .rst_fab_n      (rst_fab_n),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .fetch_req_ready(fetch_req_ready),
    .fetch_req_valid(fetch_req_valid),
    .fetch_req_addr (fetch_req_addr),
    .fetch_req_id   (fetch_req_id),
    .fetch_req_line (fetch_req_line),
    .fetch_rsp_valid(fetch_rsp_valid),
    .fetch_rsp_ready(fetch_rsp_ready),
    .fetch_rsp_data (fetch_rsp_data),
    .fetch_rsp_id   (fetch_rsp_id),
    .fetch_rsp_resp (fetch_rsp_resp),
    .fetch_rsp_last (fetch_rsp_last),
    .fetch_lost     (fetch_lost),
    .fab_arvalid    (fab_arvalid),
    .fab_arready    (fab_arready),
    .fab_araddr     (fab_araddr),
    .fab_arid       (fab_arid),
    .fab_arlen      (fab_arlen),
    .fab_rvalid     (fab_rvalid),
    .fab_rready     (fab_rready),
    .fab_rdata      (fab_rdata),
    .fab_rid        (fab_rid),
    .fab_rresp      (fab_rresp),
    .fab_rlast      (fab_rlast)
  );

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // 1.111 ns and 1.250 ns, so the core edges walk across the fabric period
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
  // Results
  // ---------------------------------------------------------------------------

  int    failures = 0;
  int    stale = 0;
  int    stale_offsets[int];
  int    exposed = 0;
  int    pops = 0;
  int    resets = 0;
  int    offset_ps = 0;
  int    pass_index = 0;
  string phase = "start";

  task automatic fail(string message);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("fetch_reset: FAIL at offset %0d ps, pass %0d, %s: %s", offset_ps, pass_index, phase, message);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Core side
  // ---------------------------------------------------------------------------

  // Requests are offered in every cycle, reset rounds included, and rotate
  // through the 16 IDs. Three in four are line reads of four beats.
  int requests = 0;

  always @(posedge clk) begin
    if (fetch_req_valid === 1'b1 && fetch_req_ready === 1'b1) begin
      requests++;
      fetch_req_id   <= fetch_req_id + 4'd1;
      fetch_req_addr <= 40'(requests) << 7;
      fetch_req_line <= ($urandom_range(3) != 0);
    end
  end

  // ---------------------------------------------------------------------------
  // Host fabric
  // ---------------------------------------------------------------------------

  // Every beat carries its sequence number in all eight 32-bit lanes. Reads
  // return in order after 1 to 4 cycles, and all of them are discarded while
  // rst_fab_n is low, as the system rule of the fabric reset requires.
  typedef struct {
    logic [3:0] id;
    logic [7:0] length;
    longint     due;
  } read_t;

  read_t      reads[$];
  int         beat_index = 0;
  int         accepted = 0;
  longint     fabric_cycle = 0;
  logic [3:0] beat_id[int];
  logic       beat_last[int];

  // Beats accepted up to a clear of the response write pointer are dropped,
  // so every beat popped after it must be newer
  int clear_beat = 0;
  bit cleared_since_pop = 1'b0;

  always @(posedge clk_fab) begin
    fabric_cycle++;
    if (rst_fab_n !== 1'b1) begin
      reads.delete();
      beat_index = 0;
      fab_rvalid <= 1'b0;
      fab_rdata  <= 'x;
      fab_rid    <= 'x;
      fab_rresp  <= 'x;
      fab_rlast  <= 'x;
    end else begin
      if (fab_arvalid === 1'b1 && fab_arready === 1'b1) begin
        reads.push_back('{id: fab_arid, length: fab_arlen, due: fabric_cycle + $urandom_range(4, 1)});
      end
      if (fab_rvalid === 1'b1 && fab_rready === 1'b1) begin
        beat_id[accepted]   = fab_rid;
        beat_last[accepted] = fab_rlast;
        accepted++;
        if (fab_rlast === 1'b1) begin
          void'(reads.pop_front());
          beat_index = 0;
        end else begin
          beat_index++;
        end
      end
      if (reads.size() > 0 && reads[0].due <= fabric_cycle) begin
        fab_rvalid <= 1'b1;
        fab_rdata  <= {8{32'(accepted)}};
        fab_rid    <= reads[0].id;
        fab_rresp  <= 2'b00;
        fab_rlast  <= (beat_index == reads[0].length);
      end else begin
        fab_rvalid <= 1'b0;
        fab_rdata  <= 'x;
        fab_rid    <= 'x;
        fab_rresp  <= 'x;
        fab_rlast  <= 'x;
      end
    end
    if (u_fetch.u_response_fifo.write_clear === 1'b1) begin
      clear_beat        = accepted;
      cleared_since_pop = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Popped beats
  // ---------------------------------------------------------------------------

  int round_pops = 0;
  int last_pop = -1;

  function automatic string pointers();
    return $sformatf("write pointer %0d, read pointer %0d, fetch_lost %b",
                     u_fetch.u_response_fifo.write_binary, u_fetch.u_response_fifo.read_binary, fetch_lost);
  endfunction

  always @(posedge clk) begin
    if (fetch_rsp_valid === 1'b1 && fetch_rsp_ready === 1'b1) begin
      int          beat;
      int          slot;
      logic [31:0] lane;
      beat = int'(fetch_rsp_data[31:0]);
      slot = int'(u_fetch.u_response_fifo.read_binary[2:0]);
      pops++;
      round_pops++;

      if ($isunknown({fetch_rsp_data, fetch_rsp_id, fetch_rsp_resp, fetch_rsp_last})) begin
        fail($sformatf("popped an unknown word from slot %0d, %s", slot, pointers()));
      end else begin
        for (int index = 1; index < 8; index++) begin
          lane = fetch_rsp_data[32*index +: 32];
          if (lane != fetch_rsp_data[31:0]) begin
            fail($sformatf("popped a mixed word from slot %0d (lanes %0d and 0 differ), %s", slot, index, pointers()));
            break;
          end
        end
        if (beat >= accepted || !beat_id.exists(beat)) begin
          fail($sformatf("popped beat %0d, which the fabric never sent, %s", beat, pointers()));
        end else if (beat < clear_beat || beat <= last_pop) begin
          stale++;
          stale_offsets[offset_ps] = 1;
          fail($sformatf("popped stale beat %0d (ID %0d) from slot %0d, %0d beats behind beat %0d%s, %s",
                         beat, beat_id[beat], slot, (last_pop + 1) - beat, last_pop + 1,
                         (beat < clear_beat) ? $sformatf(", written before the clear at beat %0d", clear_beat) : "",
                         pointers()));
        end else if (!cleared_since_pop && beat != last_pop + 1) begin
          fail($sformatf("popped beat %0d after beat %0d with no clear between, %s", beat, last_pop, pointers()));
        end else if (fetch_rsp_id != beat_id[beat] || fetch_rsp_last != beat_last[beat] || fetch_rsp_resp != 2'b00) begin
          fail($sformatf("popped beat %0d with ID %0d last %b, sent with ID %0d last %b, %s",
                         beat, fetch_rsp_id, fetch_rsp_last, beat_id[beat], beat_last[beat], pointers()));
        end
        if (beat > last_pop) begin
          last_pop = beat;
        end
      end
      cleared_since_pop = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Flush states
  // ---------------------------------------------------------------------------

  // Each round must pass through the states of the Interface Datasheet
  // (section 12.4) in the order of a fabric reset alone
  string core_states;
  string fabric_states;
  string core_state_last;
  string fabric_state_last;

  function automatic string core_state();
    if (u_fetch.core_run === 1'b1) return "RUN";
    if (u_fetch.core_request === 1'b1) return "REQUEST";
    if (u_fetch.core_ack === 1'b1) return "ACK";
    return "STOP";
  endfunction

  function automatic string fabric_state();
    if (u_fetch.fabric_open === 1'b1) return "OPEN";
    if (u_fetch.fabric_hold === 1'b1) return "HOLD";
    if (u_fetch.fabric_done === 1'b1) return "DONE";
    return "FLUSH";
  endfunction

  always @(negedge clk) begin
    if (core_state() != core_state_last) begin
      core_states     = {core_states, " ", core_state()};
      core_state_last = core_state();
    end
  end

  always @(negedge clk_fab) begin
    if (fabric_state() != fabric_state_last) begin
      fabric_states     = {fabric_states, " ", fabric_state()};
      fabric_state_last = fabric_state();
    end
  end

  // ---------------------------------------------------------------------------
  // Reset rounds
  // ---------------------------------------------------------------------------

  int offsets[$];
  int reopen_longest = 0;
  int seen_longest = 0;

  // Waits for the lost flag to become the value given, in core cycles
  task automatic wait_lost(logic value, int limit, output int cycles);
    cycles = 0;
    while (fetch_lost !== value && cycles < limit) begin
      @(posedge clk);
      #1ps;
      cycles++;
    end
  endtask

  task automatic reset_round();
    int          beat;
    int          slot;
    int          pointer_before;
    int          pointer_after;
    int          seen_cycles;
    int          reopen_cycles;
    logic [31:0] slot_lane;

    // Traffic, then an edge at which a beat is accepted, so that the next
    // edge writes it into the response FIFO
    phase = "traffic";
    repeat (TRAFFIC_CYCLES + pass_index * 3) @(posedge clk_fab);
    do begin
      @(posedge clk_fab);
    end while (!(fab_rvalid === 1'b1 && fab_rready === 1'b1));
    beat = int'(fab_rdata[31:0]);

    // rst_fab_n falls offset_ps before the writing edge
    #((FABRIC_PERIOD - offset_ps) * 1ps);
    phase          = "reset";
    core_states    = "";
    fabric_states  = "";
    core_state_last   = core_state();
    fabric_state_last = fabric_state();
    pointer_before = int'(u_fetch.u_response_fifo.write_binary);
    slot           = pointer_before % 8;
    rst_fab_n      = 1'b0;
    resets++;
    fork
      begin
        wait_lost(1'b1, SEEN_CYCLES, seen_cycles);
      end
      begin
        #(offset_ps * 1ps + 1ps);
        pointer_after = int'(u_fetch.u_response_fifo.write_binary);
        slot_lane     = u_fetch.u_response_fifo.storage[slot][38:7];
        if (pointer_after != pointer_before && slot_lane !== 32'(beat)) begin
          exposed++;
          fail($sformatf("write pointer %0d to %0d at the reset edge, but slot %0d holds beat %0d, not beat %0d",
                         pointer_before, pointer_after, slot, slot_lane, beat));
        end
      end
    join
    if (fetch_lost !== 1'b1) begin
      fail($sformatf("fetch_lost still %b %0d core cycles after the assertion", fetch_lost, SEEN_CYCLES));
    end
    seen_longest = (seen_cycles > seen_longest) ? seen_cycles : seen_longest;

    // Release away from the clock edges, then the flush and the return to RUN
    repeat (HOLD_CYCLES) @(posedge clk_fab);
    #0.3ns rst_fab_n = 1'b1;
    phase = "flush";
    wait_lost(1'b0, REOPEN_CYCLES, reopen_cycles);
    if (fetch_lost !== 1'b0) begin
      fail($sformatf("no return to RUN within %0d core cycles, core%s, fabric%s",
                     REOPEN_CYCLES, core_states, fabric_states));
      return;
    end
    reopen_longest = (reopen_cycles > reopen_longest) ? reopen_cycles : reopen_longest;
    @(negedge clk);
    #1ps;
    if (core_states != " STOP REQUEST ACK RUN" || fabric_states != " HOLD FLUSH DONE OPEN") begin
      fail($sformatf("flush states core%s, fabric%s", core_states, fabric_states));
    end

    // Beats must flow again after the return
    phase      = "after the flush";
    round_pops = 0;
    repeat (TRAFFIC_CYCLES) @(posedge clk_fab);
    if (round_pops == 0) begin
      fail($sformatf("no beat popped in %0d fabric cycles after the return to RUN", TRAFFIC_CYCLES));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------

  // A run that stops short of its summary line has failed
  initial begin
    #200us;
    $error("fetch_reset: FAIL, the run did not end in time");
    $finish;
  end

  initial begin
    int    start_cycles;
    string offset_list;

    $timeformat(-9, 3, " ns", 0);

    // Offsets before the writing edge: every picosecond across the window,
    // then across the rest of the period
    for (int offset = 1; offset <= FINE_OFFSETS_PS; offset++) begin
      offsets.push_back(offset);
    end
    for (int offset = 100; offset < FABRIC_PERIOD; offset += 100) begin
      offsets.push_back(offset);
    end

    // Both resets from the start, fabric released first
    repeat (START_CYCLES) @(posedge clk_fab);
    #0.3ns rst_fab_n = 1'b1;
    repeat (3) @(posedge clk);
    #0.1ns rst_core_n = 1'b1;
    fetch_req_valid = 1'b1;
    start_cycles = 0;
    while (fetch_req_ready !== 1'b1 && start_cycles < REOPEN_CYCLES) begin
      @(posedge clk);
      start_cycles++;
    end
    if (fetch_req_ready !== 1'b1) begin
      fail($sformatf("the fetch path did not open within %0d core cycles of the first release", REOPEN_CYCLES));
    end

    for (pass_index = 0; pass_index < PASSES; pass_index++) begin
      foreach (offsets[index]) begin
        offset_ps = offsets[index];
        reset_round();
      end
    end

    $display("fetch_reset: %0d resets at %0d offsets from %0d to %0d ps, %0d beats popped, %0d stale, %0d exposed unwritten, %0d failures",
             resets, offsets.size(), offsets[0], offsets[$], pops, stale, exposed, failures);
    if (stale_offsets.size() > 0) begin
      foreach (stale_offsets[offset]) begin
        offset_list = {offset_list, $sformatf(" %0d", offset)};
      end
      $display("fetch_reset: stale beats popped at offsets (ps)%s", offset_list);
    end
    $display("fetch_reset: lost flag within %0d core cycles of an assertion, RUN again within %0d core cycles of a release",
             seen_longest, reopen_longest);
    if (failures > 0 || resets != PASSES * offsets.size()) begin
      $error("fetch_reset: FAIL");
    end else begin
      $display("fetch_reset: PASS");
    end
    $finish;
  end

endmodule
