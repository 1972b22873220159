// =============================================================================
// mkr_scoreboard_pkg.sv  Segment scoreboard and cache residency tracker
// =============================================================================

package mkr_scoreboard_pkg;

  import mkr_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Residency of contexts and list lines
  // ---------------------------------------------------------------------------

  // A key or line counts as resident only while nothing else can have been
  // filled over it. Every miss clears its whole set or index at once, so the
  // tracker never claims a hit that the replacement policy could break.
  // A fill can also land after a later request on the same set has ended,
  // so nothing is installed while another miss on that set is pending.
  // Nor does a request install a key or line whose set or index had a miss
  // of another key or line pending when it was accepted, since that fill can
  // land after its own lookup has hit and evict it.
  class mkr_residency;
    int        key_epoch  [CONTEXT_SETS];
    int        key_pending  [CONTEXT_SETS];
    int        line_pending [LINE_INDICES];
    bit [31:0] pending_keys  [CONTEXT_SETS][$];
    bit [32:0] pending_lines [LINE_INDICES][$];
    bit [31:0] set_keys   [CONTEXT_SETS][$];
    int        line_epoch [LINE_INDICES];
    bit        line_valid [LINE_INDICES];
    bit [32:0] line_held  [LINE_INDICES];

    function void clear_pending();
      foreach (key_pending[s]) key_pending[s] = 0;
      foreach (line_pending[i]) line_pending[i] = 0;
      foreach (pending_keys[s]) pending_keys[s].delete();
      foreach (pending_lines[i]) pending_lines[i].delete();
    endfunction

    function bit key_contended(bit [31:0] key);
      foreach (pending_keys[key[6:0]][i]) if (pending_keys[key[6:0]][i] != key) return 1;
      return 0;
    endfunction

    function bit line_contended(bit [32:0] line);
      foreach (pending_lines[line[5:0]][i]) if (pending_lines[line[5:0]][i] != line) return 1;
      return 0;
    endfunction

    function void clear_keys();
      foreach (set_keys[s]) begin
        set_keys[s].delete();
        key_epoch[s]++;
      end
    endfunction

    function void clear_lines();
      foreach (line_valid[i]) begin
        line_valid[i] = 0;
        line_epoch[i]++;
      end
    endfunction

    function bit key_resident(bit [31:0] key);
      for (int i = 0; i < set_keys[key[6:0]].size(); i++) if (set_keys[key[6:0]][i] == key) return 1;
      return 0;
    endfunction

    function bit line_resident(bit [32:0] line);
      return line_valid[line[5:0]] && line_held[line[5:0]] == line;
    endfunction

    // A contended miss returns an epoch that is already stale, so that it
    // installs nothing.
    function int touch_key(bit [31:0] key, bit contended = 0);
      int epoch;
      key_epoch[key[6:0]]++;
      epoch = key_epoch[key[6:0]];
      if (contended) key_epoch[key[6:0]]++;
      key_pending[key[6:0]]++;
      pending_keys[key[6:0]].push_back(key);
      set_keys[key[6:0]].delete();
      return epoch;
    endfunction

    function int touch_line(bit [32:0] line, bit contended = 0);
      int epoch;
      line_epoch[line[5:0]]++;
      epoch = line_epoch[line[5:0]];
      if (contended) line_epoch[line[5:0]]++;
      line_pending[line[5:0]]++;
      pending_lines[line[5:0]].push_back(line);
      line_valid[line[5:0]] = 0;
      return epoch;
    endfunction

    function void release_key(bit [31:0] key);
      if (key_pending[key[6:0]] > 0) key_pending[key[6:0]]--;
      foreach (pending_keys[key[6:0]][i]) begin
        if (pending_keys[key[6:0]][i] == key) begin
          pending_keys[key[6:0]].delete(i);
          break;
        end
      end
    endfunction

    function void release_line(bit [32:0] line);
      if (line_pending[line[5:0]] > 0) line_pending[line[5:0]]--;
      foreach (pending_lines[line[5:0]][i]) begin
        if (pending_lines[line[5:0]][i] == line) begin
          pending_lines[line[5:0]].delete(i);
          break;
        end
      end
    endfunction

    function void install_key(bit [31:0] key, int epoch);
      if (key_epoch[key[6:0]] == epoch && key_pending[key[6:0]] == 0 && !key_resident(key))
        set_keys[key[6:0]].push_back(key);
    endfunction

    function void install_line(bit [32:0] line, int epoch);
      if (line_epoch[line[5:0]] == epoch && line_pending[line[5:0]] == 0) begin
        line_valid[line[5:0]] = 1;
        line_held[line[5:0]]  = line;
      end
    endfunction

    function void drop_key(bit [31:0] key);
      for (int i = 0; i < set_keys[key[6:0]].size(); i++) begin
        if (set_keys[key[6:0]][i] == key) begin
          set_keys[key[6:0]].delete(i);
          return;
        end
      end
    endfunction

    function void drop_range(bit [39:0] start, bit [31:0] length);
      bit [40:0] low;
      bit [40:0] high;
      if (length == 0) return;
      low  = {1'b0, start};
      high = {1'b0, start} + {9'b0, length};
      foreach (line_valid[i]) begin
        bit [40:0] line_low;
        line_low = {1'b0, line_held[i], 7'b0};
        if (line_valid[i] && line_low < high && line_low + 41'd128 > low) begin
          line_valid[i] = 0;
          line_epoch[i]++;
        end
      end
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Scoreboard
  // ---------------------------------------------------------------------------

  typedef struct {
    int cycle;
    int id;
  } transfer_t;

  class mkr_scoreboard;
    mkr_reference  reference;
    mkr_residency  residency;
    mkr_expected   requests[$];
    mkr_expected   by_tag[bit [9:0]];
    transfer_t     transfers[$];
    int            ready_low_cycles[$];
    string         test_name;

    int            errors;
    int            accepted;
    int            answered;
    int            segments_seen;
    int            dropped;
    int            last_ready_low;
    int            fabric_quiet_cycle;
    bit            fabric_in_reset;
    bit            measuring;
    string         phase;
    int            phase_pairs [string];
    int            phase_steps [string];
    int            phase_unmeasured [string];
    int            latency_max;
    int            latency_samples;
    int            recovery_samples;
    int            walk_step_max;
    int            walk_step_samples;
    int            walk_step_other;
    int            sweep_answers;
    int            first_checked;
    int            first_after_reset;
    bit            reset_before_segment;
    int            direct_run_max;
    string         direct_run_faults[$];
    int            status_count [16];
    mkr_expected   staging[$];
    bit [39:0]     planned_addresses[$];
    bit [255:0]    planned_words[$];

    function new(mkr_reference reference, string test_name);
      this.reference            = reference;
      this.residency            = new();
      this.test_name            = test_name;
      this.last_ready_low       = -1;
      this.fabric_quiet_cycle   = 0;
      this.latency_max          = -1;
      this.walk_step_max        = -1;
      this.direct_run_max       = -1;
      this.reset_before_segment = 1;
    endfunction

    function void fail(string text, int cycle);
      errors++;
      if (errors == 1) $display("BENCH FAIL");
      $error("[%s cycle %0d] %s", test_name, cycle, text);
    endfunction

    function int outstanding();
      return by_tag.num();
    endfunction

    function bit tag_busy(bit [9:0] tag);
      return by_tag.exists(tag);
    endfunction

    // -------------------------------------------------------------------------
    // Request port transfer
    // -------------------------------------------------------------------------

    function void accept(bit [159:0] beat, int cycle);
      mkr_expected items[$];
      reference.accept(beat, items);
      foreach (items[i]) begin
        mkr_expected item;
        item = items[i];
        item.accept_cycle = cycle;
        item.relaxed      = fabric_in_reset || cycle <= fabric_quiet_cycle;
        item.measure      = measuring;
        item.phase        = phase;
        if (by_tag.exists(item.tag)) begin
          fail($sformatf("bench reused tag %0d while it was outstanding", item.tag), cycle);
        end
        if (item.is_config) apply_config(item);
        else                track_path(item);
        by_tag[item.tag] = item;
        requests.push_back(item);
        accepted++;
        if (item.staged_addresses.size() != 0) staging.push_back(item);
      end
      commit_staged();
    endfunction

    // Host words that the next invalidate orders: earlier requests see the
    // old words, later ones the new.
    function void plan_word(bit [39:0] address, bit [255:0] word);
      planned_addresses.push_back(address);
      planned_words.push_back(word);
    endfunction

    function void commit_staged();
      mkr_expected item;
      while (staging.size() != 0) begin
        foreach (by_tag[tag]) begin
          if (by_tag[tag].id < staging[0].id) return;
        end
        item = staging.pop_front();
        foreach (item.staged_addresses[i]) reference.memory.commit_word(item.staged_addresses[i]);
      end
    endfunction

    function void apply_config(mkr_expected item);
      if (item.op inside {OP_INVALIDATE_KEY, OP_INVALIDATE_ALL_KEYS, OP_INVALIDATE_RANGE,
                          OP_INVALIDATE_ALL_LINES}) begin
        foreach (planned_addresses[i]) begin
          reference.memory.stage_word(planned_addresses[i], planned_words[i]);
          item.staged_addresses.push_back(planned_addresses[i]);
        end
        planned_addresses.delete();
        planned_words.delete();
      end
      case (item.op)
        OP_CONTEXT_WRITE: begin
          item.key_epochs.push_back(residency.touch_key(item.config_key));
          item.path_keys.push_back(item.config_key);
          item.path_key_cached.push_back(1);
        end
        OP_INVALIDATE_KEY:       residency.drop_key(item.config_key);
        OP_INVALIDATE_ALL_KEYS:  residency.clear_keys();
        OP_INVALIDATE_RANGE:     residency.drop_range(item.range_start, item.range_length);
        OP_INVALIDATE_ALL_LINES: residency.clear_lines();
        OP_ENABLE:               residency.clear_keys();
        default: ;
      endcase
    endfunction

    function void trace(mkr_expected item, string text, bit [31:0] key);
      int set;
      if ($value$plusargs("trace_set=%d", set) && key[6:0] == set[6:0])
        $display("    trace set %0d: %s key %08h by %s (epoch %0d pending %0d resident %0d)", set, text, key,
                 item.describe(), residency.key_epoch[set], residency.key_pending[set], residency.key_resident(key));
    endfunction

    function void track_path(mkr_expected item);
      bit keys_contended [$];
      bit lines_contended [$];
      foreach (item.path_keys[i]) keys_contended.push_back(residency.key_contended(item.path_keys[i]));
      foreach (item.path_lines[i]) lines_contended.push_back(residency.line_contended(item.path_lines[i]));
      foreach (item.path_keys[i]) begin
        trace(item, "accept", item.path_keys[i]);
        if (residency.key_resident(item.path_keys[i])) begin
          item.key_epochs.push_back(-residency.key_epoch[item.path_keys[i][6:0]] - 1);
          if (i == 0) item.level1_hit = 1;
        end else begin
          item.keys_hit = 0;
          item.key_epochs.push_back(residency.touch_key(item.path_keys[i], keys_contended[i]));
        end
      end
      foreach (item.path_lines[i]) begin
        if (residency.line_resident(item.path_lines[i])) begin
          item.line_epochs.push_back(-residency.line_epoch[item.path_lines[i][5:0]] - 1);
        end else begin
          item.lines_hit = 0;
          item.line_epochs.push_back(residency.touch_line(item.path_lines[i], lines_contended[i]));
        end
      end
    endfunction

    // Epochs of hits are stored negated, so that a hit that was followed
    // by a fill of its set is seen at completion.
    function void complete_path(mkr_expected item);
      bit install;
      install = !item.relaxed && !item.truncated;
      release_path(item);
      foreach (item.path_keys[i]) begin
        int epoch;
        trace(item, "complete", item.path_keys[i]);
        epoch = item.key_epochs[i];
        if (epoch < 0) begin
          if (residency.key_epoch[item.path_keys[i][6:0]] != -epoch - 1) item.keys_hit = 0;
        end else if (install && item.path_key_cached[i]) begin
          residency.install_key(item.path_keys[i], epoch);
        end
      end
      foreach (item.path_lines[i]) begin
        int epoch;
        epoch = item.line_epochs[i];
        if (epoch < 0) begin
          if (residency.line_epoch[item.path_lines[i][5:0]] != -epoch - 1) item.lines_hit = 0;
        end else if (install) begin
          residency.install_line(item.path_lines[i], epoch);
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Segment port transfer
    // -------------------------------------------------------------------------

    function void observe(bit [159:0] data, int cycle);
      segment_t    seen;
      mkr_expected item;
      transfer_t   transfer;
      int          latency;

      seen = segment_t'(data);
      segments_seen++;
      status_count[seen.status]++;
      if (!by_tag.exists(seen.tag)) begin
        fail($sformatf("segment with no outstanding request: %s", segment_text(seen)), cycle);
        return;
      end
      item = by_tag[seen.tag];

      // first flag, on every segment and answer
      first_checked++;
      if (reset_before_segment) first_after_reset++;
      reset_before_segment = 0;
      if (seen.first != (item.position == 0))
        fail($sformatf("first flag %0d on segment %0d of %s", seen.first, item.position, item.describe()), cycle);

      // configuration answers are fences in both directions
      foreach (by_tag[tag]) begin
        mkr_expected other;
        other = by_tag[tag];
        if (item.is_config && other.id < item.id) begin
          fail($sformatf("answer of %s left before %s was complete", item.describe(), other.describe()), cycle);
          break;
        end
        if (other.is_config && other.id < item.id) begin
          fail($sformatf("segment of %s left before the answer of the earlier %s", item.describe(),
                         other.describe()), cycle);
          break;
        end
      end

      if (seen == item.segments[item.position].segment) begin
        item.position++;
      end else if (item.relaxed && alternative_matches(item, seen)) begin
        item.truncated = 1;
      end else begin
        fail($sformatf("%s segment %0d of %0d\n  expected %s\n  seen     %s",
                       item.describe(), item.position, item.segments.size(),
                       segment_text(item.segments[item.position].segment), segment_text(seen)), cycle);
        if (!item.is_config && item.beat[1:0] == KIND_RESOLVE) $display("%s", reference.key_text(item.beat[63:32]));
        if ($test$plusargs("debug")) begin
          foreach (item.alternatives[a])
            $display("    alternative at %0d: %s", item.alternatives[a].position, segment_text(item.alternatives[a].segment));
          foreach (reference.memory.words[w]) begin
            bit [255:0] word;
            word = reference.memory.words[w];
            if (word[31:0] == seen.key || word[159:128] == seen.key)
              $display("    seen key appears in word %010h", {w, 5'b0});
          end
        end
        item.dropped = 1;
        by_tag.delete(item.tag);
        if (!item.is_config) release_path(item);
        commit_staged();
        return;
      end

      item.segment_cycles.push_back(cycle);
      transfer.cycle = cycle;
      transfer.id    = item.id;
      transfers.push_back(transfer);

      // fixed latency of the direct path, seg_ready high from the transfer on,
      // also for hits accepted right after a recovery
      if (item.position == 1 && item.direct_path && (item.level1_hit || item.path_keys.size() == 0)
          && last_ready_low < item.accept_cycle && !item.relaxed) begin
        latency = cycle - item.accept_cycle;
        latency_samples++;
        if (latency > latency_max) latency_max = latency;
        if (item.accept_cycle - last_ready_low <= STALL_RECOVERY) recovery_samples++;
        if (latency != DIRECT_LATENCY) begin
          fail($sformatf("%s accepted %0d cycles after seg_ready was low left after %0d cycles, expected %0d",
                         item.describe(), item.accept_cycle - last_ready_low, latency, DIRECT_LATENCY), cycle);
        end
      end

      if (item.truncated || item.position == item.segments.size()) begin
        item.done = 1;
        answered++;
        by_tag.delete(item.tag);
        if (item.is_config) begin
          check_sweep(item, cycle);
          complete_config(item);
        end else begin
          complete_path(item);
        end
        commit_staged();
      end
    endfunction

    // An invalidate that sweeps a tag array is answered only after the
    // sweep, which runs inside its fence.
    function void check_sweep(mkr_expected item, int cycle);
      int sweep;
      case (item.op)
        OP_INVALIDATE_ALL_KEYS:  sweep = SWEEP_ALL_KEYS;
        OP_INVALIDATE_RANGE:     sweep = SWEEP_RANGE;
        OP_INVALIDATE_ALL_LINES: sweep = SWEEP_ALL_LINES;
        default:                 sweep = 0;
      endcase
      if (sweep == 0) return;
      sweep_answers++;
      if (cycle - item.accept_cycle < sweep)
        fail($sformatf("answer of %s left %0d cycles after its transfer, inside its sweep of %0d cycles",
                       item.describe(), cycle - item.accept_cycle, sweep), cycle);
    endfunction

    function void release_path(mkr_expected item);
      foreach (item.path_keys[i]) if (item.key_epochs[i] >= 0) residency.release_key(item.path_keys[i]);
      foreach (item.path_lines[i]) if (item.line_epochs[i] >= 0) residency.release_line(item.path_lines[i]);
    endfunction

    function bit alternative_matches(mkr_expected item, segment_t seen);
      foreach (item.alternatives[i]) begin
        if (item.alternatives[i].position == item.position && item.alternatives[i].segment == seen)
          return 1;
      end
      return 0;
    endfunction

    // Drops are applied again at the answer, because fills of earlier
    // requests may still have been installed after the packet was accepted.
    function void complete_config(mkr_expected item);
      case (item.op)
        OP_INVALIDATE_KEY:       residency.drop_key(item.config_key);
        OP_INVALIDATE_ALL_KEYS:  residency.clear_keys();
        OP_INVALIDATE_RANGE:     residency.drop_range(item.range_start, item.range_length);
        OP_INVALIDATE_ALL_LINES: residency.clear_lines();
        OP_ENABLE:               residency.clear_keys();
        default: ;
      endcase
      if (item.op == OP_CONTEXT_WRITE) begin
        residency.release_key(item.config_key);
        residency.install_key(item.config_key, item.key_epochs[0]);
      end
    endfunction

    function void ready_low(int cycle);
      last_ready_low = cycle;
      ready_low_cycles.push_back(cycle);
    endfunction

    // -------------------------------------------------------------------------
    // Resets
    // -------------------------------------------------------------------------

    function void core_reset(int cycle);
      foreach (by_tag[tag]) begin
        by_tag[tag].dropped = 1;
        dropped++;
      end
      by_tag.delete();
      commit_staged();
      reference.core_reset();
      reset_before_segment = 1;
      residency.clear_keys();
      residency.clear_lines();
      residency.clear_pending();
    endfunction

    function void fabric_reset_start();
      fabric_in_reset = 1;
      foreach (by_tag[tag]) by_tag[tag].relaxed = 1;
    endfunction

    function void fabric_reset_end(int quiet_until);
      fabric_in_reset    = 0;
      fabric_quiet_cycle = quiet_until;
    endfunction

    // -------------------------------------------------------------------------
    // End of run
    // -------------------------------------------------------------------------

    function void check_complete(int cycle);
      int shown;
      foreach (by_tag[tag]) begin
        if (shown < 8) fail($sformatf("no complete answer to %s (%0d of %0d segments)",
                                      by_tag[tag].describe(), by_tag[tag].position,
                                      by_tag[tag].segments.size()), cycle);
        shown++;
      end
    endfunction

    // first index whose cycle is at least the given one
    function int first_ready_low(int cycle);
      int low;
      int high;
      low  = 0;
      high = ready_low_cycles.size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (ready_low_cycles[middle] < cycle) low = middle + 1;
        else                                  high = middle;
      end
      return low;
    endfunction

    function int first_transfer(int cycle);
      int low;
      int high;
      low  = 0;
      high = transfers.size();
      while (low < high) begin
        int middle;
        middle = (low + high) / 2;
        if (transfers[middle].cycle < cycle) low = middle + 1;
        else                                 high = middle;
      end
      return low;
    endfunction

    function bit ready_low_between(int first, int last);
      int index;
      index = first_ready_low(first);
      return index < ready_low_cycles.size() && ready_low_cycles[index] <= last;
    endfunction

    // Walk step: consecutive covering entries of one list, both direct keys,
    // the whole walk hitting, seg_ready high, and no segment near the pair
    // that can come from outside the list read slots.
    function void measure_walk_steps(int guard);
      bit outside [int];

      foreach (requests[i]) begin
        mkr_expected item;
        item = requests[i];
        if (item.is_config || item.direct_path || !item.keys_hit || item.relaxed || !item.done)
          outside[item.id] = 1;
      end

      foreach (requests[i]) begin
        mkr_expected item;
        item = requests[i];
        if (!item.measure || !item.done || item.truncated || item.relaxed) continue;
        if (!item.keys_hit || !item.lines_hit) continue;
        for (int j = 0; j + 1 < item.segment_cycles.size(); j++) begin
          int t1;
          int t2;
          bit clean;
          if (item.segments[j].walk < 0 || item.segments[j].walk != item.segments[j + 1].walk) continue;
          if (item.segments[j + 1].entry != item.segments[j].entry + 1) continue;
          if (item.segments[j].segment.status != STATUS_OK) continue;
          if (item.segments[j + 1].segment.status != STATUS_OK) continue;
          t1 = item.segment_cycles[j];
          t2 = item.segment_cycles[j + 1];
          if (item.phase != "") begin
            phase_pairs[item.phase]++;
            if (!phase_unmeasured.exists(item.phase)) phase_unmeasured[item.phase] = 0;
          end
          if (ready_low_between(t1 - guard, t2)) continue;
          clean = 1;
          for (int k = first_transfer(t1 - guard); k < transfers.size(); k++) begin
            if (transfers[k].cycle > t2) break;
            if (outside.exists(transfers[k].id)) begin
              clean = 0;
              break;
            end
          end
          if (!clean) begin
            if (item.phase != "" && t2 - t1 > phase_unmeasured[item.phase]) phase_unmeasured[item.phase] = t2 - t1;
            continue;
          end
          if (item.phase != "") phase_steps[item.phase]++;
          walk_step_samples++;
          if (t2 - t1 != WALK_STEP_BOUND) walk_step_other++;
          if (t2 - t1 > walk_step_max) walk_step_max = t2 - t1;
          if (t2 - t1 > WALK_STEP_BOUND) begin
            fail($sformatf("%s: entries %0d and %0d left %0d cycles apart (cycles %0d, %0d)",
                           item.describe(), item.segments[j].entry, item.segments[j + 1].entry,
                           t2 - t1, t1, t2), t2);
          end
        end
      end
    endfunction

    // -------------------------------------------------------------------------
    // Direct answers ahead of a waiting walk segment
    // -------------------------------------------------------------------------

    // Cycle by which each segment of a walk that hits throughout must have
    // reached the egress. From the request's transfer, `first` for the first
    // segment, `step` for each further entry of the same list and
    // `list_change` for each descent or return. From the departure of the
    // segment before it, `resume` within one list, which also covers a walk
    // that resumes after its segment found the walker's output register
    // full, and `list_change` for each descent or return.
    function void set_segment_dues(mkr_expected item, int first, int step, int list_change, int resume);
      int due;
      int descents;
      int index;
      item.segment_dues.delete();
      item.segment_gaps.delete();
      due      = item.accept_cycle + first;
      descents = 0;
      index    = 0;
      foreach (item.path_keys[i]) begin
        context_t c;
        int       changes;
        c = reference.read_context(item.path_keys[i]);
        if (c.indirect) begin
          if (i > 0) descents++;
          continue;
        end
        if (index >= item.segments.size()) return;

        // returns and descents since the last segment
        changes = descents;
        if (index > 0 && (descents != 0 || item.segments[index].walk != item.segments[index - 1].walk))
          changes = item.segments[index - 1].level - item.segments[index].level + 2 * descents;

        if (index == 0 || changes != 0) due += list_change * changes;
        else                            due += step * (item.segments[index].entry - item.segments[index - 1].entry);
        item.segment_dues.push_back(due);
        item.segment_gaps.push_back((changes == 0) ? resume : list_change * changes);
        descents = 0;
        index++;
      end
    endfunction

    // Longest run of direct answers that left while a walk accepted as
    // `first_id` or later had a segment due and not yet sent. Any other
    // segment or answer that leaves ends every run, and the next run counts
    // from `refill` cycles later at the earliest, the time the walker needs
    // to bring its next segment to the egress. Returns the number of walks
    // watched.
    function int measure_direct_runs(int first_id, int first, int step, int list_change, int resume,
                                     int refill);
      mkr_expected by_id [int];
      mkr_expected walks [$];
      int          next [$];
      int          departed [$];
      int          run [$];
      int          run_start [$];
      int          worst [$];
      int          worst_start [$];
      int          worst_segment [$];
      int          worst_cycle [$];
      int          last_other;

      foreach (requests[i]) begin
        mkr_expected item;
        item = requests[i];
        by_id[item.id] = item;
        if (item.id < first_id || item.is_config || item.direct_path) continue;
        if (!item.done || item.truncated || item.relaxed || !item.keys_hit || !item.lines_hit) continue;
        set_segment_dues(item, first, step, list_change, resume);
        if (item.segment_dues.size() != item.segments.size()) continue;
        walks.push_back(item);
        next.push_back(0);
        departed.push_back(0);
        run.push_back(0);
        run_start.push_back(-1);
        worst.push_back(0);
        worst_start.push_back(0);
        worst_segment.push_back(0);
        worst_cycle.push_back(0);
      end

      direct_run_max = 0;
      last_other     = -(1 << 30);
      foreach (transfers[k]) begin
        mkr_expected item;
        int          cycle;
        if (!by_id.exists(transfers[k].id)) continue;
        item  = by_id[transfers[k].id];
        cycle = transfers[k].cycle;

        // a direct hit on the fixed-latency path
        if (!item.is_config && item.direct_path && item.level1_hit && !item.relaxed) begin
          foreach (walks[w]) begin
            int start;
            if (walks[w].accept_cycle >= cycle || next[w] >= walks[w].segments.size()) continue;
            start = walks[w].segment_dues[next[w]];
            if (next[w] > 0 && departed[w] + walks[w].segment_gaps[next[w]] < start)
              start = departed[w] + walks[w].segment_gaps[next[w]];
            if (last_other + refill > start) start = last_other + refill;
            if (cycle < start) continue;
            if (run_start[w] != start) begin
              run_start[w] = start;
              run[w]       = 0;
            end
            run[w]++;
            if (run[w] > direct_run_max) direct_run_max = run[w];
            if (run[w] > worst[w]) begin
              worst[w]         = run[w];
              worst_start[w]   = start;
              worst_segment[w] = next[w];
              worst_cycle[w]   = cycle;
            end
          end

        // a walker segment or answer
        end else begin
          last_other = cycle;
          foreach (walks[w]) begin
            run[w]       = 0;
            run_start[w] = -1;
            if (walks[w] == item) begin
              next[w]++;
              departed[w] = cycle;
            end
          end
        end
      end

      direct_run_faults.delete();
      foreach (walks[w]) begin
        if (worst[w] <= DIRECT_RUN_BOUND) continue;
        direct_run_faults.push_back($sformatf("%s: %0d direct answers left from cycle %0d to %0d while its segment %0d of %0d was due",
                                              walks[w].describe(), worst[w], worst_start[w], worst_cycle[w],
                                              worst_segment[w], walks[w].segments.size()));
      end
      return walks.size();
    endfunction
  endclass

endpackage
