// =============================================================================
// mkr_population_pkg.sv  Keys, contexts and lists placed in host memory
// =============================================================================

package mkr_population_pkg;

  import mkr_ref_pkg::*;

  localparam bit [39:0] TABLE_BASE  = 40'h01_0000_0000;
  localparam bit [39:0] LIST_REGION = 40'h80_0000_0000;

  typedef struct {
    bit [31:0] key;
    bit [63:0] offset;
    bit [31:0] length;
  } range_t;

  class mkr_population;
    mkr_host_memory memory;
    mkr_random      random;
    bit [39:0]      table_base;
    context_t       contexts [bit [31:0]];
    int             depth    [bit [31:0]];
    bit [39:0]      next_line;
    bit [31:0]      direct_keys [$];
    bit [31:0]      indirect_keys [$];

    function new(mkr_host_memory memory, mkr_random random);
      this.memory     = memory;
      this.random     = random;
      this.table_base = TABLE_BASE;
      this.next_line  = LIST_REGION;
    endfunction

    // -------------------------------------------------------------------------
    // Keys and list space
    // -------------------------------------------------------------------------

    function bit [31:0] new_key(int set = -1);
      bit [31:0] key;
      do begin
        key = random.next32();
        if (set >= 0) key[6:0] = set[6:0];
      end while (contexts.exists(key) || key == 0);
      return key;
    endfunction

    // list lines are handed out in order, so indices rotate through all 64
    function bit [39:0] new_list(int entries, int index = -1);
      bit [39:0] address;
      int        lines;
      lines = (entries + 7) / 8;
      if (lines == 0) lines = 1;
      if (index >= 0) begin
        while (next_line[12:7] != index[5:0]) next_line += 40'd128;
      end
      address   = next_line;
      next_line += 40'(128 * lines);
      return address;
    endfunction

    function bit [39:0] address_of(bit [31:0] key);
      return table_base + {3'b0, key, 5'b0};
    endfunction

    function void write_context(bit [31:0] key, context_t c);
      contexts[key] = c;
      memory.write_word(address_of(key), pack_context(c));
    endfunction

    // -------------------------------------------------------------------------
    // Direct and indirect keys
    // -------------------------------------------------------------------------

    function bit [31:0] add_direct(bit [15:0] pd, bit [3:0] rights, int set = -1,
                                   bit [63:0] length = 64'h10_0000);
      context_t  c;
      bit [31:0] key;
      key        = new_key(set);
      c          = '0;
      c.valid    = 1;
      c.rights   = rights;
      c.pd       = pd;
      c.base     = {16'h0, random.next32(), 16'h0};
      c.length   = length;
      write_context(key, c);
      depth[key] = 0;
      direct_keys.push_back(key);
      return key;
    endfunction

    function entry_t entry_for(bit [31:0] child, int length);
      entry_t   e;
      context_t c;
      bit [63:0] room;
      c        = contexts[child];
      room     = (c.length > 64'(length)) ? c.length - 64'(length) : 64'h0;
      e.key    = child;
      e.length = length;
      e.offset = c.base + ((room > 64'h1_0000) ? 64'(random.range(0, 65535)) : 64'h0);
      return e;
    endfunction

    function bit [31:0] add_indirect(bit [15:0] pd, bit [3:0] rights, entry_t entries[$],
                                     int index = -1, int set = -1, bit [63:0] extra = 0);
      context_t  c;
      bit [31:0] key;
      bit [63:0] total;
      int        level;
      key            = new_key(set);
      c              = '0;
      c.valid        = 1;
      c.indirect     = 1;
      c.rights       = rights;
      c.pd           = pd;
      c.base         = {8'h0, random.next32(), 24'h0};
      c.list_address = new_list(entries.size(), index);
      c.count        = entries.size();
      total          = 0;
      level          = 0;
      foreach (entries[i]) begin
        memory.write_entry(c.list_address + 40'(16 * i), entries[i]);
        total += 64'(entries[i].length);
        if (depth.exists(entries[i].key) && depth[entries[i].key] > level) level = depth[entries[i].key];
      end
      c.length = total + extra;
      write_context(key, c);
      depth[key] = level + 1;
      indirect_keys.push_back(key);
      return key;
    endfunction

    // An indirect key over `count` fresh direct keys. Entries of length zero
    // are mixed in when `holes` is set.
    function bit [31:0] add_flat(bit [15:0] pd, bit [3:0] rights, int count, int length_min,
                                 int length_max, bit holes = 0, int index = -1);
      entry_t entries [$];
      for (int i = 0; i < count; i++) begin
        bit [31:0] child;
        child = add_direct(pd, rights);
        if (holes && random.chance(15)) entries.push_back(entry_for(child, 0));
        entries.push_back(entry_for(child, random.range(length_min, length_max)));
      end
      return add_indirect(pd, rights, entries, index);
    endfunction

    // A chain of nested indirect keys, `levels` deep, with some direct
    // entries beside each nested one.
    function bit [31:0] add_chain(bit [15:0] pd, bit [3:0] rights, int levels, int fanout);
      bit [31:0] inner;
      inner = add_flat(pd, rights, fanout, 64, 512);
      for (int level = 2; level <= levels; level++) begin
        entry_t entries [$];
        int     place;
        place = random.range(0, fanout - 1);
        for (int i = 0; i < fanout; i++) begin
          if (i == place) entries.push_back(entry_for(inner, random.range(64, int'(contexts[inner].length))));
          else            entries.push_back(entry_for(add_direct(pd, rights), random.range(64, 512)));
        end
        inner = add_indirect(pd, rights, entries);
      end
      return inner;
    endfunction

    // -------------------------------------------------------------------------
    // Request ranges
    // -------------------------------------------------------------------------

    // A range inside the key, covering about `span` bytes from a random start.
    function range_t range_in(bit [31:0] key, int span = 0);
      range_t    r;
      context_t  c;
      bit [63:0] start;
      bit [63:0] length;
      c     = contexts.exists(key) ? contexts[key] : '0;
      r.key = key;
      if (c.length == 0) begin
        r.offset = c.base;
        r.length = 1;
        return r;
      end
      start  = (c.length > 1) ? 64'(random.next32()) % c.length : 0;
      length = (span > 0) ? 64'(span) : 64'(random.range(1, 4096));
      if (start + length > c.length) length = c.length - start;
      if (length == 0) length = 1;
      if (length > 64'hFFFF_FFFF) length = 64'hFFFF_FFFF;
      r.offset = c.base + start;
      r.length = length[31:0];
      return r;
    endfunction

    function range_t whole(bit [31:0] key);
      range_t r;
      r.key    = key;
      r.offset = contexts[key].base;
      r.length = contexts[key].length[31:0];
      return r;
    endfunction
  endclass

endpackage
