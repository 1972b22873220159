// =============================================================================
// mkr_axi_slave.sv  Host fabric read slave for the testbench
// =============================================================================

module mkr_axi_slave (
  input  logic         clk_fab,
  input  logic         rst_fab_n,
  input  logic         rst_n,
  input  logic         fab_arvalid,
  output logic         fab_arready,
  input  logic [39:0]  fab_araddr,
  input  logic [3:0]   fab_arid,
  input  logic [7:0]   fab_arlen,
  output logic         fab_rvalid,
  input  logic         fab_rready,
  output logic [255:0] fab_rdata,
  output logic [3:0]   fab_rid,
  output logic [1:0]   fab_rresp,
  output logic         fab_rlast
);

  import mkr_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Settings, written by the test
  // ---------------------------------------------------------------------------

  mkr_host_memory memory;
  mkr_random      random;
  real            drive_delay_ns    = 0.2;
  int             arready_percent   = 80;
  int             gap_percent       = 15;
  int             latency_min       = 2;
  int             latency_max       = 30;
  bit             interleave        = 0;
  bit [39:0]      slow_low          = '0;
  bit [39:0]      slow_high         = '0;
  int             slow_latency_min  = 200;
  int             slow_latency_max  = 400;
  int             drain_grace       = 8;

  // Fixed latency, when above 0: fab_arready stays high, and the beats of
  // each read start that many cycles after its address, with no gaps and in
  // the order of the addresses. A read whose time comes while the beats of an
  // earlier one are still being sent follows them at once.
  int             fixed_latency     = 0;

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  typedef struct {
    bit [3:0]   id;
    bit [39:0]  address;
    int         beats;
    int         beat;
    int         ready_cycle;
    bit [255:0] data     [4];
    bit [1:0]   response [4];
  } read_t;

  read_t      reads [$];
  bit         id_busy [16];
  int         cycle;
  int         errors;
  int         reads_accepted;
  int         line_reads;
  int         context_reads;
  int         id_reads [16];
  int         id_line_errors [16];
  int         address_reads [bit [39:0]];
  int         line_reads_peak;
  int         beats_returned;
  int         reads_discarded;
  bit         id_discarded [16];
  int         core_reset_cycles;
  int         ar_first_reset_cycles;
  bit         reset_seen;
  int         current;
  bit         ar_waiting;
  bit [39:0]  ar_address;
  bit [3:0]   ar_id;
  bit [7:0]   ar_length;

  // One planned read of an address: the read after `skip` more reads of it
  // gets `latency` (the usual one when negative) and `response` on every beat.
  typedef struct {
    int       skip;
    int       latency;
    bit [1:0] response;
  } read_plan_t;

  read_plan_t planned [bit [39:0]];
  string      forbidden [bit [39:0]];

  function automatic void fail(string text);
    errors++;
    $error("[fabric cycle %0d] %s", cycle, text);
  endfunction

  function automatic int outstanding();
    return reads.size();
  endfunction

  function automatic int find_read(bit [3:0] id);
    foreach (reads[i]) if (reads[i].id == id) return i;
    return -1;
  endfunction

  function automatic int reads_of(bit [39:0] address);
    return address_reads.exists(address) ? address_reads[address] : 0;
  endfunction

  function automatic int id_holding(bit [39:0] address);
    foreach (reads[i]) if (reads[i].address == address) return reads[i].id;
    return -1;
  endfunction

  function automatic void plan_read(bit [39:0] address, int skip, int latency, bit [1:0] response);
    read_plan_t plan;
    plan.skip     = skip;
    plan.latency  = latency;
    plan.response = response;
    planned[address] = plan;
  endfunction

  // a read of this address fails the run, with the reason given
  function automatic void forbid(bit [39:0] address, string reason);
    forbidden[address] = reason;
  endfunction

  // settings as at the start of a run
  function automatic void default_settings();
    arready_percent  = 80;
    gap_percent      = 15;
    latency_min      = 2;
    latency_max      = 30;
    slow_low         = '0;
    slow_high        = '0;
    slow_latency_min = 200;
    slow_latency_max = 400;
    fixed_latency    = 0;
    planned.delete();
    forbidden.delete();
  endfunction

  function automatic void count_line_reads();
    int open_lines;
    open_lines = 0;
    foreach (reads[i]) if (reads[i].beats == 4) open_lines++;
    if (open_lines > line_reads_peak) line_reads_peak = open_lines;
  endfunction

  // Reads of this master are discarded by the fabric while rst_fab_n is low.
  function automatic void discard_all();
    reads_discarded += reads.size();
    foreach (reads[i]) id_discarded[reads[i].id] = 1;
    reads.delete();
    foreach (id_busy[i]) id_busy[i] = 0;
    current = -1;
  endfunction

  function automatic void take_address(bit [39:0] address, bit [3:0] id, bit [7:0] length);
    read_t read;
    int    latency;
    reads_accepted++;
    if (length != 8'd0 && length != 8'd3) fail($sformatf("ARLEN %0d at %010h", length, address));
    if (length == 8'd0 && address[4:0] != 0) fail($sformatf("context read at unaligned %010h", address));
    if (length == 8'd3 && address[6:0] != 0) fail($sformatf("line read at unaligned %010h", address));
    if (id_busy[id]) fail($sformatf("ARID %0d reused while its read is outstanding (%010h)", id, address));
    if (forbidden.exists(address)) fail($sformatf("read of %010h (ARLEN %0d, ARID %0d): %s", address, length, id,
                                                  forbidden[address]));
    if (core_reset_cycles > drain_grace && ar_first_reset_cycles > drain_grace)
      fail($sformatf("AR %010h accepted during core reset", address));

    // one fill at a time on each line index
    if (length == 8'd3) begin
      foreach (reads[i]) begin
        if (reads[i].beats == 4 && reads[i].address[12:7] == address[12:7])
          fail($sformatf("line read %010h sent while line %010h of the same index is outstanding",
                         address, reads[i].address));
      end
    end
    if (length == 8'd3) line_reads++;
    else                context_reads++;
    id_reads[id]++;

    latency = random.range(latency_min, latency_max);
    if (address >= slow_low && address < slow_high) latency = random.range(slow_latency_min, slow_latency_max);
    if (fixed_latency > 0) latency = fixed_latency;

    read.id          = id;
    read.address     = address;
    read.beats       = (length == 8'd3) ? 4 : 1;
    read.beat        = 0;
    read.ready_cycle = cycle + latency;
    for (int k = 0; k < 4; k++) begin
      bit [39:0] word_address;
      word_address     = address + 40'(32 * k);
      read.data[k]     = memory.read_word(word_address);
      read.response[k] = memory.response_of(word_address);
      if (read.response[k] != 2'b00) read.data[k] = {random.next64(), random.next64(), random.next64(), random.next64()};
    end
    if (planned.exists(address)) begin
      if (planned[address].skip > 0) begin
        planned[address].skip--;
      end else begin
        if (planned[address].latency >= 0) read.ready_cycle = cycle + planned[address].latency;
        for (int k = 0; k < 4; k++) begin
          read.response[k] = planned[address].response;
          if (read.response[k] != 2'b00) read.data[k] = {random.next64(), random.next64(), random.next64(), random.next64()};
        end
        planned.delete(address);
      end
    end
    if (read.beats == 4 && memory.line_fails(address)) id_line_errors[id]++;
    if (address_reads.exists(address)) address_reads[address]++;
    else                               address_reads[address] = 1;
    id_busy[id] = 1;
    reads.push_back(read);
    count_line_reads();
  endfunction

  function automatic int pick_read();
    int choices [$];
    if (current >= 0 && !interleave) return current;
    if (fixed_latency > 0) begin
      foreach (reads[i]) if (reads[i].ready_cycle <= cycle) return i;
      return -1;
    end
    foreach (reads[i]) if (reads[i].ready_cycle <= cycle) choices.push_back(i);
    if (choices.size() == 0) return -1;
    return choices[random.range(0, choices.size() - 1)];
  endfunction

  function automatic void drive_idle_r();
    fab_rvalid = 0;
    fab_rdata  = {random.next64(), random.next64(), random.next64(), random.next64()};
    fab_rid    = random.next32();
    fab_rresp  = random.next32();
    fab_rlast  = random.next32();
  endfunction

  // ---------------------------------------------------------------------------
  // Port process
  // ---------------------------------------------------------------------------

  initial begin
    fab_arready = 0;
    fab_rvalid  = 0;
    fab_rdata   = '0;
    fab_rid     = '0;
    fab_rresp   = '0;
    fab_rlast   = 0;
    current     = -1;
    forever begin
      @(posedge clk_fab);
      cycle++;

      if (!rst_fab_n) begin
        reset_seen = 1;
        if (fab_arvalid === 1'b1 || fab_rready === 1'b1) fail("fabric port active while rst_fab_n is low");
        discard_all();
        ar_waiting = 0;
        #(drive_delay_ns);
        fab_arready = 0;
        drive_idle_r();
        continue;
      end
      if (!reset_seen) begin
        #(drive_delay_ns);
        continue;
      end

      if (!rst_n) core_reset_cycles++;
      else        core_reset_cycles = 0;

      // outputs known
      if ($isunknown(fab_arvalid) || $isunknown(fab_rready)) fail("fab_arvalid or fab_rready unknown");
      if (fab_arvalid === 1'b1 && ($isunknown(fab_araddr) || $isunknown(fab_arid) || $isunknown(fab_arlen)))
        fail("AR fields unknown while fab_arvalid is high");

      // AR held until taken
      if (ar_waiting) begin
        if (fab_arvalid !== 1'b1) fail($sformatf("fab_arvalid dropped before fab_arready (%010h)", ar_address));
        else if (fab_araddr != ar_address || fab_arid != ar_id || fab_arlen != ar_length)
          fail("AR fields changed while waiting for fab_arready");
      end
      if (!ar_waiting) ar_first_reset_cycles = core_reset_cycles;
      ar_waiting = fab_arvalid === 1'b1 && !fab_arready;
      ar_address = fab_araddr;
      ar_id      = fab_arid;
      ar_length  = fab_arlen;

      if (fab_arvalid === 1'b1 && fab_arready) take_address(fab_araddr, fab_arid, fab_arlen);

      // R beat taken
      if (core_reset_cycles > drain_grace && fab_rvalid && fab_rready !== 1'b1)
        fail("read data not drained during core reset");
      if (fab_rvalid && fab_rready === 1'b1) begin
        beats_returned++;
        reads[current].beat++;
        if (reads[current].beat == reads[current].beats) begin
          id_busy[reads[current].id] = 0;
          reads.delete(current);
          current = -1;
        end
      end

      #(drive_delay_ns);
      fab_arready = (fixed_latency > 0) ? 1'b1 : random.chance(arready_percent);
      if (fab_rvalid && fab_rready !== 1'b1) continue;
      if (current >= 0 && interleave && fixed_latency == 0) current = -1;
      if (fixed_latency == 0 && random.chance(gap_percent)) begin
        drive_idle_r();
        continue;
      end
      current = pick_read();
      if (current < 0) begin
        drive_idle_r();
        continue;
      end
      fab_rvalid = 1;
      fab_rid    = reads[current].id;
      fab_rdata  = reads[current].data[reads[current].beat];
      fab_rresp  = reads[current].response[reads[current].beat];
      fab_rlast  = reads[current].beat == reads[current].beats - 1;
    end
  end

endmodule
