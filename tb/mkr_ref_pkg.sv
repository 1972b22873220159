// =============================================================================
// mkr_ref_pkg.sv  Reference model of the key resolver
// =============================================================================

package mkr_ref_pkg;

  // ---------------------------------------------------------------------------
  // Codes
  // ---------------------------------------------------------------------------

  localparam bit [1:0] KIND_RESOLVE      = 2'd0;
  localparam bit [1:0] KIND_CONFIG       = 2'd1;
  localparam bit [1:0] KIND_CONTINUATION = 2'd2;
  localparam bit [1:0] KIND_RESERVED     = 2'd3;

  localparam bit [3:0] OP_CONTEXT_WRITE        = 4'd0;
  localparam bit [3:0] OP_INVALIDATE_KEY       = 4'd1;
  localparam bit [3:0] OP_INVALIDATE_ALL_KEYS  = 4'd2;
  localparam bit [3:0] OP_INVALIDATE_RANGE     = 4'd3;
  localparam bit [3:0] OP_INVALIDATE_ALL_LINES = 4'd4;
  localparam bit [3:0] OP_ENABLE               = 4'd5;

  localparam bit [3:0] STATUS_OK          = 4'd0;
  localparam bit [3:0] STATUS_CONFIG_DONE = 4'd1;
  localparam bit [3:0] STATUS_KEY_INVALID = 4'd2;
  localparam bit [3:0] STATUS_RIGHTS      = 4'd3;
  localparam bit [3:0] STATUS_PD          = 4'd4;
  localparam bit [3:0] STATUS_BOUNDS      = 4'd5;
  localparam bit [3:0] STATUS_DEPTH       = 4'd6;
  localparam bit [3:0] STATUS_FETCH_ERROR = 4'd7;
  localparam bit [3:0] STATUS_BAD_KIND    = 4'd8;
  localparam bit [3:0] STATUS_DISABLED    = 4'd9;
  localparam bit [3:0] STATUS_BAD_CONFIG  = 4'd10;

  localparam int DIRECT_LATENCY    = 7;
  localparam int LATENCY_BOUND     = 8;
  localparam int WALK_STEP_BOUND   = 5;
  localparam int DIRECT_RUN_BOUND  = 24;
  localparam int STALL_RECOVERY    = 3;
  localparam int READY_AFTER_RESET = 136;
  localparam int FABRIC_SETTLE     = 16;
  localparam int MAX_LEVEL         = 5;
  localparam int CONTEXT_SETS      = 128;
  localparam int LINE_INDICES      = 64;
  localparam int SWEEP_ALL_KEYS    = 128;
  localparam int SWEEP_RANGE       = 192;
  localparam int SWEEP_ALL_LINES   = 64;

  // ---------------------------------------------------------------------------
  // Segment and context records
  // ---------------------------------------------------------------------------

  typedef struct packed {
    bit [15:0] pd;
    bit [3:0]  status;
    bit        last;
    bit        first;
    bit [9:0]  tag;
    bit [31:0] length;
    bit [63:0] offset;
    bit [31:0] key;
  } segment_t;

  typedef struct packed {
    bit        valid;
    bit        indirect;
    bit [3:0]  rights;
    bit [15:0] pd;
    bit [63:0] base;
    bit [63:0] length;
    bit [39:0] list_address;
    bit [15:0] count;
  } context_t;

  typedef struct packed {
    bit [31:0] length;
    bit [63:0] offset;
    bit [31:0] key;
  } entry_t;

  function automatic string status_name(bit [3:0] status);
    case (status)
      STATUS_OK:          return "OK";
      STATUS_CONFIG_DONE: return "CONFIG_DONE";
      STATUS_KEY_INVALID: return "KEY_INVALID";
      STATUS_RIGHTS:      return "RIGHTS";
      STATUS_PD:          return "PD";
      STATUS_BOUNDS:      return "BOUNDS";
      STATUS_DEPTH:       return "DEPTH";
      STATUS_FETCH_ERROR: return "FETCH_ERROR";
      STATUS_BAD_KIND:    return "BAD_KIND";
      STATUS_DISABLED:    return "DISABLED";
      STATUS_BAD_CONFIG:  return "BAD_CONFIG";
      default:            return "UNKNOWN";
    endcase
  endfunction

  function automatic string segment_text(segment_t s);
    return $sformatf("key %08h offset %016h length %08h tag %0d first %0d last %0d status %s pd %04h",
                     s.key, s.offset, s.length, s.tag, s.first, s.last, status_name(s.status), s.pd);
  endfunction

  // ---------------------------------------------------------------------------
  // Field packing
  // ---------------------------------------------------------------------------

  function automatic bit [255:0] pack_context(context_t c);
    bit [255:0] word;
    word = '0;
    word[0]       = c.valid;
    word[1]       = c.indirect;
    word[5:2]     = c.rights;
    word[23:8]    = c.pd;
    word[95:32]   = c.base;
    word[159:96]  = c.length;
    word[192:160] = c.list_address[39:7];
    word[223:208] = c.count;
    return word;
  endfunction

  function automatic context_t unpack_context(bit [255:0] word);
    context_t c;
    c.valid        = word[0];
    c.indirect     = word[1];
    c.rights       = word[5:2];
    c.pd           = word[23:8];
    c.base         = word[95:32];
    c.length       = word[159:96];
    c.list_address = {word[192:160], 7'b0};
    c.count        = word[223:208];
    return c;
  endfunction

  function automatic bit [159:0] resolve_beat(bit [9:0] tag, bit [3:0] rights, bit [15:0] pd,
                                               bit [31:0] key, bit [63:0] offset, bit [31:0] length);
    return {length, offset, key, pd, rights, tag, KIND_RESOLVE};
  endfunction

  function automatic bit [159:0] config_beat(bit [9:0] tag, bit [3:0] op, bit [31:0] key,
                                              bit [95:0] fields);
    return {fields, key, 16'h0, op, tag, KIND_CONFIG};
  endfunction

  function automatic bit [159:0] context_first_beat(bit [9:0] tag, bit [31:0] key, bit [255:0] word);
    return config_beat(tag, OP_CONTEXT_WRITE, key, word[95:0]);
  endfunction

  function automatic bit [159:0] continuation_beat(bit [255:0] word);
    return {word[253:96], KIND_CONTINUATION};
  endfunction

  function automatic bit [159:0] enable_beat(bit [9:0] tag, bit [39:0] base, bit enable);
    bit [95:0] fields;
    fields        = '0;
    fields[39:0]  = base;
    fields[64]    = enable;
    return config_beat(tag, OP_ENABLE, 32'h0, fields);
  endfunction

  function automatic bit [159:0] range_beat(bit [9:0] tag, bit [39:0] start, bit [31:0] length);
    bit [95:0] fields;
    fields        = '0;
    fields[39:0]  = start;
    fields[95:64] = length;
    return config_beat(tag, OP_INVALIDATE_RANGE, 32'h0, fields);
  endfunction

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------

  // The bench keeps its own generator so that a seed gives the same traffic
  // in every simulator and from every start state.
  class mkr_random;
    bit [63:0] state;

    function new(int unsigned seed);
      start(seed);
    endfunction

    function void start(int unsigned seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ {32'h0, seed};
      if (state == 0) state = 64'h1;
      void'(next32());
      void'(next32());
    endfunction

    function bit [31:0] next32();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function bit [63:0] next64();
      bit [63:0] value;
      value[63:32] = next32();
      value[31:0]  = next32();
      return value;
    endfunction

    // inclusive range
    function int range(int low, int high);
      if (high <= low) return low;
      return low + int'(next32() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Host memory
  // ---------------------------------------------------------------------------

  // Words written by the host while earlier requests are still in flight are
  // staged: the reference sees them at once, the fabric only once the fence
  // that orders them has been reached.
  class mkr_host_memory;
    bit [255:0] words [bit [34:0]];
    bit [255:0] staged [bit [34:0]];
    bit [1:0]   error_response [bit [34:0]];
    bit [1:0]   return_response [bit [32:0]];

    function bit [255:0] read_word(bit [39:0] address);
      if (words.exists(address[39:5])) return words[address[39:5]];
      return '0;
    endfunction

    function bit [255:0] read_latest(bit [39:0] address);
      if (staged.exists(address[39:5])) return staged[address[39:5]];
      return read_word(address);
    endfunction

    function void write_word(bit [39:0] address, bit [255:0] data);
      words[address[39:5]] = data;
      if (staged.exists(address[39:5])) staged.delete(address[39:5]);
    endfunction

    function void stage_word(bit [39:0] address, bit [255:0] data);
      staged[address[39:5]] = data;
    endfunction

    function void commit_word(bit [39:0] address);
      if (staged.exists(address[39:5])) write_word(address, staged[address[39:5]]);
    endfunction

    function bit [127:0] read_entry_bits(bit [39:0] address);
      bit [255:0] word;
      word = read_latest(address);
      return address[4] ? word[255:128] : word[127:0];
    endfunction

    function entry_t read_entry(bit [39:0] address);
      return entry_t'(read_entry_bits(address));
    endfunction

    function void write_entry(bit [39:0] address, entry_t entry);
      bit [255:0] word;
      word = read_latest(address);
      if (address[4]) word[255:128] = entry;
      else            word[127:0]   = entry;
      write_word(address, word);
    endfunction

    function void set_error(bit [39:0] address, bit [1:0] response);
      error_response[address[39:5]] = response;
    endfunction

    function bit [1:0] response_of(bit [39:0] address);
      if (error_response.exists(address[39:5])) return error_response[address[39:5]];
      return 2'b00;
    endfunction

    // A line that answers OKAY when a walk enters it, and fails when the walk
    // reads it again on its return from a nested list whose line has evicted
    // it. The fabric model must be given the same plan for each request.
    function void set_return_error(bit [39:0] line_address, bit [1:0] response);
      return_response[line_address[39:7]] = response;
    endfunction

    function bit return_fails(bit [39:0] address);
      return return_response.exists(address[39:7]) && return_response[address[39:7]] != 2'b00;
    endfunction

    // a line read fails when any of its four words answers with an error
    function bit line_fails(bit [39:0] line_address);
      for (int beat = 0; beat < 4; beat++) begin
        if (response_of({line_address[39:7], 7'b0} + 40'(32 * beat)) != 2'b00) return 1;
      end
      return 0;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Expected answer of one request or configuration packet
  // ---------------------------------------------------------------------------

  typedef struct {
    segment_t segment;
    int       walk;
    int       entry;
    int       level;
  } expected_segment_t;

  typedef struct {
    int       position;
    segment_t segment;
  } alternative_t;

  class mkr_expected;
    int                 id;
    bit [159:0]         beat;
    bit [9:0]           tag;
    bit                 is_config;
    bit [3:0]           op;
    bit [31:0]          config_key;
    bit [39:0]          range_start;
    bit [31:0]          range_length;
    bit                 direct_path;
    expected_segment_t  segments[$];
    alternative_t       alternatives[$];
    bit [31:0]          path_keys[$];
    bit                 path_key_cached[$];   // fetched without an error, so cached
    bit [32:0]          path_lines[$];
    bit [39:0]          staged_addresses[$];
    int                 lookups;

    // scoreboard state
    int                 accept_cycle;
    int                 position;
    bit                 relaxed;
    bit                 done;
    bit                 truncated;
    bit                 dropped;
    bit                 level1_hit;
    bit                 keys_hit;
    bit                 lines_hit;
    bit                 measure;
    string              phase;
    int                 key_epochs[$];
    int                 line_epochs[$];
    int                 segment_cycles[$];
    int                 segment_dues[$];
    int                 segment_gaps[$];

    function new(int id, bit [159:0] beat);
      this.id        = id;
      this.beat      = beat;
      this.tag       = beat[11:2];
      this.keys_hit  = 1;
      this.lines_hit = 1;
    endfunction

    function void emit(segment_t segment, int walk, int entry, int level = 1);
      expected_segment_t item;
      segment.tag   = tag;
      segment.first = (segments.size() == 0);
      segment.last  = 0;
      item.segment  = segment;
      item.walk     = walk;
      item.entry    = entry;
      item.level    = level;
      segments.push_back(item);
    endfunction

    function void finish();
      if (segments.size() != 0) segments[segments.size() - 1].segment.last = 1;
    endfunction

    // a fetch at this point may end the request with a fetch error during a fabric reset
    function void add_alternative(segment_t segment);
      alternative_t item;
      segment.tag    = tag;
      segment.status = STATUS_FETCH_ERROR;
      segment.first  = (segments.size() == 0);
      segment.last   = 1;
      item.position  = segments.size();
      item.segment   = segment;
      foreach (alternatives[i]) begin
        if (alternatives[i].position == item.position && alternatives[i].segment == segment) return;
      end
      alternatives.push_back(item);
    endfunction

    function string describe();
      if (is_config) return $sformatf("config op %0d tag %0d key %08h", op, tag, config_key);
      return $sformatf("request tag %0d key %08h offset %016h length %08h rights %h pd %04h",
                       tag, beat[63:32], beat[127:64], beat[159:128], beat[15:12], beat[31:16]);
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Resolver
  // ---------------------------------------------------------------------------

  class mkr_reference;
    mkr_host_memory memory;
    bit             enabled;
    bit [39:0]      base;
    bit             write_open;
    bit [159:0]     write_first;
    int             next_id;
    int             next_walk;

    function new(mkr_host_memory memory);
      this.memory = memory;
      core_reset();
    endfunction

    function void core_reset();
      enabled    = 0;
      base       = '0;
      write_open = 0;
    endfunction

    function bit [39:0] context_address(bit [31:0] key);
      return base + {3'b0, key, 5'b0};
    endfunction

    function context_t read_context(bit [31:0] key);
      return unpack_context(memory.read_latest(context_address(key)));
    endfunction

    // context and list of a key, for mismatch reports
    function string key_text(bit [31:0] key);
      context_t c;
      string    text;
      bit [63:0] prefix;
      c = read_context(key);
      text = $sformatf("    key %08h: valid %0d indirect %0d rights %h pd %04h base %016h length %016h",
                       key, c.valid, c.indirect, c.rights, c.pd, c.base, c.length);
      if (!c.indirect) return text;
      text = {text, $sformatf(" list %010h count %0d", c.list_address, c.count)};
      prefix = 0;
      for (int i = 0; i < int'(c.count) && i < 40; i++) begin
        entry_t e;
        e = memory.read_entry(c.list_address + 40'(16 * i));
        text = {text, $sformatf("\n      entry %0d at %06h: key %08h offset %016h length %08h",
                                i, prefix, e.key, e.offset, e.length)};
        prefix += 64'(e.length);
      end
      return text;
    endfunction

    // One beat transferred at the request port. Returns the answers it
    // creates, in the order in which they were accepted.
    function void accept(bit [159:0] beat, ref mkr_expected items[$]);
      mkr_expected item;
      bit [1:0]    kind;

      kind = beat[1:0];

      // context write waiting for its second beat
      if (write_open) begin
        write_open = 0;
        if (kind == KIND_CONTINUATION) begin
          bit [255:0] word;
          word        = '0;
          word[95:0]  = write_first[159:64];
          word[253:96] = beat[159:2];
          memory.stage_word(context_address(write_first[63:32]), word);
          item = config_answer(write_first, STATUS_CONFIG_DONE);
          item.staged_addresses.push_back(context_address(write_first[63:32]));
          items.push_back(item);
          return;
        end
        items.push_back(config_answer(write_first, STATUS_BAD_CONFIG));
      end

      case (kind)
        KIND_CONTINUATION: begin
        end
        KIND_RESERVED: begin
          item = new(next_id++, beat);
          item.direct_path = 1;
          item.emit(error_segment(beat, STATUS_BAD_KIND, beat[63:32], beat[127:64], beat[159:128]), -1, -1);
          item.finish();
          items.push_back(item);
        end
        KIND_CONFIG: begin
          case (beat[15:12])
            OP_CONTEXT_WRITE: begin
              write_open  = 1;
              write_first = beat;
            end
            OP_INVALIDATE_KEY, OP_INVALIDATE_ALL_KEYS, OP_INVALIDATE_RANGE, OP_INVALIDATE_ALL_LINES:
              items.push_back(config_answer(beat, STATUS_CONFIG_DONE));
            OP_ENABLE: begin
              base    = {beat[103:69], 5'b0};
              enabled = beat[128];
              items.push_back(config_answer(beat, STATUS_CONFIG_DONE));
            end
            default:
              items.push_back(config_answer(beat, STATUS_BAD_CONFIG));
          endcase
        end
        default: begin
          item = new(next_id++, beat);
          if (!enabled) begin
            item.direct_path = 1;
            item.emit(error_segment(beat, STATUS_DISABLED, beat[63:32], beat[127:64], beat[159:128]), -1, -1);
            item.finish();
          end else begin
            resolve_request(item);
          end
          items.push_back(item);
        end
      endcase
    endfunction

    // kept for a reset between the two beats of a context write
    function bit write_pending();
      return write_open;
    endfunction

    function mkr_expected config_answer(bit [159:0] beat, bit [3:0] status);
      mkr_expected item;
      segment_t    segment;
      item              = new(next_id++, beat);
      item.is_config    = 1;
      item.op           = beat[15:12];
      item.config_key   = beat[63:32];
      item.range_start  = beat[103:64];
      item.range_length = beat[159:128];
      if (status != STATUS_CONFIG_DONE) item.op = 4'hF;
      segment           = '0;
      segment.key       = beat[63:32];
      segment.status    = status;
      item.emit(segment, -1, -1);
      item.finish();
      return item;
    endfunction

    function segment_t error_segment(bit [159:0] beat, bit [3:0] status, bit [31:0] key,
                                     bit [63:0] offset, bit [31:0] length);
      segment_t segment;
      segment        = '0;
      segment.key    = key;
      segment.offset = offset;
      segment.length = length;
      segment.status = status;
      segment.pd     = beat[31:16];
      return segment;
    endfunction

    function void resolve_request(mkr_expected item);
      bit complete;

      complete = resolve_level(item, item.beat[63:32], item.beat[127:64], item.beat[159:128], 1, -1, -1);
      item.finish();
    endfunction

    // Returns 0 when an error ended the request. `wrapped` marks a
    // sub-request whose offset passed 2^64 when its parent formed it.
    function bit resolve_level(mkr_expected item, bit [31:0] key, bit [63:0] offset,
                               bit [31:0] length, int level, int walk, int entry, bit wrapped = 0);
      context_t   c;
      segment_t   segment;
      bit [3:0]   rights;
      bit [15:0]  pd;
      bit [64:0]  range_end;
      bit [64:0]  context_end;

      rights = item.beat[15:12];
      pd     = item.beat[31:16];
      segment = error_segment(item.beat, STATUS_OK, key, offset, length);

      // context lookup
      item.add_alternative(segment);
      item.lookups++;
      item.path_keys.push_back(key);
      if (memory.response_of(context_address(key)) != 2'b00) begin
        item.path_key_cached.push_back(0);
        segment.status = STATUS_FETCH_ERROR;
        item.emit(segment, walk, entry, level);
        return 0;
      end
      c = read_context(key);
      item.path_key_cached.push_back(1);

      // checks in order, domain ahead of rights
      range_end   = {1'b0, offset} + {33'b0, length};
      context_end = {1'b0, c.base} + {1'b0, c.length};
      if (!c.valid)                         segment.status = STATUS_KEY_INVALID;
      else if (pd != c.pd)                  segment.status = STATUS_PD;
      else if ((rights & ~c.rights) != 0)   segment.status = STATUS_RIGHTS;
      else if (length == 0 || wrapped || offset < c.base || range_end > context_end)
                                            segment.status = STATUS_BOUNDS;
      else if (c.indirect && level == MAX_LEVEL)
                                            segment.status = STATUS_DEPTH;
      // answered without a walk: fixed latency when the context hits
      if (level == 1) item.direct_path = segment.status != STATUS_OK || !c.indirect;

      if (segment.status != STATUS_OK) begin
        item.emit(segment, walk, entry, level);
        return 0;
      end

      if (!c.indirect) begin
        item.emit(segment, walk, entry, level);
        return 1;
      end
      return walk_list(item, key, offset, length, c, level);
    endfunction

    function bit walk_list(mkr_expected item, bit [31:0] key, bit [63:0] offset, bit [31:0] length,
                           context_t c, int level);
      segment_t  failure;
      bit [63:0] relative;
      bit [63:0] prefix;
      bit [31:0] remaining;
      bit [39:0] address;
      bit [32:0] line;
      bit [63:0] covered;
      bit [31:0] part;
      bit [64:0] child_offset;
      entry_t    e;
      int        walk;
      int        index;
      bit        reread;
      bit        returned;

      walk      = next_walk++;
      relative  = offset - c.base;
      prefix    = 0;
      remaining = length;
      reread    = 0;
      returned  = 0;
      failure   = error_segment(item.beat, STATUS_FETCH_ERROR, key, offset, length);

      for (index = 0; remaining != 0; index++) begin
        if (index >= int'(c.count)) begin
          item.emit(error_segment(item.beat, STATUS_BOUNDS, key, 64'h0, remaining), -1, -1);
          return 0;
        end

        // A read happens on entering a line and after every covered entry.
        // A line that was evicted meanwhile is fetched again.
        address = c.list_address + 40'(16 * index);
        line    = address[39:7];
        if (index == 0 || address[6:4] == 3'd0 || reread) begin
          item.path_lines.push_back(line);
          item.add_alternative(failure);
        end
        if (memory.line_fails(address) || (reread && returned && memory.return_fails(address))) begin
          item.emit(failure, -1, -1);
          return 0;
        end
        reread   = 0;
        returned = 0;

        e = memory.read_entry(address);
        if (e.length != 0 && prefix + 64'(e.length) > relative) begin
          covered = prefix + 64'(e.length) - relative;
          part    = (64'(remaining) < covered) ? remaining : covered[31:0];
          child_offset = {1'b0, e.offset} + {1'b0, relative - prefix};
          if (!resolve_level(item, e.key, child_offset[63:0], part, level + 1, walk, index, child_offset[64]))
            return 0;
          relative  += 64'(part);
          remaining -= part;
          reread     = 1;
          returned   = read_context(e.key).indirect;
        end
        prefix += 64'(e.length);
      end
      return 1;
    endfunction
  endclass

endpackage
