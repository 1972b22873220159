// =============================================================================
// mkr_tb.sv  Self-checking testbench of the key resolver
// =============================================================================

module mkr_tb;

  import mkr_ref_pkg::*;
  import mkr_scoreboard_pkg::*;
  import mkr_population_pkg::*;

  // ===========================================================================
  // Clocks, resets and ports
  // ===========================================================================

  real          period_ns       = 1.111;
  real          fabric_period   = 1.250;
  real          drive_delay_ns  = 0.15;
  real          reset_offset_ns = 0.30;

  logic         clk       = 0;
  logic         clk_fab   = 0;
  logic         rst_n     = 0;
  logic         rst_fab_n = 0;
  logic         scan_en   = 0;
  logic         scan_mode = 0;
  logic [7:0]   scan_in   = '0;
  logic [7:0]   scan_out;

  logic         req_valid = 0;
  logic         req_ready;
  logic [159:0] req_data  = '0;
  logic         seg_valid;
  logic         seg_ready = 0;
  logic [159:0] seg_data;

  logic         fab_arvalid;
  logic         fab_arready;
  logic [39:0]  fab_araddr;
  logic [3:0]   fab_arid;
  logic [7:0]   fab_arlen;
  logic         fab_rvalid;
  logic         fab_rready;
  logic [255:0] fab_rdata;
  logic [3:0]   fab_rid;
  logic [1:0]   fab_rresp;
  logic         fab_rlast;

  mkr dut (
    .clk         (clk),
    .clk_fab     (clk_fab),
    .rst_n       (rst_n),
    .rst_fab_n   (rst_fab_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req_valid   (req_valid),
    .req_ready   (req_ready),
    .req_data    (req_data),
    .seg_valid   (seg_valid),
    .seg_ready   (seg_ready),
    .seg_data    (seg_data),
    .fab_arvalid (fab_arvalid),
    .fab_arready (fab_arready),
    .fab_araddr  (fab_araddr),
    .fab_arid    (fab_arid),
    .fab_arlen   (fab_arlen),
    .fab_rvalid  (fab_rvalid),
    .fab_rready  (fab_rready),
    .fab_rdata   (fab_rdata),
    .fab_rid     (fab_rid),
    .fab_rresp   (fab_rresp),
    .fab_rlast   (fab_rlast)
  );

  mkr_axi_slave fabric (
    .clk_fab     (clk_fab),
    .rst_fab_n   (rst_fab_n),
    .rst_n       (rst_n),
    .fab_arvalid (fab_arvalid),
    .fab_arready (fab_arready),
    .fab_araddr  (fab_araddr),
    .fab_arid    (fab_arid),
    .fab_arlen   (fab_arlen),
    .fab_rvalid  (fab_rvalid),
    .fab_rready  (fab_rready),
    .fab_rdata   (fab_rdata),
    .fab_rid     (fab_rid),
    .fab_rresp   (fab_rresp),
    .fab_rlast   (fab_rlast)
  );

  // ===========================================================================
  // Bench state
  // ===========================================================================

  string          test_name;
  int unsigned    seed;
  int             cycle;
  int             max_cycles;
  int             last_progress;
  bit             core_reset_seen;

  mkr_random      random;
  mkr_host_memory memory;
  mkr_reference   reference;
  mkr_scoreboard  scoreboard;
  mkr_population  population;

  bit [159:0]     beats [$];
  bit             queued_tag [bit [9:0]];
  bit [9:0]       tag_counter;
  bit [9:0]       write_tag;
  bit             write_tag_held;
  int             gap_percent;
  bit             accepted_now;

  int             stall_percent;
  int             stall_max;
  int             stall_left;
  bit             seg_waiting;
  logic [159:0]   seg_held;
  int             refused_edge = -100;

  bit             window_open;
  int             window_start;
  int             window_length;
  int             window_count;
  int             window_result;

  string          required_phases [$];

  int             throughput_result  = -1;
  int             indirect_result    = -1;
  int             indirect_bound     = -1;

  // directed cases whose answers are checked one by one, by tag
  typedef struct {
    string     name;
    range_t    range;
    bit [3:0]  rights;
    int        position;
    segment_t  expected;
  } directed_t;

  directed_t      watched_cases [bit [9:0]];
  segment_t       watched_seen [bit [9:0]][$];

  // shown with a watchdog failure, to name the pass that stopped
  string          stage;

  // ===========================================================================
  // Clock generation
  // ===========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))      seed = 1;
    void'($value$plusargs("period_ns=%f", period_ns));
    random     = new(seed);
    memory     = new();
    reference  = new(memory);
    scoreboard = new(reference, test_name);
    population = new(memory, random);
    fabric.memory     = memory;
    fabric.random     = new(seed * 7 + 3);
    fabric.interleave = random.chance(50);
  end

  initial begin
    #0.01;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // asynchronous phase, taken from the seed
  initial begin
    #(0.05 + 0.001 * ((seed * 389) % 1000));
    forever begin
      #(fabric_period / 2.0);
      clk_fab = ~clk_fab;
    end
  end

  // ===========================================================================
  // Core clock edge: sample, check, drive
  // ===========================================================================

  function automatic void fail(string text);
    scoreboard.fail(text, cycle);
  endfunction

  initial begin
    forever begin
      @(posedge clk);
      cycle++;
      accepted_now = 0;

      if (!rst_n) begin
        core_reset_seen = 1;
        if (req_ready !== 1'b0 || seg_valid !== 1'b0) fail("req_ready or seg_valid high while rst_n is low");
        seg_waiting  = 0;
        refused_edge = -100;
      end else if (core_reset_seen) begin
        sample_core();
      end

      if (cycle > max_cycles && max_cycles > 0) begin
        fail($sformatf("watchdog: run passed %0d cycles", max_cycles));
        report_and_finish();
      end
      if (scoreboard.outstanding() != 0 && cycle - last_progress > 20000) begin
        fail($sformatf("watchdog: no segment for %0d cycles with %0d requests open%s",
                       cycle - last_progress, scoreboard.outstanding(), (stage == "") ? "" : {" (", stage, ")"}));
        scoreboard.check_complete(cycle);
        report_and_finish();
      end
      if (scoreboard.outstanding() == 0) last_progress = cycle;

      #(drive_delay_ns);
      drive_core();
    end
  end

  task automatic sample_core();
    if ($isunknown(req_ready) || $isunknown(seg_valid)) fail("req_ready or seg_valid unknown after reset");

    // request transfer
    if (req_valid && req_ready === 1'b1) begin
      bit [159:0] beat;
      accepted_now = 1;
      beat = beats.pop_front();
      if (beat[1:0] != KIND_CONTINUATION) queued_tag.delete(beat[11:2]);
      if (write_tag_held) begin
        queued_tag.delete(write_tag);
        write_tag_held = 0;
      end
      if (beat[1:0] == KIND_CONFIG && beat[15:12] == OP_CONTEXT_WRITE) begin
        write_tag          = beat[11:2];
        write_tag_held     = 1;
        queued_tag[write_tag] = 1;
      end
      scoreboard.accept(beat, cycle);
    end

    // segment held until taken
    if (seg_waiting) begin
      if (seg_valid !== 1'b1)      fail("seg_valid dropped before seg_ready");
      else if (seg_data !== seg_held) fail("seg_data changed while seg_ready was low");
    end
    if (seg_valid === 1'b1 && $isunknown(seg_data)) fail("seg_data unknown while seg_valid is high");
    if (seg_valid === 1'b1 && seg_ready) begin
      if (watched_cases.exists(seg_data[137:128])) check_watched_segment(segment_t'(seg_data));
      scoreboard.observe(seg_data, cycle);
      last_progress = cycle;
      if (window_open) begin
        if (window_start < 0) window_start = cycle;
        if (cycle < window_start + window_length) window_count++;
      end
    end
    seg_waiting = seg_valid === 1'b1 && !seg_ready;
    seg_held    = seg_data;
    if (!seg_ready) scoreboard.ready_low(cycle);

    // no request accepted at the edge after a refused edge
    if (cycle == refused_edge + 1 && req_ready !== 1'b0)
      fail($sformatf("req_ready high at the edge after the refused edge at cycle %0d", refused_edge));
    if (seg_waiting) refused_edge = cycle;
  endtask

  task automatic drive_core();
    if (req_valid && !accepted_now && beats.size() != 0) begin
      req_data = beats[0];
    end else if (beats.size() != 0 && !random.chance(gap_percent)) begin
      req_valid = 1;
      req_data  = beats[0];
    end else begin
      req_valid = 0;
      req_data  = {random.next64(), random.next64(), random.next32()};
    end

    if (stall_left > 0) begin
      stall_left--;
      seg_ready = 0;
    end else if (stall_percent > 0 && random.chance(stall_percent)) begin
      stall_left = random.range(0, stall_max - 1);
      seg_ready  = 0;
    end else begin
      seg_ready = 1;
    end
  endtask

  // outputs fall as soon as a reset is asserted
  always @(negedge rst_n) begin
    #0.02;
    if (core_reset_seen && (req_ready !== 1'b0 || seg_valid !== 1'b0))
      fail("req_ready or seg_valid still high just after rst_n fell");
  end

  always @(negedge rst_fab_n) begin
    #0.02;
    if (fabric.reset_seen && (fab_arvalid !== 1'b0 || fab_rready !== 1'b0))
      fail("fab_arvalid or fab_rready still high just after rst_fab_n fell");
  end

  // ===========================================================================
  // Request builders
  // ===========================================================================

  function automatic bit [9:0] new_tag();
    for (int i = 0; i < 1024; i++) begin
      tag_counter++;
      if (!scoreboard.tag_busy(tag_counter) && !queued_tag.exists(tag_counter)) begin
        queued_tag[tag_counter] = 1;
        return tag_counter;
      end
    end
    fail("no free tag");
    return tag_counter;
  endfunction

  task automatic push(bit [159:0] beat);
    while (beats.size() >= 24) @(posedge clk);
    beats.push_back(beat);
  endtask

  task automatic send_range(range_t r, bit [3:0] rights, bit [15:0] pd);
    push(resolve_beat(new_tag(), rights, pd, r.key, r.offset, r.length));
  endtask

  // a request that passes the checks of its key, when the key is valid
  task automatic send_key(bit [31:0] key, int span = 0);
    range_t r;
    r = population.range_in(key, span);
    if (population.contexts.exists(key)) send_range(r, population.contexts[key].rights, population.contexts[key].pd);
    else                                 send_range(r, domain_rights, domain);
  endtask

  task automatic send_whole(bit [31:0] key);
    send_range(population.whole(key), population.contexts[key].rights, population.contexts[key].pd);
  endtask

  task automatic send_enable(bit [39:0] base, bit enable);
    push(enable_beat(new_tag(), base, enable));
  endtask

  task automatic send_invalidate_key(bit [31:0] key);
    push(config_beat(new_tag(), OP_INVALIDATE_KEY, key, '0));
  endtask

  task automatic send_invalidate_all_keys();
    push(config_beat(new_tag(), OP_INVALIDATE_ALL_KEYS, random.next32(), '0));
  endtask

  task automatic send_invalidate_range(bit [39:0] start, bit [31:0] length);
    push(range_beat(new_tag(), start, length));
  endtask

  task automatic send_invalidate_all_lines();
    push(config_beat(new_tag(), OP_INVALIDATE_ALL_LINES, random.next32(), '0));
  endtask

  task automatic send_context_write(bit [31:0] key, context_t c);
    bit [255:0] word;
    word = pack_context(c);
    word[255:254] = 0;
    population.contexts[key] = c;
    push(context_first_beat(new_tag(), key, word));
    push(continuation_beat(word));
  endtask

  task automatic wait_idle(int limit = 60000);
    int start;
    start = cycle;
    while (beats.size() != 0 || scoreboard.outstanding() != 0 || reference.write_pending()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles (%0d beats queued, %0d open)%s", limit, beats.size(),
                       scoreboard.outstanding(), (stage == "") ? "" : {" (", stage, ")"}));
        scoreboard.check_complete(cycle);
        report_and_finish();
      end
    end
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Resets are held for at least 16 cycles of both clocks.
  task automatic power_on();
    rst_n     = 0;
    rst_fab_n = 0;
    repeat (20) @(posedge clk_fab);
    #(reset_offset_ns) rst_fab_n = 1;
    repeat (4) @(posedge clk);
    #(reset_offset_ns) rst_n = 1;
    ready_after_reset();
  endtask

  task automatic ready_after_reset();
    int waited;
    waited = 0;
    while (req_ready !== 1'b1) begin
      @(posedge clk);
      waited++;
      if (waited > READY_AFTER_RESET + 1) begin
        fail($sformatf("req_ready still low %0d cycles after the core reset", waited));
        report_and_finish();
      end
    end
  endtask

  // Asserted and released 0.3 ns after a rising edge of clk. The beats in
  // after_reset, or else a resolve request that must be answered DISABLED,
  // are offered from the first cycle after the release.
  bit [159:0] after_reset [$];

  task automatic core_reset(int low_cycles);
    @(posedge clk);
    #(reset_offset_ns);
    rst_n = 0;
    scoreboard.core_reset(cycle);
    beats.delete();
    queued_tag.delete();
    write_tag_held = 0;
    if (after_reset.size() == 0) after_reset.push_back(resolve_beat(new_tag(), 4'h1, 16'h0, random.next32(), 64'h0, 32'h1));
    while (after_reset.size() != 0) beats.push_back(after_reset.pop_front());
    repeat (low_cycles) @(posedge clk);
    #(reset_offset_ns);
    rst_n = 1;
    ready_after_reset();
  endtask

  task automatic fabric_reset(int low_cycles);
    @(posedge clk_fab);
    #(reset_offset_ns);
    rst_fab_n = 0;
    scoreboard.fabric_reset_start();
    repeat (low_cycles) @(posedge clk_fab);
    #(reset_offset_ns);
    rst_fab_n = 1;
    scoreboard.fabric_reset_end(cycle + FABRIC_SETTLE);
  endtask

  // Both domains in reset at once, released in either order, with the
  // fabric released again shortly before a second fabric reset.
  task automatic overlapping_resets(bit core_first, bit fabric_last);
    @(posedge clk);
    #(reset_offset_ns);
    if (core_first) begin
      rst_n = 0;
      scoreboard.core_reset(cycle);
      beats.delete();
      queued_tag.delete();
      write_tag_held = 0;
      repeat (random.range(2, 12)) @(posedge clk_fab);
      #(reset_offset_ns);
      rst_fab_n = 0;
      scoreboard.fabric_reset_start();
    end else begin
      rst_fab_n = 0;
      scoreboard.fabric_reset_start();
      repeat (random.range(2, 12)) @(posedge clk);
      #(reset_offset_ns);
      rst_n = 0;
      scoreboard.core_reset(cycle);
      beats.delete();
      queued_tag.delete();
      write_tag_held = 0;
    end
    scan_mode = 1;
    repeat (20) @(posedge clk_fab);
    scan_mode = 0;
    repeat (4) @(posedge clk_fab);

    if (fabric_last) begin
      #(reset_offset_ns) rst_n = 1;
      repeat (random.range(1, 20)) @(posedge clk_fab);
      #(reset_offset_ns) rst_fab_n = 1;
    end else begin
      #(reset_offset_ns) rst_fab_n = 1;
      repeat (random.range(1, 20)) @(posedge clk);
      #(reset_offset_ns) rst_n = 1;
    end
    scoreboard.fabric_reset_end(cycle + FABRIC_SETTLE);

    // a second fabric reset while the flush of the first may be running
    repeat (random.range(2, 8)) @(posedge clk_fab);
    fabric_reset(20);
    ready_after_reset();
  endtask

  task automatic start(bit enable = 1);
    power_on();
    if (enable) begin
      send_enable(population.table_base, 1);
      wait_idle();
    end
  endtask

  // ===========================================================================
  // Population and traffic
  // ===========================================================================

  bit [31:0] hot_keys [$];
  bit [31:0] flat_keys [$];
  bit [31:0] chain_keys [$];
  bit [15:0] domain;
  bit [3:0]  domain_rights;

  function automatic void populate(int hot, int flat, int chains);
    domain        = 16'h5A00 | 16'(random.range(0, 255));
    domain_rights = 4'hF;
    for (int i = 0; i < hot; i++) hot_keys.push_back(population.add_direct(domain, domain_rights));
    for (int i = 0; i < flat; i++)
      flat_keys.push_back(population.add_flat(domain, domain_rights, random.range(2, 20), 16, 700, 1));
    for (int i = 0; i < chains; i++)
      chain_keys.push_back(population.add_chain(domain, domain_rights, random.range(2, 4), random.range(2, 5)));
  endfunction

  function automatic bit [31:0] pick(ref bit [31:0] keys [$]);
    return keys[random.range(0, keys.size() - 1)];
  endfunction

  // an entry over the whole range of a key
  function automatic entry_t whole_entry(bit [31:0] key);
    return population.entry_for(key, int'(population.contexts[key].length));
  endfunction

  // One request of the mixed workload, with the odd configuration packet.
  task automatic mixed_request(int config_percent = 2);
    int choice;
    choice = random.range(0, 99);
    if (choice < 35) begin
      send_key(pick(hot_keys));
    end else if (choice < 45) begin
      send_key(population.add_direct(domain, domain_rights));
    end else if (choice < 75) begin
      send_key(pick(flat_keys), random.range(1, 3000));
    end else if (choice < 87) begin
      send_key(pick(chain_keys), random.range(1, 1500));
    end else if (choice < 90) begin
      send_whole(pick(flat_keys));
    end else if (choice < 93) begin
      range_t r;
      r = population.range_in(pick(hot_keys));
      send_range(r, 4'hF, domain ^ 16'h0001);
    end else if (choice < 96) begin
      range_t r;
      r = population.range_in(pick(flat_keys));
      r.length = r.length + 32'(population.contexts[r.key].length);
      send_range(r, domain_rights, domain);
    end else if (choice < 100 - config_percent) begin
      send_key(pick(hot_keys), 1);
    end else begin
      case (random.range(0, 3))
        0: send_invalidate_key(pick(hot_keys));
        1: send_invalidate_range(population.contexts[pick(flat_keys)].list_address, 128);
        2: send_invalidate_all_lines();
        default: begin
          bit [31:0] key;
          key = population.add_direct(domain, domain_rights);
          send_context_write(key, population.contexts[key]);
        end
      endcase
    end
  endtask

  // ===========================================================================
  // Measurement windows
  // ===========================================================================

  // 128 direct keys, one a set, warmed and then offered every cycle
  task automatic direct_window(int length);
    bit [31:0] keys [$];
    int        sent;
    for (int set = 0; set < CONTEXT_SETS; set++) keys.push_back(population.add_direct(domain, domain_rights, set));
    foreach (keys[i]) send_key(keys[i], 64);
    wait_idle();

    stall_percent = 0;
    gap_percent   = 0;
    window_open   = 1;
    window_start  = -1;
    window_length = length;
    window_count  = 0;
    sent          = 0;
    while (window_start < 0 || cycle < window_start + length + 16) begin
      if (beats.size() < 8) begin
        send_key(keys[sent % keys.size()], 64);
        sent++;
      end else begin
        @(posedge clk);
      end
    end
    window_open = 0;
    wait_idle();
    window_result = (window_count * 1000) / length;
    if (throughput_result < 0 || window_result < throughput_result) throughput_result = window_result;
    $display("[%s] direct window: %0d segments in %0d cycles", test_name, window_count, length);
  endtask

  // Pool of direct keys, one a set, under `heads` indirect keys whose lists
  // sit on lines of their own.
  bit [31:0] pool [$];
  bit [31:0] heads [$];

  function automatic void build_walk_set(int head_count, int entries, int first_index = 0);
    pool.delete();
    heads.delete();
    for (int set = head_count; set < CONTEXT_SETS; set++) pool.push_back(population.add_direct(domain, domain_rights, set));
    for (int h = 0; h < head_count; h++) begin
      entry_t list [$];
      for (int i = 0; i < entries; i++) list.push_back(population.entry_for(pool[random.range(0, pool.size() - 1)], random.range(32, 600)));
      heads.push_back(population.add_indirect(domain, domain_rights, list,
                                              (first_index + h * ((entries + 7) / 8)) % LINE_INDICES, h));
    end
  endfunction

  task automatic warm_heads();
    foreach (heads[h]) send_whole(heads[h]);
    wait_idle();
    foreach (heads[h]) send_whole(heads[h]);
    wait_idle();
  endtask

  task automatic walk_window(int rounds);
    scoreboard.measuring = 1;
    stall_percent = 0;
    repeat (rounds) begin
      foreach (heads[h]) send_whole(heads[h]);
      wait_idle();
    end
    scoreboard.measuring = 0;
  endtask

  // indirect requests on warm lists, offered back to back
  task automatic indirect_window(int count);
    int first_id;
    int segments;
    int lookups;
    int cycles;
    first_id      = reference.next_id;
    stall_percent = 0;
    gap_percent   = 0;
    repeat (count) begin
      range_t r;
      r = population.range_in(heads[random.range(0, heads.size() - 1)], random.range(200, 2000));
      send_range(r, domain_rights, domain);
    end
    wait_idle();
    requests_since(first_id, segments, lookups, cycles);
    indirect_result = (segments * 1000) / cycles;
    indirect_bound  = (segments * 1000) / lookups;
    $display("[%s] indirect window: %0d segments, %0d lookups, %0d cycles", test_name, segments, lookups, cycles);
  endtask

  // Segments and lookups of the requests from `first_id` on, and the cycles
  // from the first transfer to the last segment
  function automatic void requests_since(int first_id, output int segments, output int lookups, output int cycles);
    int first_cycle;
    int last_cycle;
    segments    = 0;
    lookups     = 0;
    first_cycle = -1;
    last_cycle  = 0;
    foreach (scoreboard.requests[i]) begin
      mkr_expected item;
      item = scoreboard.requests[i];
      if (item.id < first_id || item.is_config) continue;
      if (first_cycle < 0 || item.accept_cycle < first_cycle) first_cycle = item.accept_cycle;
      if (item.segment_cycles.size() != 0 && item.segment_cycles[$] > last_cycle) last_cycle = item.segment_cycles[$];
      segments += item.segments.size();
      lookups  += item.lookups;
    end
    cycles = last_cycle - first_cycle + 1;
  endfunction

  // Sixteen parents, each over a direct key and one indirect child. The
  // children are alone in sets 64 to 79 among the keys of the group, so once
  // cached they stay cached while the group's other keys are filled.
  bit [31:0] nest_parents [$];
  bit [31:0] nest_children [$];

  function automatic int set_outside_nests();
    int set;
    set = random.range(0, CONTEXT_SETS - 17);
    return (set < 64) ? set : set + 16;
  endfunction

  function automatic void build_nests();
    nest_parents.delete();
    nest_children.delete();
    for (int i = 0; i < 16; i++) begin
      entry_t list [$];
      for (int k = 0; k < 3; k++)
        list.push_back(population.entry_for(population.add_direct(domain, domain_rights, set_outside_nests()),
                                            random.range(32, 200)));
      nest_children.push_back(population.add_indirect(domain, domain_rights, list, -1, 64 + i));
    end
    for (int i = 0; i < 16; i++) begin
      entry_t list [$];
      list.push_back(population.entry_for(population.add_direct(domain, domain_rights, set_outside_nests()), 64));
      list.push_back(population.entry_for(nest_children[i], 64));
      nest_parents.push_back(population.add_indirect(domain, domain_rights, list, -1, set_outside_nests()));
    end
  endfunction

  // no context read of a child since the counts were taken
  function automatic void check_nests_cached(int reads_before [16]);
    foreach (nest_children[i])
      if (fabric.reads_of(population.address_of(nest_children[i])) != reads_before[i])
        fail($sformatf("context of key %08h read again although no other key of the group was filled in its set", nest_children[i]));
  endfunction

  // ===========================================================================
  // Tests
  // ===========================================================================

  // A run takes one test or several, as test=NAME,NAME. Each test after the
  // first starts once the one before it has been answered in full, from a
  // power-on reset of both domains and with both generators started again
  // from the seed, so that it sends what it sends in a run of its own.
  task automatic run_test();
    string names [$];
    int    start_char;
    start_char = 0;
    for (int i = 0; i <= test_name.len(); i++) begin
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(start_char, i - 1));
        start_char = i + 1;
      end
    end
    foreach (names[i]) begin
      if (i > 0) begin
        wait_idle();
        while (fabric.outstanding() != 0) @(posedge clk_fab);
        scoreboard.check_complete(cycle);
        scoreboard.core_reset(cycle);
        random.start(seed);
        fabric.random.start(seed * 7 + 3);
        fabric.default_settings();
        fabric.interleave = random.chance(50);
        hot_keys.delete();
        flat_keys.delete();
        chain_keys.delete();
        stall_percent = 0;
        gap_percent   = 0;
        stage         = "";

        // The next power-on reset falls after an edge, not on it, where the
        // edge's check of the gated outputs could see rst_n low first.
        @(posedge clk);
        #(reset_offset_ns);
      end
      test_name            = names[i];
      scoreboard.test_name = names[i];
      run_one_test();
    end
  endtask

  task automatic run_one_test();
    case (test_name)
      "workload":     test_workload();
      "throughput":   test_throughput();
      "backpressure": test_backpressure();
      "busy_walks":   test_busy_walks();
      "walk_step":    test_walk_step();
      "coherence":    test_coherence();
      "status":       test_status();
      "fabric_error": test_fabric_error();
      "core_reset":   test_core_reset();
      "fabric_reset": test_fabric_reset();
      "line_misses":  test_line_misses();
      "fabric_flush": test_fabric_flush();
      "direct_flood": test_direct_flood();
      "context_set":  test_context_set();
      "line_index":   test_line_index();
      "line_reset":   test_line_reset();
      "offset_wrap":  test_offset_wrap();
      "empty_list":   test_empty_list();
      "return_error": test_return_error();
      "return_overlap": test_return_overlap();
      "nested_wait":  test_nested_wait();
      default: begin
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask

  // ---------------------------------------------------------------------------
  // Sustained mixed workload and the figure windows
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    populate(48, 24, 8);
    start();

    // mixed traffic, misses and fills, short stalls
    stall_percent = 2;
    stall_max     = 6;
    gap_percent   = 5;
    repeat (1500) mixed_request();
    wait_idle();

    direct_window(4000);

    build_walk_set(16, 16);
    warm_heads();
    walk_window(2);
    indirect_window(300);

    // mixed again, with the list channels and fills busy
    stall_percent = 2;
    repeat (500) mixed_request();
  endtask

  task automatic test_throughput();
    populate(16, 4, 0);
    start();
    repeat (50) send_key(pick(hot_keys), 64);
    wait_idle();
    direct_window(4000);
    direct_window(4000);
  endtask

  // ---------------------------------------------------------------------------
  // Random seg_ready: stalls with direct hits and walks in flight
  // ---------------------------------------------------------------------------

  task automatic test_backpressure();
    populate(40, 16, 6);
    start();
    foreach (hot_keys[i]) send_key(hot_keys[i], 32);
    wait_idle();

    // long stalls with hits back to back
    stall_percent = 4;
    stall_max     = 24;
    gap_percent   = 0;
    repeat (600) send_key(pick(hot_keys), 32);
    wait_idle();

    // random ready under mixed traffic
    stall_percent = 30;
    stall_max     = 4;
    gap_percent   = 10;
    repeat (700) mixed_request();
    wait_idle();

    // stalls of one and two cycles, hits offered every cycle before and after
    begin
      int checked;
      int first_low;
      int wait_min;
      int wait_max;
      int latency_min;
      int latency_max;
      checked       = scoreboard.latency_samples;
      first_low     = scoreboard.ready_low_cycles.size();
      stall_percent = 0;
      gap_percent   = 0;
      for (int round = 0; round < 32; round++) begin
        if (round % 4 >= 2) send_whole(pick(flat_keys));
        repeat (20 + round % 7) send_key(pick(hot_keys), 32);
        while (beats.size() > 12) @(posedge clk);
        stall_left = 1 + round % 2;
        repeat (70) send_key(pick(hot_keys), 32);
        wait_idle();
      end

      // the first hit accepted after each stall
      wait_min    = 1 << 30;
      wait_max    = 0;
      latency_min = 1 << 30;
      latency_max = 0;
      for (int k = first_low; k < scoreboard.ready_low_cycles.size(); k++) begin
        int last_low;
        last_low = scoreboard.ready_low_cycles[k];
        if (k + 1 < scoreboard.ready_low_cycles.size() && scoreboard.ready_low_cycles[k + 1] == last_low + 1) continue;
        foreach (scoreboard.requests[i]) begin
          mkr_expected item;
          item = scoreboard.requests[i];
          if (item.accept_cycle <= last_low || !item.direct_path || item.is_config) continue;
          wait_min    = (item.accept_cycle - last_low < wait_min) ? item.accept_cycle - last_low : wait_min;
          wait_max    = (item.accept_cycle - last_low > wait_max) ? item.accept_cycle - last_low : wait_max;
          latency_min = (item.segment_cycles[0] - item.accept_cycle < latency_min) ?
                        item.segment_cycles[0] - item.accept_cycle : latency_min;
          latency_max = (item.segment_cycles[0] - item.accept_cycle > latency_max) ?
                        item.segment_cycles[0] - item.accept_cycle : latency_max;
          break;
        end
      end
      $display("[%s] short stalls: %0d hits checked at %0d cycles, the first after each stall accepted %0d to %0d cycles after seg_ready was low and left after %0d to %0d cycles",
               test_name, scoreboard.latency_samples - checked, DIRECT_LATENCY, wait_min, wait_max, latency_min,
               latency_max);
    end

    // one stall of 20 cycles with about 9 hits in flight
    stall_percent = 0;
    repeat (10) begin
      repeat (12) send_key(pick(hot_keys), 16);
      wait_cycles(4);
      stall_left = 20;
      wait_idle();
    end
  endtask

  // ---------------------------------------------------------------------------
  // All 16 walk contexts waiting on slow fetches while hits and misses mix
  // ---------------------------------------------------------------------------

  task automatic test_busy_walks();
    bit [31:0] slow [$];
    populate(32, 8, 2);
    fabric.slow_low         = population.next_line;
    fabric.slow_high        = population.next_line + 40'h10_0000;
    fabric.slow_latency_min = 300;
    fabric.slow_latency_max = 500;
    for (int i = 0; i < 24; i++) slow.push_back(population.add_flat(domain, domain_rights, random.range(3, 12), 16, 300));
    start();
    foreach (hot_keys[i]) send_key(hot_keys[i], 64);
    wait_idle();

    repeat (3) begin
      gap_percent = 0;
      foreach (slow[i]) send_key(slow[i], random.range(100, 1500));
      repeat (150) begin
        if (random.chance(70)) send_key(pick(hot_keys), random.range(1, 256));
        else                   send_key(population.add_direct(domain, domain_rights), 64);
      end
      wait_idle();
      foreach (slow[i]) send_invalidate_range(population.contexts[slow[i]].list_address, 256);
      wait_idle();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Walk step: 16 walks, fills, nested keys, a busy ingress, lines that miss
  // ---------------------------------------------------------------------------

  task automatic test_walk_step();
    bit [31:0] cold [$];
    bit [31:0] nested [$];
    bit [31:0] long_heads [$];
    populate(8, 0, 0);
    start();

    // 16 warm walks at once
    build_walk_set(16, 16);
    warm_heads();
    walk_window(2);

    // warm walks beside cold lists and nested keys
    for (int i = 0; i < 6; i++) cold.push_back(population.add_flat(domain, domain_rights, 16, 32, 400));
    for (int i = 0; i < 2; i++) nested.push_back(population.add_chain(domain, domain_rights, 3, 3));
    scoreboard.measuring = 1;
    repeat (3) begin
      foreach (heads[h]) begin
        send_whole(heads[h]);
        if (h % 3 == 0) send_whole(cold[random.range(0, cold.size() - 1)]);
        if (h % 5 == 0) send_whole(nested[random.range(0, nested.size() - 1)]);
      end
      wait_idle();
      send_invalidate_all_lines();
      wait_idle();
      warm_heads();
    end
    scoreboard.measuring = 0;

    // five long walks with direct hits offered every cycle
    build_walk_set(5, 40, 20);
    warm_heads();
    scoreboard.measuring = 1;
    scoreboard.phase     = "five walks";
    repeat (4) begin
      gap_percent = 0;
      foreach (heads[h]) send_whole(heads[h]);
      repeat (120) send_key(pool[random.range(0, pool.size() - 1)], 16);
      wait_idle();
    end
    scoreboard.measuring = 0;
    scoreboard.phase     = "";

    // Eight walks over whole lists, every key and line warm, with hits on
    // warm keys waiting at the request port for the whole window.
    build_walk_set(8, 40, 40);
    foreach (pool[i]) send_key(pool[i], 16);
    wait_idle();
    warm_heads();
    scoreboard.measuring = 1;
    scoreboard.phase     = "eight walks";
    required_phases.push_back(scoreboard.phase);
    repeat (3) begin
      gap_percent = 0;
      foreach (heads[h]) send_whole(heads[h]);
      repeat (500) send_key(pool[random.range(0, pool.size() - 1)], 16);
      wait_idle();
    end
    scoreboard.measuring = 0;
    scoreboard.phase     = "";

    quick_returns();

    // five walks whose next lines all miss
    fabric.latency_min = 40;
    fabric.latency_max = 120;
    repeat (4) begin
      long_heads.delete();
      for (int i = 0; i < 5; i++) long_heads.push_back(population.add_flat(domain, domain_rights, 24, 32, 300));
      foreach (long_heads[i]) send_key(long_heads[i], 1);
      wait_idle();
      foreach (long_heads[i]) send_whole(long_heads[i]);
      foreach (heads[h]) send_whole(heads[h]);
      wait_idle();
    end

    line_miss_rounds();
  endtask

  // Child lists whose covering entries lie in their first reads, so each
  // return follows its descent as closely as the walk loop allows and the
  // parent goes on to its next entry, often a descent into the same stack
  // word. Sixteen walks at once use every walk context, first with seg_ready
  // high and then stalling. The keys of the latest walk set serve as entries.
  task automatic quick_returns();
    bit [31:0] children [$];
    bit [31:0] parents [$];
    entry_t    list [$];

    for (int i = 0; i < 16; i++) begin
      list.delete();
      repeat (random.range(1, 3)) list.push_back(population.entry_for(pick(pool), random.range(32, 300)));
      children.push_back(population.add_indirect(domain, domain_rights, list, -1, 8 + i));
    end
    for (int i = 0; i < 12; i++) begin
      list.delete();
      list.push_back(population.entry_for(pick(pool), 64));
      list.push_back(whole_entry(children[i]));
      list.push_back(whole_entry(children[(i + 5) % 16]));
      list.push_back(population.entry_for(pick(pool), 64));
      list.push_back(whole_entry(children[(i + 9) % 16]));
      parents.push_back(population.add_indirect(domain, domain_rights, list, -1, 24 + i));
    end

    // four levels, each list descending at its first entry
    for (int c = 0; c < 4; c++) begin
      bit [31:0] inner;
      inner = children[c];
      for (int level = 0; level < 3; level++) begin
        list.delete();
        list.push_back(whole_entry(inner));
        list.push_back(population.entry_for(pick(pool), random.range(32, 300)));
        inner = population.add_indirect(domain, domain_rights, list, -1, 36 + 3 * c + level);
      end
      parents.push_back(inner);
    end

    repeat (2) begin
      foreach (parents[i]) send_whole(parents[i]);
      wait_idle();
    end
    for (int round = 0; round < 4; round++) begin
      stall_percent = (round < 2) ? 0 : 25;
      stall_max     = 6;
      foreach (parents[i]) send_whole(parents[i]);
      wait_idle();
    end
    stall_percent = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Invalidates, fences, fills over lines in use, re-registered keys
  // ---------------------------------------------------------------------------

  task automatic test_coherence();
    populate(24, 12, 4);
    start();

    // key re-registered over the same list address
    repeat (3) begin
      bit [31:0] old_key;
      bit [31:0] new_key;
      context_t  c;
      entry_t    list [$];
      old_key = population.add_flat(domain, domain_rights, 6, 64, 256);
      send_whole(old_key);
      wait_idle();

      new_key = population.new_key();
      c = population.contexts[old_key];
      for (int i = 0; i < 6; i++) list.push_back(population.entry_for(pick(hot_keys), random.range(64, 256)));
      for (int i = 0; i < 6; i += 2) begin
        scoreboard.plan_word(c.list_address + 40'(16 * i), {list[i + 1], list[i]});
      end
      c.length = 0;
      foreach (list[i]) c.length += 64'(list[i].length);
      send_invalidate_key(old_key);
      case (random.range(0, 2))
        0: send_invalidate_range(c.list_address, 128);
        1: send_invalidate_range(c.list_address + 40'd40, 1);
        default: send_invalidate_all_lines();
      endcase
      send_context_write(new_key, c);
      population.depth[new_key] = 1;
      repeat (3) send_whole(new_key);
      wait_idle();
    end

    // two misses on one key, then a context write and a host change
    repeat (4) begin
      bit [31:0] key;
      context_t  c;
      key = population.add_direct(domain, domain_rights);
      send_key(key, 64);
      send_key(key, 64);
      send_key(key, 32);
      wait_idle();
      c = population.contexts[key];
      c.base = c.base + 64'h1000;
      send_context_write(key, c);
      repeat (2) send_key(key, 64);
      wait_idle();
      c.pd = c.pd ^ 16'h00F0;
      population.contexts[key] = c;
      scoreboard.plan_word(population.address_of(key), pack_context(c));
      send_invalidate_key(key);
      send_range(population.range_in(key, 64), c.rights, c.pd);
      send_range(population.range_in(key, 64), c.rights, domain);
      wait_idle();
    end

    // a miss and an invalidate on one key, with the fetch held in the fabric
    repeat (4) begin
      bit [31:0] key;
      context_t  c;
      key = population.add_direct(domain, domain_rights);
      fabric.slow_low  = population.address_of(key);
      fabric.slow_high = population.address_of(key) + 40'd32;
      fabric.slow_latency_min = 100;
      fabric.slow_latency_max = 200;
      send_key(key, 64);
      c = population.contexts[key];
      c.rights = 4'h3;
      c.length = c.length / 2;
      population.contexts[key] = c;
      scoreboard.plan_word(population.address_of(key), pack_context(c));
      send_invalidate_key(key);
      send_range(population.range_in(key, 64), 4'h3, domain);
      send_range(population.range_in(key, 64), 4'hF, domain);
      wait_idle();
    end
    fabric.slow_low  = '0;
    fabric.slow_high = '0;

    // a line fill over a line that a walk has just hit
    for (int delay = 0; delay < 12; delay++) begin
      bit [31:0] first;
      bit [31:0] second;
      int        index;
      index  = random.range(0, 63);
      first  = population.add_flat(domain, domain_rights, 8, 64, 256, 0, index);
      second = population.add_flat(domain, domain_rights, 8, 64, 256, 0, index);
      send_whole(first);
      wait_idle();
      send_whole(first);
      wait_cycles(delay);
      send_whole(second);
      send_whole(first);
      wait_idle();
    end

    // fences between requests in flight
    stall_percent = 5;
    stall_max     = 8;
    repeat (400) mixed_request(10);
    wait_idle();

    // a new context table
    begin
      bit [39:0] next_base;
      next_base = population.table_base + 40'h40_0000_0000;
      foreach (population.contexts[key]) begin
        memory.write_word(next_base + {3'b0, key, 5'b0}, memory.read_word(population.address_of(key)));
        memory.write_word(population.address_of(key), '0);
      end
      population.table_base = next_base;
      send_enable(next_base | 40'h1F, 1);
      send_invalidate_all_keys();
      repeat (200) mixed_request(0);
      wait_idle();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Domain and rights failing together
  // ---------------------------------------------------------------------------

  directed_t order_cases [$];

  // A key that grants rights 0 and 2 alone. Kind 0 is of another domain,
  // kind 1 of the bench's domain, and kind 2 of another domain and invalid.
  function automatic bit [31:0] order_key(bit indirect, int kind);
    bit [15:0] pd;
    bit [31:0] key;
    context_t  c;
    pd = (kind == 1) ? domain : domain ^ 16'(random.range(1, 16'hFFFF));
    if (indirect) begin
      entry_t list [$];
      repeat (2) list.push_back(population.entry_for(population.add_direct(pd, 4'hF), 64));
      key = population.add_indirect(pd, 4'h5, list);
    end else begin
      key = population.add_direct(pd, 4'h5);
    end
    if (kind == 2) begin
      c       = population.contexts[key];
      c.valid = 0;
      population.write_context(key, c);
    end
    return key;
  endfunction

  // Level 1 key of a walk that reaches `target` at `level`, through keys of
  // the bench's domain that grant every right. `lead` direct entries come
  // ahead of the target's entry in its parent's list, and `reached` is that
  // entry.
  function automatic bit [31:0] nest_above(bit [31:0] target, int level, int lead, output entry_t reached);
    bit [31:0] inner;
    inner = target;
    for (int parent = level - 1; parent >= 1; parent--) begin
      entry_t list [$];
      if (parent == level - 1) begin
        repeat (lead) list.push_back(population.entry_for(population.add_direct(domain, 4'hF), 64));
        reached = population.entry_for(inner, 64);
        list.push_back(reached);
      end else begin
        list.push_back(whole_entry(inner));
      end
      list.push_back(population.entry_for(population.add_direct(domain, 4'hF), 64));
      inner = population.add_indirect(domain, 4'hF, list);
    end
    return inner;
  endfunction

  // One case of each kind with the failing key at `level`. Every request is
  // of the bench's domain and asks for right 1 or 3.
  function automatic void add_order_cases(bit indirect, int level, int lead);
    string kind_text [3];
    kind_text = '{"another domain, a right lacking", "own domain, a right lacking",
                  "invalid, another domain, a right lacking"};
    for (int kind = 0; kind < 3; kind++) begin
      directed_t item;
      bit [31:0] target;
      entry_t    reached;
      target      = order_key(indirect, kind);
      item.rights = 4'(random.range(0, 15)) | (random.chance(50) ? 4'h2 : 4'h8);
      item.expected = '0;
      if (level == 1) begin
        item.range           = population.range_in(target);
        item.position        = 0;
        item.expected.offset = item.range.offset;
        item.expected.length = item.range.length;
      end else begin
        item.range           = population.whole(nest_above(target, level, lead, reached));
        item.position        = lead;
        item.expected.offset = reached.offset;
        item.expected.length = reached.length;
      end
      item.expected.key    = target;
      item.expected.first  = (item.position == 0);
      item.expected.last   = 1;
      item.expected.pd     = domain;
      item.expected.status = (kind == 0) ? STATUS_PD : (kind == 1) ? STATUS_RIGHTS : STATUS_KEY_INVALID;
      if (indirect) item.name = $sformatf("indirect key at level %0d", level);
      else          item.name = $sformatf("direct key at level %0d", level);
      if (lead != 0) item.name = {item.name, $sformatf(" with %0d OK ahead", lead)};
      item.name = {item.name, ", ", kind_text[kind]};
      order_cases.push_back(item);
    end
  endfunction

  task automatic send_order_cases(string pass);
    foreach (order_cases[i]) begin
      directed_t item;
      item      = order_cases[i];
      item.name = {item.name, ", ", pass};
      send_directed(item);
    end
  endtask

  task automatic send_directed(directed_t item);
    bit [9:0] tag;
    tag                = new_tag();
    watched_cases[tag] = item;
    push(resolve_beat(tag, item.rights, domain, item.range.key, item.range.offset, item.range.length));
  endtask

  // The simulator stops at the first error, so each segment is checked as it
  // leaves and ahead of the scoreboard, which lets a wrong answer name its case.
  function automatic void check_watched_segment(segment_t seen);
    directed_t item;
    segment_t    expected;
    string       differences [$];
    string       text;
    int          index;
    item  = watched_cases[seen.tag];
    index = watched_seen.exists(seen.tag) ? watched_seen[seen.tag].size() : 0;
    watched_seen[seen.tag].push_back(seen);
    if (index < item.position) begin
      if (seen.status != STATUS_OK)
        fail($sformatf("%s: segment %0d has status %s, expected OK ahead of %s", item.name, index,
                       status_name(seen.status), status_name(item.expected.status)));
      return;
    end
    if (index > item.position) begin
      fail($sformatf("%s: segment %0d after the last one", item.name, index));
      return;
    end

    expected     = item.expected;
    expected.tag = seen.tag;
    if (seen.status != expected.status)
      differences.push_back($sformatf("status %s, expected %s", status_name(seen.status), status_name(expected.status)));
    if (seen.key != expected.key)
      differences.push_back($sformatf("key %08h, expected %08h", seen.key, expected.key));
    if (seen.offset != expected.offset)
      differences.push_back($sformatf("offset %016h, expected %016h", seen.offset, expected.offset));
    if (seen.length != expected.length)
      differences.push_back($sformatf("length %08h, expected %08h", seen.length, expected.length));
    if (seen.first != expected.first)
      differences.push_back($sformatf("first %0d, expected %0d", seen.first, expected.first));
    if (seen.last != expected.last)
      differences.push_back($sformatf("last %0d, expected %0d", seen.last, expected.last));
    if (seen.pd != expected.pd)
      differences.push_back($sformatf("domain %04h, expected %04h", seen.pd, expected.pd));
    if (differences.size() == 0) return;
    text = differences[0];
    for (int i = 1; i < differences.size(); i++) text = {text, "; ", differences[i]};
    fail($sformatf("%s: %s\n  seen %s", item.name, text, segment_text(seen)));
  endfunction

  // every case answered, and with nothing after its expected segment
  function automatic void check_watched_answers(string what);
    foreach (watched_cases[tag]) begin
      int count;
      count = watched_seen.exists(tag) ? watched_seen[tag].size() : 0;
      if (count != watched_cases[tag].position + 1)
        fail($sformatf("%s: segment count %0d, expected %0d", watched_cases[tag].name, count,
                       watched_cases[tag].position + 1));
    end
    $display("[%s] %s: %0d cases answered", test_name, what, watched_cases.num());
    watched_cases.delete();
    watched_seen.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Every status code
  // ---------------------------------------------------------------------------

  task automatic test_status();
    bit [31:0] key;
    bit [31:0] child;
    bit [31:0] chain;
    context_t  c;
    entry_t    list [$];
    range_t    r;
    populate(16, 6, 3);
    start(0);

    // disabled, reserved kind, reserved ops, orphan continuation
    send_key(pick(hot_keys));
    push({resolve_beat(new_tag(), 4'h1, domain, pick(hot_keys), 64'h10, 32'h10)} | 160'h3);
    for (int op = 6; op < 16; op += 3) push(config_beat(new_tag(), 4'(op), random.next32(), {random.next64(), random.next32()}));
    push(continuation_beat({random.next64(), random.next64(), random.next64(), random.next64()}));
    send_enable(population.table_base, 1);
    wait_idle();

    // Domain and rights failing together, at levels 1, 2, 3 and 5. Each case
    // is sent twice, so that the checks run on fetched and on cached contexts.
    add_order_cases(0, 1, 0);
    add_order_cases(1, 1, 0);
    add_order_cases(0, 2, 1);
    add_order_cases(1, 3, 0);
    add_order_cases(0, 5, 2);
    send_order_cases("first pass");
    wait_idle();
    check_watched_answers("check order");
    send_order_cases("second pass");
    wait_idle();
    check_watched_answers("check order");

    // context write broken by another beat
    key = population.add_direct(domain, domain_rights);
    c = population.contexts[key];
    push(context_first_beat(new_tag(), key, pack_context(c)));
    send_key(pick(hot_keys));
    push(context_first_beat(new_tag(), key, pack_context(c)));
    send_invalidate_key(key);
    push(context_first_beat(new_tag(), key, pack_context(c)));
    push({resolve_beat(new_tag(), 4'h1, domain, key, 64'h10, 32'h10)} | 160'h3);
    send_key(key);
    wait_idle();

    // checks at the first level
    key = pick(hot_keys);
    c   = population.contexts[key];
    send_key(population.new_key());
    send_range(population.range_in(key), 4'hF, domain ^ 16'h8000);
    r = population.range_in(key);
    r.length = 0;
    send_range(r, c.rights, c.pd);
    r = population.range_in(key);
    r.offset = c.base - 1;
    send_range(r, c.rights, c.pd);
    r.offset = c.base + c.length - 8;
    r.length = 9;
    send_range(r, c.rights, c.pd);
    r.offset = 64'hFFFF_FFFF_FFFF_FFF0;
    r.length = 32'h20;
    send_range(r, c.rights, c.pd);
    r.offset = c.base + c.length - 8;
    r.length = 8;
    send_range(r, c.rights, c.pd);
    key = population.add_direct(domain, 4'h5);
    send_range(population.range_in(key), 4'h2, domain);
    send_range(population.range_in(key), 4'h5, domain);
    c = population.contexts[key];
    c.valid = 0;
    population.write_context(key, c);
    send_range(population.range_in(key), 4'h5, domain);
    wait_idle();

    // checks at deeper levels
    child = population.add_direct(domain, 4'h1);
    list.delete();
    list.push_back(population.entry_for(pick(hot_keys), 100));
    list.push_back(population.entry_for(child, 100));
    list.push_back(population.entry_for(pick(hot_keys), 100));
    key = population.add_indirect(domain, 4'hF, list);
    send_whole(key);
    send_range(population.whole(key), 4'h1, domain);
    child = population.add_direct(domain ^ 16'h0100, 4'hF);
    list[1] = population.entry_for(child, 100);
    key = population.add_indirect(domain, 4'hF, list);
    send_whole(key);
    child = population.new_key();
    list[1].key = child;
    key = population.add_indirect(domain, 4'hF, list);
    send_whole(key);
    child = population.add_direct(domain, 4'hF, -1, 64'h80);
    list[1] = population.entry_for(child, 100);
    list[1].length = 32'h100;
    key = population.add_indirect(domain, 4'hF, list);
    send_whole(key);
    key = population.add_flat(domain, domain_rights, 10, 16, 100);
    r = population.whole(key);
    r.length += 32'h300;
    population.contexts[key].length += 64'h300;
    population.write_context(key, population.contexts[key]);
    send_range(r, domain_rights, domain);
    r.offset += 64'(r.length) - 64'h400;
    r.length = 32'h380;
    send_range(r, domain_rights, domain);
    wait_idle();

    // depth: four nested levels resolve, five do not
    foreach (chain_keys[i]) send_whole(chain_keys[i]);
    chain = population.add_chain(domain, domain_rights, 4, 1);
    send_whole(chain);
    list.delete();
    list.push_back(population.entry_for(chain, 64));
    key = population.add_indirect(domain, domain_rights, list);
    send_whole(key);
    wait_idle();

    // offsets past 2^32 inside one list
    list.delete();
    for (int i = 0; i < 3; i++) begin
      child = population.add_direct(domain, domain_rights, -1, 64'h1_0000_0000);
      list.push_back(population.entry_for(child, 32'hFFFF_FF00));
      list[i].offset = population.contexts[child].base;
    end
    key = population.add_indirect(domain, domain_rights, list);
    r = population.whole(key);
    r.offset = r.offset + 64'h1_FFFF_FE00 - 64'h100;
    r.length = 32'h400;
    send_range(r, domain_rights, domain);
    r.offset = population.contexts[key].base + 64'hFFFF_FE00;
    send_range(r, domain_rights, domain);
    wait_idle();

    // every configuration op while requests are in flight
    repeat (30) begin
      send_key(pick(flat_keys), 800);
      case (random.range(0, 5))
        0: send_invalidate_key(pick(hot_keys));
        1: send_invalidate_all_keys();
        2: send_invalidate_range(population.contexts[pick(flat_keys)].list_address, random.range(0, 300));
        3: send_invalidate_all_lines();
        4: send_enable(population.table_base, 1);
        default: send_context_write(pick(hot_keys), population.contexts[pick(hot_keys)]);
      endcase
      send_key(pick(hot_keys));
    end
    wait_idle();
    send_enable(population.table_base, 0);
    send_key(pick(hot_keys));
    send_key(pick(flat_keys));
    send_enable(population.table_base, 1);
    send_key(pick(hot_keys));
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // SLVERR and DECERR from the fabric
  // ---------------------------------------------------------------------------

  task automatic test_fabric_error();
    bit [31:0] bad_direct;
    bit [31:0] bad_list;
    bit [31:0] bad_nested;
    bit [31:0] child;
    entry_t    list [$];
    populate(16, 8, 2);

    bad_direct = population.add_direct(domain, domain_rights);
    memory.set_error(population.address_of(bad_direct), 2'b11);
    bad_list = population.add_flat(domain, domain_rights, 20, 32, 200);
    memory.set_error(population.contexts[bad_list].list_address + 40'd128 + 40'd64, 2'b10);
    child = population.add_flat(domain, domain_rights, 4, 32, 200);
    for (int beat = 0; beat < 4; beat++)
      memory.set_error(population.contexts[child].list_address + 40'(32 * beat), 2'b11);
    list.push_back(population.entry_for(pick(hot_keys), 64));
    list.push_back(population.entry_for(child, 64));
    bad_nested = population.add_indirect(domain, domain_rights, list);
    child = population.add_direct(domain, domain_rights);
    memory.set_error(population.address_of(child), 2'b10);
    list[1] = population.entry_for(child, 64);
    list.push_back(population.entry_for(pick(hot_keys), 64));
    start();

    repeat (6) begin
      send_key(bad_direct, 16);
      send_whole(bad_list);
      send_key(bad_list, 64);
      send_whole(bad_nested);
      send_whole(population.add_indirect(domain, domain_rights, list));
      repeat (20) mixed_request(0);
    end
    wait_idle();

    // A child line that fails below a parent list, with the child's context
    // cached, on every walk context. Its fetch error names the child and the
    // range presented to it, not the request.
    begin
      int errors_before [16];
      int child_reads [16];
      build_nests();
      foreach (nest_children[i])
        memory.set_error(population.contexts[nest_children[i]].list_address + 40'(32 * (i % 4)),
                         (i % 2 == 0) ? 2'b10 : 2'b11);
      foreach (nest_children[i]) send_whole(nest_children[i]);
      wait_idle();
      foreach (errors_before[id]) errors_before[id] = fabric.id_line_errors[id];
      foreach (child_reads[i]) child_reads[i] = fabric.reads_of(population.address_of(nest_children[i]));
      repeat (2) begin
        foreach (nest_parents[i]) send_whole(nest_parents[i]);
        wait_idle();
      end
      check_nests_cached(child_reads);
      foreach (errors_before[id])
        if (fabric.id_line_errors[id] == errors_before[id])
          fail($sformatf("no failing child line read on ARID %0d", id));
    end

    // Walks ending in every kind of walker error segment, many at once, while
    // seg_ready stalls at random and for long spells: lists that end early,
    // failing list lines at both levels and failing child contexts.
    begin
      bit [31:0] short_lists [$];
      for (int i = 0; i < 6; i++) begin
        entry_t entries [$];
        repeat (random.range(3, 12)) entries.push_back(population.entry_for(pick(hot_keys), random.range(32, 300)));
        short_lists.push_back(population.add_indirect(domain, domain_rights, entries, -1, -1, 64'(random.range(1, 500))));
      end
      stall_percent = 30;
      stall_max     = 8;
      for (int round = 0; round < 6; round++) begin
        foreach (short_lists[i]) send_whole(short_lists[i]);
        send_whole(bad_list);
        send_whole(bad_nested);
        send_whole(population.add_indirect(domain, domain_rights, list));
        foreach (nest_parents[i]) if (i % 2 == round % 2) send_whole(nest_parents[i]);
        repeat (10) send_key(pick(hot_keys), 32);
        if (round % 2 == 1) begin
          wait_cycles(30);
          stall_left = 40;
        end
        wait_idle();
      end
      stall_percent = 0;
    end

    fabric.interleave = 1;
    repeat (300) mixed_request(0);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset alone
  // ---------------------------------------------------------------------------

  task automatic test_core_reset();
    bit [31:0] key;
    context_t  c;
    populate(32, 12, 4);
    fabric.latency_min = 60;
    fabric.latency_max = 250;
    start();

    // mid-cycle with req_valid, req_ready and seg_valid high, reads outstanding
    repeat (3) begin
      repeat (60) mixed_request(0);
      while (!(fabric.outstanding() >= 2 && req_valid && req_ready === 1'b1)) @(posedge clk);
      core_reset(random.range(20, 30));
      send_enable(population.table_base, 1);
      repeat (80) mixed_request(0);
      wait_idle();
    end

    repeat (3) begin
      foreach (hot_keys[i]) send_key(hot_keys[i], 16);
      while (!(seg_valid === 1'b1 && seg_ready && req_valid)) @(posedge clk);
      core_reset(random.range(20, 30));
      send_enable(population.table_base, 1);
      repeat (40) mixed_request(0);
      wait_idle();
    end

    // held until every read has drained
    repeat (60) mixed_request(0);
    while (fabric.outstanding() < 3) @(posedge clk);
    core_reset(400);
    if (fabric.outstanding() != 0) fail("reads still outstanding after a long core reset");
    send_enable(population.table_base, 1);
    repeat (100) mixed_request(0);
    wait_idle();

    // between the two beats of a context write
    key = population.add_direct(domain, domain_rights);
    c = population.contexts[key];
    c.pd = c.pd ^ 16'h0033;
    push(context_first_beat(new_tag(), key, pack_context(c)));
    while (beats.size() != 0) @(posedge clk);
    after_reset.push_back(continuation_beat(pack_context(c)));
    core_reset(20);
    send_enable(population.table_base, 1);
    send_key(key, 64);
    send_range(population.range_in(key, 64), domain_rights, c.pd);
    repeat (50) mixed_request(0);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Fabric reset alone
  // ---------------------------------------------------------------------------

  task automatic test_fabric_reset();
    populate(32, 12, 4);
    fabric.latency_min = 20;
    fabric.latency_max = 120;
    start();

    // mid-cycle with fab_rvalid high
    repeat (3) begin
      repeat (80) mixed_request(0);
      while (!(fab_rvalid && fab_rready === 1'b1)) @(posedge clk_fab);
      fork
        fabric_reset(random.range(18, 30));
        repeat (80) mixed_request(0);
      join
      wait_idle();
    end

    // mid-cycle with fab_arvalid high, traffic across the release
    repeat (3) begin
      repeat (40) send_key(population.add_direct(domain, domain_rights), 32);
      while (!(fab_arvalid === 1'b1)) @(posedge clk_fab);
      fork
        fabric_reset(random.range(18, 30));
        repeat (60) mixed_request(0);
      join
      repeat (60) mixed_request(0);
      wait_idle();
    end

    // Sixteen walks, one on every walk context, waiting for child lines held
    // in the fabric when it resets. The child contexts are cached and the
    // first entry of each parent misses, so every fetch error must name the
    // child and the range presented to it.
    begin
      int first_id;
      int waited;
      int held;
      int child_reads [16];
      build_nests();
      foreach (nest_children[i]) send_whole(nest_children[i]);
      wait_idle();
      send_invalidate_all_lines();
      wait_idle();

      fabric.slow_low         = population.contexts[nest_children[0]].list_address;
      fabric.slow_high        = population.contexts[nest_children[15]].list_address + 40'd128;
      fabric.slow_latency_min = 2000;
      fabric.slow_latency_max = 2100;
      foreach (child_reads[i]) child_reads[i] = fabric.reads_of(population.address_of(nest_children[i]));
      first_id = reference.next_id;
      foreach (nest_parents[i]) send_whole(nest_parents[i]);
      waited = 0;
      do begin
        @(posedge clk_fab);
        waited++;
        held = 0;
        foreach (nest_children[i])
          if (fabric.id_holding(population.contexts[nest_children[i]].list_address) >= 0) held++;
      end while (held < 16 && waited < 1500);
      if (held < 16) fail($sformatf("only %0d of 16 child line reads held in the fabric", held));
      check_nests_cached(child_reads);

      fabric_reset(20);
      fabric.slow_low  = '0;
      fabric.slow_high = '0;
      wait_idle();
      foreach (scoreboard.requests[i]) begin
        mkr_expected item;
        item = scoreboard.requests[i];
        if (item.id < first_id || item.is_config || item.dropped) continue;
        if (!item.truncated) fail($sformatf("%s did not end with a fetch error", item.describe()));
      end
    end

    // both domains in reset together
    for (int order = 0; order < 4; order++) begin
      repeat (60) mixed_request(0);
      wait_cycles(random.range(20, 200));
      overlapping_resets(order[0], order[1]);
      send_enable(population.table_base, 1);
      repeat (80) mixed_request(0);
      wait_idle();
    end

    repeat (200) mixed_request(0);
  endtask

  // ---------------------------------------------------------------------------
  // Sixteen walks whose next lines all miss, then a fence
  // ---------------------------------------------------------------------------

  task automatic send_first_entry(bit [31:0] key);
    range_t r;
    r = population.whole(key);
    r.length = 1;
    send_range(r, population.contexts[key].rights, population.contexts[key].pd);
  endtask

  task automatic test_line_misses();
    populate(8, 0, 0);
    start();
    line_miss_rounds();
  endtask

  task automatic line_miss_rounds();

    // sixteen lists of four lines over warm keys, on all 64 line indices
    build_walk_set(16, 32, 0);
    foreach (pool[i]) send_key(pool[i], 16);
    wait_idle();

    for (int round = 0; round < 6; round++) begin
      fabric.latency_min = (round % 2 == 0) ? 40 : 200;
      fabric.latency_max = (round % 2 == 0) ? 120 : 400;
      // first line of each list only
      foreach (heads[h]) send_first_entry(heads[h]);
      wait_idle();

      // every walk at once
      fabric.line_reads_peak = 0;
      foreach (heads[h]) send_whole(heads[h]);
      wait_idle(20000);
      $display("[%s] round %0d: %0d line reads outstanding at most", test_name, round, fabric.line_reads_peak);
      if (round % 2 == 1 && fabric.line_reads_peak < 8)
        fail($sformatf("only %0d line reads outstanding at once", fabric.line_reads_peak));

      // fences after the misses
      if (round % 2 == 0) send_invalidate_all_lines();
      else                send_invalidate_range(population.contexts[heads[0]].list_address, 32'h1_0000);
      send_whole(heads[round]);
      wait_idle(20000);
      send_invalidate_all_lines();
      wait_idle(20000);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Walks among direct hits offered every cycle
  // ---------------------------------------------------------------------------

  // Allowances after which a segment of a walk whose lookups all hit must be
  // waiting at the egress, each about twice the figure it rests on. The
  // first segment gets there about 22 cycles after its request: checks at
  // edge 4, the first read 5 cycles after that result as in a descent, 9
  // cycles from that read to the walker's output register, then the queue.
  // A further entry of one list takes a walk step of 5 cycles, a descent or
  // a return at most 23, and a walk that resumes after its segment found the
  // walker's output register full reads again within about 12 cycles of
  // that segment leaving. A lookup retried once the register is free takes
  // about 8. At most five walks run at once, so none waits for a read slot.
  localparam int FLOOD_FIRST_SEGMENT = 48;
  localparam int FLOOD_STEP          = 10;
  localparam int FLOOD_LIST_CHANGE   = 48;
  localparam int FLOOD_RESUME        = 24;
  localparam int FLOOD_REFILL        = 16;

  task automatic test_direct_flood();
    bit [31:0] flood [$];
    bit [31:0] leaves [$];
    bit [31:0] flats [$];
    bit [31:0] children [$];
    bit [31:0] nested [$];
    bit [31:0] walks [$];
    bit [31:0] chain;
    entry_t    list [$];
    int        first_id;
    int        watched;
    populate(0, 0, 0);

    // one key a set: hits in sets 0 to 47, entry keys in 48 to 111, lists above
    for (int set = 0; set < 48; set++) flood.push_back(population.add_direct(domain, domain_rights, set));
    for (int set = 48; set < 112; set++) leaves.push_back(population.add_direct(domain, domain_rights, set));
    for (int set = 112; set < 118; set++) begin
      list.delete();
      repeat (16) list.push_back(population.entry_for(pick(leaves), random.range(32, 600)));
      flats.push_back(population.add_indirect(domain, domain_rights, list, -1, set));
    end

    // nested lists whose covering entries lie in their first reads
    for (int set = 118; set < 122; set++) begin
      list.delete();
      repeat (random.range(1, 2)) list.push_back(population.entry_for(pick(leaves), random.range(32, 300)));
      children.push_back(population.add_indirect(domain, domain_rights, list, -1, set));
    end
    list.delete();
    repeat (2) list.push_back(population.entry_for(pick(leaves), random.range(32, 300)));
    chain = population.add_indirect(domain, domain_rights, list, -1, 122);
    for (int set = 123; set < 126; set++) begin
      list.delete();
      list.push_back(whole_entry(chain));
      list.push_back(population.entry_for(pick(leaves), random.range(32, 300)));
      chain = population.add_indirect(domain, domain_rights, list, -1, set);
    end
    nested.push_back(chain);
    list.delete();
    list.push_back(population.entry_for(pick(leaves), 64));
    list.push_back(whole_entry(children[0]));
    list.push_back(whole_entry(children[1]));
    list.push_back(population.entry_for(pick(leaves), 64));
    list.push_back(whole_entry(children[2]));
    nested.push_back(population.add_indirect(domain, domain_rights, list, -1, 126));
    list.delete();
    list.push_back(whole_entry(children[3]));
    list.push_back(population.entry_for(pick(leaves), 64));
    list.push_back(whole_entry(children[0]));
    list.push_back(population.entry_for(pick(leaves), 64));
    nested.push_back(population.add_indirect(domain, domain_rights, list, -1, 127));

    // every key and line warm
    start();
    foreach (flood[i]) send_key(flood[i], 16);
    foreach (leaves[i]) send_key(leaves[i], 16);
    wait_idle();
    repeat (2) begin
      foreach (population.indirect_keys[i]) send_whole(population.indirect_keys[i]);
      wait_idle();
    end

    // Walks offered among the hits, then hits alone for longer than any
    // walk takes. The configuration packets are fences, so their answers
    // leave with no direct answer behind them.
    stall_percent = 0;
    gap_percent   = 0;
    first_id      = reference.next_id;
    for (int round = 0; round < 8; round++) begin
      walks.delete();
      repeat (1 + round % 4) walks.push_back(pick(flats));
      if (round % 3 != 2) walks.push_back(pick(nested));
      if (round % 2 == 1) walks.reverse();
      foreach (walks[i]) begin
        send_whole(walks[i]);
        repeat (random.range(1, 4)) send_key(pick(flood), 16);
      end
      repeat (100) send_key(pick(flood), 16);
      if (round == 2) send_invalidate_key(population.new_key());
      if (round == 5) send_invalidate_range(population.next_line, 0);
      repeat (300) send_key(pick(flood), 16);
      wait_idle();
    end

    watched = scoreboard.measure_direct_runs(first_id, FLOOD_FIRST_SEGMENT, FLOOD_STEP, FLOOD_LIST_CHANGE,
                                             FLOOD_RESUME, FLOOD_REFILL);
    if (watched == 0) fail("no walk hit throughout, so no run was measured");
    $display("[%s] longest run of direct answers while a walk segment was due: %0d, bound %0d, %0d of %0d walks above it",
             test_name, scoreboard.direct_run_max, DIRECT_RUN_BOUND, scoreboard.direct_run_faults.size(), watched);
    foreach (scoreboard.direct_run_faults[i]) $display("[%s] %s", test_name, scoreboard.direct_run_faults[i]);
  endtask

  // ---------------------------------------------------------------------------
  // Fabric reset over a held context read, and resets over used FIFO pointers
  // ---------------------------------------------------------------------------

  int beats_base;

  // context misses on new keys, enough to use every AXI ID
  task automatic misses_on_every_id(int count);
    int reads_before [16];
    foreach (reads_before[id]) reads_before[id] = fabric.id_reads[id];
    repeat (count) send_key(population.add_direct(domain, domain_rights), 64);
    wait_idle();
    foreach (reads_before[id])
      if (fabric.id_reads[id] == reads_before[id]) fail($sformatf("no read on ARID %0d since the reset", id));
  endtask

  // One beat a context miss, so the response FIFO pointers move to `target`
  // modulo 8 over older beats, and the FIFO is left empty.
  task automatic response_pointers_to(int target);
    int extra;
    extra = (target - (fabric.beats_returned - beats_base)) % 8;
    if (extra < 0) extra += 8;
    repeat (extra) send_key(population.add_direct(domain, domain_rights), 64);
    wait_idle();
  endtask

  task automatic test_fabric_flush();
    populate(8, 0, 0);
    fabric.latency_min = 10;
    fabric.latency_max = 60;
    start();

    // context read held in the fabric, or just answered, when rst_fab_n falls
    for (int phase = 0; phase < 8; phase++) begin
      bit [31:0] held_key;
      int        held_id;
      int        discarded;
      held_key = population.add_direct(domain, domain_rights);
      fabric.slow_low         = population.address_of(held_key);
      fabric.slow_high        = population.address_of(held_key) + 40'd32;
      fabric.slow_latency_min = (phase % 2 == 0) ? 300 : 2;
      fabric.slow_latency_max = (phase % 2 == 0) ? 400 : 6;
      repeat (6) send_key(population.add_direct(domain, domain_rights), 64);
      send_key(held_key, 64);
      held_id = -1;
      while (held_id < 0) begin
        @(posedge clk_fab);
        held_id = fabric.id_holding(population.address_of(held_key));
      end
      repeat (phase) @(posedge clk_fab);
      discarded = fabric.reads_discarded;
      foreach (fabric.id_discarded[id]) fabric.id_discarded[id] = 0;
      reset_offset_ns = 0.05 + 0.15 * phase;
      fabric_reset(20);
      reset_offset_ns = 0.30;
      $display("[%s] reset %0d: held read on ARID %0d %0s, %0d reads discarded", test_name, phase, held_id,
               fabric.id_discarded[held_id] ? "discarded" : "answered before the reset",
               fabric.reads_discarded - discarded);
      fabric.slow_low  = '0;
      fabric.slow_high = '0;
      wait_cycles(FABRIC_SETTLE + 4);
      wait_idle();

      // the held key and new misses on every ID
      beats_base = fabric.beats_returned;
      send_key(held_key, 64);
      misses_on_every_id(40);
    end

    // Each reset alone over an empty response FIFO whose pointers stand at
    // 5 or 13, with older beats in every entry, asserted at ten offsets
    // into the clock period.
    for (int phase = 0; phase < 10; phase++) begin
      reset_offset_ns = 0.05 + 0.11 * phase;

      // fabric reset alone
      response_pointers_to(5);
      fabric_reset(20);
      wait_cycles(FABRIC_SETTLE + 4);
      beats_base = fabric.beats_returned;
      misses_on_every_id((phase % 2 == 0) ? 20 : 24);

      // core reset alone
      response_pointers_to(5);
      core_reset(20);
      send_enable(population.table_base, 1);
      wait_idle();
      while (fabric.outstanding() != 0) @(posedge clk_fab);
      beats_base = fabric.beats_returned;
      misses_on_every_id((phase % 2 == 0) ? 24 : 20);
    end
    reset_offset_ns = 0.30;
  endtask

  // ---------------------------------------------------------------------------
  // Walks that contend for one context set or one list line index
  // ---------------------------------------------------------------------------

  // One pass for each fixed fabric latency from 2 to 9 cycles, each from
  // cold caches after both invalidates: `count` whole-range requests on
  // `keys` in turn, offered back to back. Taking the keys in turn puts the
  // most walks on different keys and lines at once. A pass that stops, or
  // that takes more than 20,000 cycles, ends the run with the latency named.
  task automatic fixed_latency_passes(ref bit [31:0] keys [$], input int count);
    int first_cycle;
    int reads;
    stall_percent = 0;
    gap_percent   = 0;
    for (int latency = 2; latency <= 9; latency++) begin
      send_invalidate_all_keys();
      send_invalidate_all_lines();
      wait_idle();
      fabric.fixed_latency = latency;
      stage       = $sformatf("fabric latency %0d cycles", latency);
      first_cycle = cycle;
      reads       = fabric.reads_accepted;
      for (int k = 0; k < count; k++) send_whole(keys[k % keys.size()]);
      wait_idle(20000);
      $display("[%s] fabric latency %0d: %0d requests answered in %0d cycles, %0d reads", test_name, latency,
               count, cycle - first_cycle, fabric.reads_accepted - reads);
    end
    fabric.fixed_latency = 0;
    stage                = "";
  endtask

  // Four direct keys in one two-way set, under eight indirect keys whose
  // one-line lists draw their eight entries from those four
  task automatic test_context_set();
    bit [31:0] shared [$];
    bit [31:0] lists [$];
    int        set;
    populate(0, 0, 0);
    set = random.range(0, CONTEXT_SETS - 1);
    repeat (4) begin
      bit [31:0] key;
      context_t  c;
      key    = population.add_direct(domain, domain_rights, set);
      c      = population.contexts[key];
      c.base = 0;
      population.write_context(key, c);
      shared.push_back(key);
    end
    for (int i = 1; i <= 8; i++) begin
      entry_t list [$];
      repeat (8) begin
        entry_t e;
        e.key    = pick(shared);
        e.offset = 64'(random.range(0, 999));
        e.length = 32'(random.range(1, 100));
        list.push_back(e);
      end
      lists.push_back(population.add_indirect(domain, domain_rights, list, -1, (set + 16 * i) % CONTEXT_SETS));
    end
    start();
    fixed_latency_passes(lists, 40);
  endtask

  // 48 one-line lists at P + 8 KiB i + 0x280, all on list line index 5, over
  // four direct keys that are each alone in their context set
  task automatic line_index_lists(ref bit [31:0] lists [$]);
    bit [31:0] targets [$];
    bit [39:0] first_line;
    int        set;
    populate(0, 0, 0);
    set = random.range(0, CONTEXT_SETS - 1);
    for (int i = 0; i < 4; i++) targets.push_back(population.add_direct(domain, domain_rights, (set + i) % CONTEXT_SETS));
    population.next_line = {population.next_line[39:13] + 27'd1, 13'h0};
    first_line           = population.next_line + 40'h280;
    for (int i = 0; i < 48; i++) begin
      entry_t list [$];
      repeat (8) list.push_back(population.entry_for(pick(targets), random.range(1, 100)));
      lists.push_back(population.add_indirect(domain, domain_rights, list, 5, (set + 4 + i) % CONTEXT_SETS));
      if (population.contexts[lists[i]].list_address != first_line + 40'h2000 * 40'(i))
        fail($sformatf("list %0d placed at %010h", i, population.contexts[lists[i]].list_address));
    end
  endtask

  task automatic test_line_index();
    bit [31:0] lists [$];
    line_index_lists(lists);
    start();
    fixed_latency_passes(lists, 80);
  endtask

  // The lists of line_index under a fabric reset at twelve points of their
  // fills, so that the reset meets line fetches held back behind the walks
  // that a fill has woken. Walks waiting for a read end with FETCH_ERROR, and
  // the requests sent after the release resolve from host memory.
  task automatic test_line_reset();
    bit [31:0] lists [$];
    line_index_lists(lists);
    start();
    stall_percent = 0;
    gap_percent   = 0;
    for (int round = 0; round < 12; round++) begin
      send_invalidate_all_lines();
      wait_idle();
      fabric.fixed_latency = 2 + round % 8;
      stage                = $sformatf("fabric reset %0d", round);
      for (int k = 0; k < 32; k++) send_whole(lists[(k + 3 * round) % lists.size()]);
      wait_cycles(40 + 23 * round);
      fabric_reset(20);
      wait_cycles(FABRIC_SETTLE + 4);
      for (int k = 0; k < 16; k++) send_whole(lists[(k + 5 * round) % lists.size()]);
      wait_idle(20000);
      $display("[%s] fabric reset %0d after %0d cycles, %0d reads discarded", test_name, round, 40 + 23 * round,
               fabric.reads_discarded);
    end
    fabric.fixed_latency = 0;
    stage                = "";
  endtask

  // ---------------------------------------------------------------------------
  // Sub-request offsets past 2^64
  // ---------------------------------------------------------------------------

  // Key A is direct with base 0 and a range of 2^64 - 1, and the indirect key
  // has base 0 and the one entry {A, 2^64 - 10, 100}. From relative offset 10
  // on, the sub-request's offset wraps and fails the bounds check at A's
  // level. Relative offsets 0, 8 and 9 are checked by the scoreboard alone:
  // the first two resolve OK, the last fails on the end of A's range, as does
  // a 10-byte request at relative offset 5.
  function automatic directed_t wrap_case(bit [31:0] key, bit [31:0] wide, int relative, string pass);
    directed_t item;
    item.name            = $sformatf("relative offset %0d, %s", relative, pass);
    item.range.key       = key;
    item.range.offset    = 64'(relative);
    item.range.length    = 1;
    item.rights          = domain_rights;
    item.position        = 0;
    item.expected        = '0;
    item.expected.key    = wide;
    item.expected.offset = 64'(relative - 10);
    item.expected.length = 1;
    item.expected.first  = 1;
    item.expected.last   = 1;
    item.expected.status = STATUS_BOUNDS;
    item.expected.pd     = domain;
    return item;
  endfunction

  task automatic test_offset_wrap();
    bit [31:0] wide;
    bit [31:0] key;
    context_t  c;
    entry_t    list [$];
    entry_t    e;
    int        relatives [$];
    range_t    r;
    populate(0, 0, 0);
    wide     = population.add_direct(domain, domain_rights);
    c        = population.contexts[wide];
    c.base   = 0;
    c.length = 64'hFFFF_FFFF_FFFF_FFFF;
    population.write_context(wide, c);
    e.key    = wide;
    e.offset = 64'hFFFF_FFFF_FFFF_FFF6;
    e.length = 100;
    list.push_back(e);
    key      = population.add_indirect(domain, domain_rights, list);
    c        = population.contexts[key];
    c.base   = 0;
    population.write_context(key, c);
    relatives = '{10, 11, 99};
    repeat (9) relatives.push_back(random.range(12, 98));
    start();

    // A cached, requests back to back
    r.key    = wide;
    r.offset = 0;
    r.length = 1;
    send_range(r, domain_rights, domain);
    wait_idle();
    foreach (relatives[i]) send_directed(wrap_case(key, wide, relatives[i], "A cached"));
    for (int relative = 0; relative < 10; relative++) begin
      if (relative != 0 && relative < 8) continue;
      r.key    = key;
      r.offset = 64'(relative);
      r.length = 1;
      send_range(r, domain_rights, domain);
    end
    r.offset = 5;
    r.length = 10;
    send_range(r, domain_rights, domain);
    wait_idle();
    check_watched_answers("offset wrap");

    // A not cached: every key invalidated ahead of each request
    foreach (relatives[i]) begin
      send_invalidate_all_keys();
      send_directed(wrap_case(key, wide, relatives[i], "A not cached"));
      wait_idle();
    end
    check_watched_answers("offset wrap");
  endtask

  // ---------------------------------------------------------------------------
  // Indirect keys with an entry count of 0
  // ---------------------------------------------------------------------------

  // Each key's list line is answered DECERR, or OKAY with an entry that
  // covers the range. Either way the walk must not read it, and ends with
  // BOUNDS for the 100 bytes that no entry covers, at level 1 or below a
  // parent whose first entry resolves OK.
  task automatic test_empty_list();
    directed_t cases [$];
    string     kind_text [4];
    populate(4, 0, 0);
    kind_text = '{"level 1, DECERR line", "level 1, OKAY line", "level 2, DECERR line", "level 2, OKAY line"};
    for (int kind = 0; kind < 4; kind++) begin
      bit [31:0] empty;
      context_t  c;
      entry_t    none [$];
      entry_t    list [$];
      directed_t item;
      empty = population.add_indirect(domain, domain_rights, none, -1, -1, 64'd100);
      c     = population.contexts[empty];
      if (kind % 2 == 0) begin
        for (int beat = 0; beat < 4; beat++) memory.set_error(c.list_address + 40'(32 * beat), 2'b11);
      end else begin
        memory.write_entry(c.list_address, population.entry_for(pick(hot_keys), 100));
      end
      fabric.forbid(c.list_address, $sformatf("list line of key %08h, whose entry count is 0", empty));
      item.name            = $sformatf("entry count 0 at %s", kind_text[kind]);
      item.rights          = domain_rights;
      item.expected        = '0;
      item.expected.key    = empty;
      item.expected.length = 100;
      item.expected.last   = 1;
      item.expected.status = STATUS_BOUNDS;
      item.expected.pd     = domain;
      if (kind < 2) begin
        item.range          = population.whole(empty);
        item.position       = 0;
        item.expected.first = 1;
      end else begin
        list.push_back(population.entry_for(pick(hot_keys), 64));
        list.push_back(population.entry_for(empty, 100));
        list.push_back(population.entry_for(pick(hot_keys), 64));
        item.range    = population.whole(population.add_indirect(domain, domain_rights, list));
        item.position = 1;
      end
      cases.push_back(item);
    end
    start();

    // contexts fetched, then cached
    for (int pass = 0; pass < 2; pass++) begin
      foreach (cases[i]) begin
        directed_t item;
        item      = cases[i];
        item.name = {item.name, (pass == 0) ? ", first pass" : ", second pass"};
        send_directed(item);
      end
      wait_idle();
      check_watched_answers("entry count 0");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Fetch errors after a return from a nested list
  // ---------------------------------------------------------------------------

  // A walk that returns from a nested list to a list at `level` (2 or 3),
  // whose line the nested list has evicted, since both lie on one line
  // index. At level 2 the parent holds {P, 5, 195}, and P's list an entry of
  // 37 bytes ahead of the nested key C; at level 3 P's entry to Q is {Q, 7,
  // 150}, and Q's list holds 13 bytes ahead of C. Four OK segments leave
  // before the return, and the fetch error of the line read again carries
  // P's or Q's range as that level received it.
  function automatic directed_t return_case(int level, string what, output bit [39:0] line_address,
                                            input int index = -1, int shift = 0);
    directed_t item;
    bit [31:0] child;
    bit [31:0] returned_to;
    bit [31:0] top;
    entry_t    list [$];
    entry_t    e;
    context_t  c;
    if (index < 0) index = random.range(0, LINE_INDICES - 1);

    // nested list on the line index of the list it returns to
    if (level == 2) begin
      list.push_back(population.entry_for(pick(hot_keys), 30));
      list.push_back(population.entry_for(pick(hot_keys), 30));
      list.push_back(population.entry_for(pick(hot_keys), 40));
    end else begin
      list.push_back(population.entry_for(pick(hot_keys), 60));
      list.push_back(population.entry_for(pick(hot_keys), 40));
    end
    child = population.add_indirect(domain, domain_rights, list, index);

    // the list returned to, with base 0
    list.delete();
    if (level == 2) begin
      list.push_back(population.entry_for(pick(hot_keys), 2));
      list.push_back(population.entry_for(pick(hot_keys), 40));
    end else begin
      list.push_back(population.entry_for(pick(hot_keys), 20));
    end
    list.push_back(population.entry_for(child, 100));
    list.push_back(population.entry_for(pick(hot_keys), 100));
    returned_to = population.add_indirect(domain, domain_rights, list, index);
    c           = population.contexts[returned_to];
    c.base      = 0;
    population.write_context(returned_to, c);
    line_address = c.list_address;

    // parents above it
    e.key    = returned_to;
    e.offset = ((level == 2) ? 64'd5 : 64'd7) + 64'(shift);
    e.length = ((level == 2) ? 32'd195 : 32'd150) + 32'(5 * shift);
    list.delete();
    if (level == 3) list.push_back(population.entry_for(pick(hot_keys), 64));
    list.push_back(e);
    if (level == 3) list.push_back(population.entry_for(pick(hot_keys), 64));
    top = population.add_indirect(domain, domain_rights, list);
    if (level == 3) begin
      list.delete();
      list.push_back(whole_entry(top));
      top = population.add_indirect(domain, domain_rights, list);
    end

    item.name            = $sformatf("return to level %0d, %s", level, what);
    item.range           = population.whole(top);
    item.rights          = domain_rights;
    item.position        = 4;
    item.expected        = '0;
    item.expected.key    = returned_to;
    item.expected.offset = e.offset;
    item.expected.length = e.length;
    item.expected.last   = 1;
    item.expected.status = STATUS_FETCH_ERROR;
    item.expected.pd     = domain;
    return item;
  endfunction

  task automatic test_return_error();
    directed_t failing [2];
    directed_t held [2];
    bit [39:0] failing_line [2];
    bit [39:0] held_line [2];
    populate(8, 0, 0);
    for (int i = 0; i < 2; i++) begin
      failing[i] = return_case(2 + i, "SLVERR on the line read again", failing_line[i]);
      memory.set_return_error(failing_line[i], 2'b10);
      held[i] = return_case(2 + i, "fabric reset while the line read again is held", held_line[i]);
    end
    start();

    // The first read of the returned-to line answers OKAY and the second,
    // after the return, SLVERR: contexts fetched, then cached.
    for (int pass = 0; pass < 2; pass++) begin
      foreach (failing[i]) begin
        directed_t item;
        int        reads;
        item      = failing[i];
        item.name = {item.name, (pass == 0) ? ", first pass" : ", second pass"};
        reads     = fabric.reads_of(failing_line[i]);
        fabric.plan_read(failing_line[i], 1, -1, 2'b10);
        send_directed(item);
        wait_idle();
        if (fabric.reads_of(failing_line[i]) != reads + 2)
          fail($sformatf("%s: list line %010h read %0d times, expected 2", item.name, failing_line[i],
                         fabric.reads_of(failing_line[i]) - reads));
      end
      check_watched_answers("return error");
    end

    // the second read held in the fabric until rst_fab_n falls
    foreach (held[i]) begin
      int reads;
      int waited;
      reads = fabric.reads_of(held_line[i]);
      fabric.plan_read(held_line[i], 1, 5000, 2'b00);
      send_directed(held[i]);
      waited = 0;
      while (!(fabric.reads_of(held_line[i]) == reads + 2 && fabric.id_holding(held_line[i]) >= 0) && waited < 4000) begin
        @(posedge clk_fab);
        waited++;
      end
      if (waited >= 4000) fail($sformatf("%s: list line %010h not read again after the return", held[i].name, held_line[i]));
      fabric_reset(20);
      wait_cycles(FABRIC_SETTLE + 4);
      wait_idle();
    end
    check_watched_answers("return error under a fabric reset");
  endtask

  // Four walks of the level 3 case at once, each on a line index of its own
  // and with its own entry {Q, 7 + i, 150 + 5 i}. Their descents to Q and to
  // the nested key overlap, so every return must find its own range of Q.
  task automatic test_return_overlap();
    directed_t cases [4];
    bit [39:0] lines [4];
    int        reads [4];
    populate(8, 0, 0);
    for (int i = 0; i < 4; i++) begin
      cases[i] = return_case(3, $sformatf("SLVERR on the line read again, walk %0d of 4", i), lines[i], 8 + 13 * i, i);
      memory.set_return_error(lines[i], 2'b10);
    end
    start();

    for (int pass = 0; pass < 2; pass++) begin
      foreach (cases[i]) begin
        reads[i] = fabric.reads_of(lines[i]);
        fabric.plan_read(lines[i], 1, -1, 2'b10);
      end
      foreach (cases[i]) begin
        directed_t item;
        item      = cases[i];
        item.name = {item.name, (pass == 0) ? ", first pass" : ", second pass"};
        send_directed(item);
      end
      wait_idle();
      foreach (cases[i])
        if (fabric.reads_of(lines[i]) != reads[i] + 2)
          fail($sformatf("%s: list line %010h read %0d times, expected 2", cases[i].name, lines[i],
                         fabric.reads_of(lines[i]) - reads[i]));
      check_watched_answers("overlapping returns");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Descents of two walks below pushed parents
  // ---------------------------------------------------------------------------

  // B's gap from Y's segment to C_B's first is one walk step (5 cycles) and a
  // descent (13 cycles). While A searches C_A it holds one of the five read
  // slots, so B's first read of C_B may wait up to one turn of the slots for
  // a free one, and one cycle more covers A's segments at the walker's output
  // register. Waiting for A to leave its 40-entry list takes about 150 cycles.
  localparam int NESTED_MARGIN = 6;

  // Each request takes 8 lookups for 5 segments, so the lookup port bounds
  // the sixteen walks at 625 segments per 1,000 cycles. If descents below
  // pushed parents were served one walk at a time, each walk's descent, four
  // child entries and return (about 50 cycles) would run alone, near 100.
  localparam int NESTED_FLOOR = 400;

  int nested_set;

  // every key in the next context set, so that none evicts another
  function automatic int next_nested_set();
    nested_set = (nested_set + 1) % CONTEXT_SETS;
    return nested_set;
  endfunction

  function automatic bit [31:0] nested_direct();
    return population.add_direct(domain, domain_rights, next_nested_set());
  endfunction

  // Level 1 key G over the whole of P at level 2. P's list holds {D, lead}
  // unless lead is 0, then {C, whole} and {E, trail}, where C at level 3 has
  // `child_entries` direct entries of `child_bytes`. Lists take lines in
  // order, so each lies on line indices of its own.
  function automatic bit [31:0] nested_walk(int lead, int child_entries, int child_bytes, int trail,
                                            output entry_t after);
    entry_t    list [$];
    bit [31:0] child;
    bit [31:0] parent;
    for (int i = 0; i < child_entries; i++)
      list.push_back(population.entry_for(nested_direct(), child_bytes));
    child = population.add_indirect(domain, domain_rights, list, -1, next_nested_set());

    list.delete();
    if (lead != 0) list.push_back(population.entry_for(nested_direct(), lead));
    list.push_back(whole_entry(child));
    after = population.entry_for(nested_direct(), trail);
    list.push_back(after);
    parent = population.add_indirect(domain, domain_rights, list, -1, next_nested_set());

    list.delete();
    list.push_back(whole_entry(parent));
    return population.add_indirect(domain, domain_rights, list, -1, next_nested_set());
  endfunction

  // whole-range request whose last segment is `after`
  function automatic directed_t nested_case(bit [31:0] key, entry_t after, int segments, string name);
    directed_t item;
    item.name            = name;
    item.range           = population.whole(key);
    item.rights          = domain_rights;
    item.position        = segments - 1;
    item.expected        = '0;
    item.expected.key    = after.key;
    item.expected.offset = after.offset;
    item.expected.length = after.length;
    item.expected.last   = 1;
    item.expected.status = STATUS_OK;
    item.expected.pd     = domain;
    return item;
  endfunction

  function automatic int watched_count(string name);
    foreach (watched_cases[tag])
      if (watched_cases[tag].name == name) return watched_seen.exists(tag) ? watched_seen[tag].size() : 0;
    return 0;
  endfunction

  // cycle of segment `index` of the first request on `key` from `first_id` on
  function automatic int segment_cycle(bit [31:0] key, int first_id, int index);
    foreach (scoreboard.requests[i]) begin
      mkr_expected item;
      item = scoreboard.requests[i];
      if (item.id < first_id || item.is_config || item.beat[63:32] != key) continue;
      return (index < item.segment_cycles.size()) ? item.segment_cycles[index] : -1;
    end
    return -1;
  endfunction

  // Walk A descends from P_A {X0, 10} {C_A, 400} {X1, 10} into C_A, 40
  // entries of 10 bytes, and walk B from P_B {Y, 10} {C_B, 20} {Z, 10} into
  // C_B, two entries of 10 bytes. Both parents are pushed, so both children
  // are at level 3 below a pushed parent. B is sent alone, then while A
  // searches C_A, with every key and line cached and seg_ready high.
  task automatic test_nested_wait();
    bit [31:0] walk_a;
    bit [31:0] walk_b;
    bit [31:0] nests [$];
    entry_t    after;
    directed_t case_a;
    directed_t case_b;
    directed_t item;
    int        first_id;
    int        gap_alone;
    int        gap_beside;
    int        descent_start;
    int        search_end;
    int        segments;
    int        lookups;
    int        cycles;
    int        result;
    int        reads;
    populate(0, 0, 0);
    nested_set = random.range(0, CONTEXT_SETS - 1);
    walk_a = nested_walk(10, 40, 10, 10, after);
    case_a = nested_case(walk_a, after, 42, "walk A into 40 entries");
    walk_b = nested_walk(10, 2, 10, 10, after);
    case_b = nested_case(walk_b, after, 4, "walk B into 2 entries");
    for (int i = 0; i < 16; i++) nests.push_back(nested_walk(0, 4, 100, 100, after));
    start();
    stall_percent = 0;
    gap_percent   = 0;

    // contexts and lines fetched
    send_directed(case_a);
    send_directed(case_b);
    wait_idle();
    check_watched_answers("nested walks fetched");

    // B alone
    first_id  = reference.next_id;
    item      = case_b;
    item.name = {case_b.name, ", alone"};
    send_directed(item);
    wait_idle();
    gap_alone = segment_cycle(walk_b, first_id, 1) - segment_cycle(walk_b, first_id, 0);

    // B sent once A has left its second segment of C_A
    first_id  = reference.next_id;
    item      = case_a;
    item.name = {case_a.name, ", beside B"};
    send_directed(item);
    while (watched_count(item.name) < 3) @(posedge clk);
    item      = case_b;
    item.name = {case_b.name, ", while A searches"};
    send_directed(item);
    wait_idle();
    check_watched_answers("nested walks cached");
    gap_beside    = segment_cycle(walk_b, first_id, 1) - segment_cycle(walk_b, first_id, 0);
    descent_start = segment_cycle(walk_b, first_id, 0);
    search_end    = segment_cycle(walk_a, first_id, 40);
    $display("[%s] walk B, Y to the first segment of C_B: %0d cycles alone, %0d while A searches C_A", test_name,
             gap_alone, gap_beside);
    if (descent_start >= search_end)
      fail($sformatf("walk B left Y at cycle %0d, after A left C_A at cycle %0d", descent_start, search_end));
    if (gap_beside > gap_alone + NESTED_MARGIN)
      fail($sformatf("walk B's descent into C_B took %0d cycles from Y while A searched C_A, %0d alone", gap_beside,
                     gap_alone));

    // sixteen such walks, four requests always queued
    foreach (nests[i]) send_whole(nests[i]);
    wait_idle();
    first_id = reference.next_id;
    reads    = fabric.reads_accepted;
    for (int k = 0; k < 160; k++) begin
      while (beats.size() >= 4) @(posedge clk);
      send_whole(nests[k % nests.size()]);
    end
    wait_idle();
    requests_since(first_id, segments, lookups, cycles);
    result = (segments * 1000) / cycles;
    $display("[%s] nested walks: %0d segments, %0d lookups, %0d cycles, %0d reads", test_name, segments, lookups,
             cycles, fabric.reads_accepted - reads);
    $display("[%s] nested walks: %0d segments per 1,000 cycles, bound %0d", test_name, result,
             (segments * 1000) / lookups);
    if (result < NESTED_FLOOR)
      fail($sformatf("nested walks left %0d segments per 1,000 cycles, below %0d", result, NESTED_FLOOR));
  endtask

  // ===========================================================================
  // End of run
  // ===========================================================================

  task automatic report_and_finish();
    scoreboard.measure_walk_steps(16);
    if (fabric.errors != 0) scoreboard.errors += fabric.errors;

    if (scoreboard.latency_samples != 0) begin
      $display("FIGURE direct_latency_cycles %0d", scoreboard.latency_max);
      if (scoreboard.latency_max > LATENCY_BOUND)
        fail($sformatf("direct latency %0d above %0d", scoreboard.latency_max, LATENCY_BOUND));
    end
    if (throughput_result >= 0) begin
      $display("FIGURE segments_per_kcycle %0d", throughput_result);
      if (throughput_result < 1000) fail($sformatf("segments_per_kcycle %0d below 1000", throughput_result));
    end
    if (scoreboard.walk_step_samples != 0) begin
      $display("FIGURE walk_step_cycles %0d", scoreboard.walk_step_max);
    end
    if (indirect_result >= 0) begin
      $display("FIGURE walk_segments_per_kcycle %0d", indirect_result);
      $display("FIGURE walk_segments_bound_per_kcycle %0d", indirect_bound);
    end
    if (test_name == "workload") begin
      if (scoreboard.latency_samples == 0) fail("workload measured no direct-hit latency");
      if (scoreboard.walk_step_samples == 0) fail("workload measured no walk step");
      if (throughput_result < 0 || indirect_result < 0) fail("workload measured no throughput window");
    end

    $display("[%s] seed %0d: %0d accepted, %0d answered, %0d dropped by reset, %0d segments, %0d reads (%0d lines), %0d latency samples, %0d step samples, %0d cycles",
             test_name, seed, scoreboard.accepted, scoreboard.answered, scoreboard.dropped,
             scoreboard.segments_seen, fabric.reads_accepted, fabric.line_reads,
             scoreboard.latency_samples, scoreboard.walk_step_samples, cycle);
    begin
      string text;
      text = "";
      for (int status = 0; status < 16; status++)
        if (scoreboard.status_count[status] != 0)
          text = {text, $sformatf(" %s %0d", status_name(4'(status)), scoreboard.status_count[status])};
      $display("[%s] segments by status:%s", test_name, text);
    end
    if (scoreboard.walk_step_samples != 0)
      $display("[%s] %0d of %0d walk steps were shorter than %0d cycles", test_name, scoreboard.walk_step_other,
               scoreboard.walk_step_samples, WALK_STEP_BOUND);
    foreach (scoreboard.phase_pairs[name])
      $display("[%s] %s: %0d of %0d step pairs measured, the others up to %0d cycles apart", test_name, name,
               scoreboard.phase_steps.exists(name) ? scoreboard.phase_steps[name] : 0, scoreboard.phase_pairs[name],
               scoreboard.phase_unmeasured[name]);
    foreach (required_phases[i])
      if (!scoreboard.phase_steps.exists(required_phases[i]))
        fail($sformatf("%s measured no walk step", required_phases[i]));
    if (scoreboard.sweep_answers != 0)
      $display("[%s] %0d sweeping invalidates answered after their sweeps", test_name, scoreboard.sweep_answers);
    if (scoreboard.recovery_samples != 0)
      $display("[%s] %0d of the latency samples accepted within %0d cycles after seg_ready was low", test_name,
               scoreboard.recovery_samples, STALL_RECOVERY);
    if (scoreboard.first_checked != 0)
      $display("[%s] first flag checked on %0d segments, %0d of them the first after a reset", test_name,
               scoreboard.first_checked, scoreboard.first_after_reset);
    if (scoreboard.direct_run_max > DIRECT_RUN_BOUND)
      fail($sformatf("%0d direct answers left in a row while a walk segment waited, above %0d",
                     scoreboard.direct_run_max, DIRECT_RUN_BOUND));
    if (scoreboard.errors == 0) $display("BENCH PASS");
    else                        $display("BENCH FAIL");
    $finish;
  endtask

  task automatic finish_run();
    wait_idle();
    wait_cycles(40);
    scoreboard.check_complete(cycle);
    if (fabric.outstanding() != 0) fail($sformatf("%0d fabric reads never completed", fabric.outstanding()));
    report_and_finish();
  endtask

  initial begin
    #0.001;
    max_cycles = 400000;
    run_test();
    finish_run();
  end

endmodule
