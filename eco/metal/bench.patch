# ==============================================================================
# bench.patch  Metal check order in the reference and status run
# ==============================================================================

--- a/tb/mkr_ref_pkg.sv
+++ b/tb/mkr_ref_pkg.sv
@@ -563,12 +563,12 @@
       c = read_context(key);
       item.path_key_cached.push_back(1);
 
-      // checks in order
+      // checks in the metal revision's order, domain ahead of rights
       range_end   = {1'b0, offset} + {33'b0, length};
       context_end = {1'b0, c.base} + {1'b0, c.length};
       if (!c.valid)                         segment.status = STATUS_KEY_INVALID;
-      else if ((rights & ~c.rights) != 0)   segment.status = STATUS_RIGHTS;
       else if (pd != c.pd)                  segment.status = STATUS_PD;
+      else if ((rights & ~c.rights) != 0)   segment.status = STATUS_RIGHTS;
       else if (length == 0 || offset < c.base || range_end > context_end)
                                             segment.status = STATUS_BOUNDS;
       else if (c.indirect && level == MAX_LEVEL)
--- a/tb/mkr_tb.sv
+++ b/tb/mkr_tb.sv
@@ -134,6 +134,18 @@
   int             indirect_result    = -1;
   int             indirect_bound     = -1;
 
+  // check-order cases of test=status, by tag
+  typedef struct {
+    string     name;
+    range_t    range;
+    bit [3:0]  rights;
+    int        position;
+    segment_t  expected;
+  } order_case_t;
+
+  order_case_t    order_watch [bit [9:0]];
+  segment_t       order_seen [bit [9:0]][$];
+
   // ===========================================================================
   // Clock generation
   // ===========================================================================
@@ -237,6 +249,7 @@
     end
     if (seg_valid === 1'b1 && $isunknown(seg_data)) fail("seg_data unknown while seg_valid is high");
     if (seg_valid === 1'b1 && seg_ready) begin
+      if (order_watch.exists(seg_data[137:128])) check_order_segment(segment_t'(seg_data));
       scoreboard.observe(seg_data, cycle);
       last_progress = cycle;
       if (window_open) begin
@@ -1127,6 +1140,163 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // Domain and rights failing together
+  // ---------------------------------------------------------------------------
+
+  order_case_t order_cases [$];
+
+  // A key that grants rights 0 and 2 alone. Kind 0 is of another domain,
+  // kind 1 of the bench's domain, and kind 2 of another domain and invalid.
+  function automatic bit [31:0] order_key(bit indirect, int kind);
+    bit [15:0] pd;
+    bit [31:0] key;
+    context_t  c;
+    pd = (kind == 1) ? domain : domain ^ 16'(random.range(1, 16'hFFFF));
+    if (indirect) begin
+      entry_t list [$];
+      repeat (2) list.push_back(population.entry_for(population.add_direct(pd, 4'hF), 64));
+      key = population.add_indirect(pd, 4'h5, list);
+    end else begin
+      key = population.add_direct(pd, 4'h5);
+    end
+    if (kind == 2) begin
+      c       = population.contexts[key];
+      c.valid = 0;
+      population.write_context(key, c);
+    end
+    return key;
+  endfunction
+
+  // Level 1 key of a walk that reaches `target` at `level`, through keys of
+  // the bench's domain that grant every right. `lead` direct entries come
+  // ahead of the target's entry in its parent's list, and `reached` is that
+  // entry.
+  function automatic bit [31:0] nest_above(bit [31:0] target, int level, int lead, output entry_t reached);
+    bit [31:0] inner;
+    inner = target;
+    for (int parent = level - 1; parent >= 1; parent--) begin
+      entry_t list [$];
+      if (parent == level - 1) begin
+        repeat (lead) list.push_back(population.entry_for(population.add_direct(domain, 4'hF), 64));
+        reached = population.entry_for(inner, 64);
+        list.push_back(reached);
+      end else begin
+        list.push_back(whole_entry(inner));
+      end
+      list.push_back(population.entry_for(population.add_direct(domain, 4'hF), 64));
+      inner = population.add_indirect(domain, 4'hF, list);
+    end
+    return inner;
+  endfunction
+
+  // One case of each kind with the failing key at `level`. Every request is
+  // of the bench's domain and asks for right 1 or 3.
+  function automatic void add_order_cases(bit indirect, int level, int lead);
+    string kind_text [3];
+    kind_text = '{"another domain, a right lacking", "own domain, a right lacking",
+                  "invalid, another domain, a right lacking"};
+    for (int kind = 0; kind < 3; kind++) begin
+      order_case_t item;
+      bit [31:0]   target;
+      entry_t      reached;
+      target      = order_key(indirect, kind);
+      item.rights = 4'(random.range(0, 15)) | (random.chance(50) ? 4'h2 : 4'h8);
+      item.expected = '0;
+      if (level == 1) begin
+        item.range           = population.range_in(target);
+        item.position        = 0;
+        item.expected.offset = item.range.offset;
+        item.expected.length = item.range.length;
+      end else begin
+        item.range           = population.whole(nest_above(target, level, lead, reached));
+        item.position        = lead;
+        item.expected.offset = reached.offset;
+        item.expected.length = reached.length;
+      end
+      item.expected.key    = target;
+      item.expected.first  = (item.position == 0);
+      item.expected.last   = 1;
+      item.expected.pd     = domain;
+      item.expected.status = (kind == 0) ? STATUS_PD : (kind == 1) ? STATUS_RIGHTS : STATUS_KEY_INVALID;
+      if (indirect) item.name = $sformatf("indirect key at level %0d", level);
+      else          item.name = $sformatf("direct key at level %0d", level);
+      if (lead != 0) item.name = {item.name, $sformatf(" with %0d OK ahead", lead)};
+      item.name = {item.name, ", ", kind_text[kind]};
+      order_cases.push_back(item);
+    end
+  endfunction
+
+  task automatic send_order_cases(string pass);
+    foreach (order_cases[i]) begin
+      order_case_t item;
+      bit [9:0]    tag;
+      item      = order_cases[i];
+      item.name = {item.name, ", ", pass};
+      tag       = new_tag();
+      order_watch[tag] = item;
+      push(resolve_beat(tag, item.rights, domain, item.range.key, item.range.offset, item.range.length));
+    end
+  endtask
+
+  // The simulator stops at the first error, so each segment is checked as it
+  // leaves and ahead of the scoreboard, which lets a wrong answer name its case.
+  function automatic void check_order_segment(segment_t seen);
+    order_case_t item;
+    segment_t    expected;
+    string       differences [$];
+    string       text;
+    int          index;
+    item  = order_watch[seen.tag];
+    index = order_seen.exists(seen.tag) ? order_seen[seen.tag].size() : 0;
+    order_seen[seen.tag].push_back(seen);
+    if (index < item.position) begin
+      if (seen.status != STATUS_OK)
+        fail($sformatf("%s: segment %0d has status %s, expected OK ahead of %s", item.name, index,
+                       status_name(seen.status), status_name(item.expected.status)));
+      return;
+    end
+    if (index > item.position) begin
+      fail($sformatf("%s: segment %0d after the last one", item.name, index));
+      return;
+    end
+
+    expected     = item.expected;
+    expected.tag = seen.tag;
+    if (seen.status != expected.status)
+      differences.push_back($sformatf("status %s, expected %s", status_name(seen.status), status_name(expected.status)));
+    if (seen.key != expected.key)
+      differences.push_back($sformatf("key %08h, expected %08h", seen.key, expected.key));
+    if (seen.offset != expected.offset)
+      differences.push_back($sformatf("offset %016h, expected %016h", seen.offset, expected.offset));
+    if (seen.length != expected.length)
+      differences.push_back($sformatf("length %08h, expected %08h", seen.length, expected.length));
+    if (seen.first != expected.first)
+      differences.push_back($sformatf("first %0d, expected %0d", seen.first, expected.first));
+    if (seen.last != expected.last)
+      differences.push_back($sformatf("last %0d, expected %0d", seen.last, expected.last));
+    if (seen.pd != expected.pd)
+      differences.push_back($sformatf("domain %04h, expected %04h", seen.pd, expected.pd));
+    if (differences.size() == 0) return;
+    text = differences[0];
+    for (int i = 1; i < differences.size(); i++) text = {text, "; ", differences[i]};
+    fail($sformatf("%s: %s\n  seen %s", item.name, text, segment_text(seen)));
+  endfunction
+
+  // every case answered, and with nothing after its expected segment
+  function automatic void check_order_answers();
+    foreach (order_watch[tag]) begin
+      int count;
+      count = order_seen.exists(tag) ? order_seen[tag].size() : 0;
+      if (count != order_watch[tag].position + 1)
+        fail($sformatf("%s: segment count %0d, expected %0d", order_watch[tag].name, count,
+                       order_watch[tag].position + 1));
+    end
+    $display("[%s] check order: %0d cases answered", test_name, order_watch.num());
+    order_watch.delete();
+    order_seen.delete();
+  endfunction
+
+  // ---------------------------------------------------------------------------
   // Every status code
   // ---------------------------------------------------------------------------
 
@@ -1148,6 +1318,20 @@
     send_enable(population.table_base, 1);
     wait_idle();
 
+    // Domain and rights failing together, at levels 1, 2, 3 and 5. Each case
+    // is sent twice, so that the checks run on fetched and on cached contexts.
+    add_order_cases(0, 1, 0);
+    add_order_cases(1, 1, 0);
+    add_order_cases(0, 2, 1);
+    add_order_cases(1, 3, 0);
+    add_order_cases(0, 5, 2);
+    send_order_cases("first pass");
+    wait_idle();
+    check_order_answers();
+    send_order_cases("second pass");
+    wait_idle();
+    check_order_answers();
+
     // context write broken by another beat
     key = population.add_direct(domain, domain_rights);
     c = population.contexts[key];
