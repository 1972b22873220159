// =============================================================================
// mkr_walker.sv  Walk scheduler, list read slots and walk stacks
// =============================================================================

module mkr_walker
  import mkr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // walk admission
  input  logic                admit_valid,
  input  admission_t          admit_entry,
  output logic                admit_take,

  // list read slot
  output logic                read_valid,
  output logic [5:0]          read_index,
  input  logic                fill_pending,
  output logic                slot_valid,
  output logic [WALK_W-1:0]   slot_walk,
  output list_state_t         slot_state,

  // search decision stage
  input  logic                step_valid,
  input  logic [WALK_W-1:0]   step_walk,
  input  logic                step_miss,
  input  logic                step_found,
  input  logic                step_done,
  input  logic                step_list_end,
  input  list_state_t         step_next,
  input  logic [KEY_W-1:0]    entry_key,
  input  logic [OFFSET_W-1:0] entry_offset,
  input  logic [LENGTH_W-1:0] entry_within,
  input  logic [LENGTH_W-1:0] entry_take,

  // key-context lookup port
  output logic                lookup_request,
  input  logic                lookup_grant_ahead,
  output logic                lookup_valid,
  output lookup_t             lookup,
  input  logic                result_valid,
  input  result_t             result,

  // segments to the egress
  output logic                emit_valid,
  input  logic                emit_ready,
  output segment_t            emit_segment,

  // fetch engine
  input  logic [ADDR_W-1:0]   context_base,
  output logic                fetch_req_valid,
  input  logic                fetch_req_ready,
  output logic [ADDR_W-1:0]   fetch_req_addr,
  output logic [WALK_W-1:0]   fetch_req_id,
  output logic                fetch_req_line,
  input  logic                fetch_rsp_valid,
  output logic                fetch_rsp_ready,
  input  logic [WALK_W-1:0]   fetch_rsp_id,
  input  logic [1:0]          fetch_rsp_resp,
  input  logic                fetch_lost,

  // fills of the two caches
  input  logic                line_beat_ready,
  output logic                line_beat_select,
  output logic                line_launch_valid,
  output logic [WALK_W-1:0]   line_launch_id,
  output logic [LINE_W-1:0]   line_launch_line,
  output logic [5:0]          line_query_index,
  input  logic                line_query_busy,
  input  logic                line_done_valid,
  input  logic [WALK_W-1:0]   line_done_id,
  input  logic [5:0]          line_done_index,
  input  logic                line_done_error,
  output logic                context_fill_valid,
  input  logic                context_fill_ready,
  output logic [KEY_W-1:0]    context_fill_key,
  output logic [WALK_W-1:0]   context_fill_walk,
  input  logic                context_done_valid,
  input  logic [WALK_W-1:0]   context_done_walk,
  output logic                context_hold,

  output logic                idle
);

  // ---------------------------------------------------------------------------
  // Walk contexts
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    W_FREE,
    W_LOOKUP,
    W_LOOKUP_WAIT,
    W_FETCH_CONTEXT,
    W_FETCH_LINE,
    W_WAIT_FETCH,
    W_WAIT_LINE,
    W_LIST,
    W_SEARCH,
    W_CONTINUE,
    W_POP,
    W_POP_WAIT,
    W_EMIT,
    W_END,
    W_PRESENT,
    W_PRESENT_WAIT
  } walk_state_t;

  typedef struct packed {
    logic [KEY_W-1:0]    key;
    logic [OFFSET_W-1:0] offset;
    logic                wrapped;
    logic [LENGTH_W-1:0] length;
    logic [LEVEL_W-1:0]  level;
  } sub_request_t;

  typedef struct packed {
    logic [KEY_W-1:0]    key;
    logic [LEVEL_W-1:0]  level;
  } list_owner_t;

  typedef struct packed {
    logic [TAG_W-1:0]    tag;
    logic [RIGHTS_W-1:0] rights;
    logic [PD_W-1:0]     pd;
  } request_t;

  // range given to the key of the current list, for a later fetch error
  typedef struct packed {
    logic [OFFSET_W-1:0] offset;
    logic [LENGTH_W-1:0] length;
  } presented_t;

  // fields of an error segment sent from the walk state
  localparam logic [1:0] FORM_SUB       = 2'd0;
  localparam logic [1:0] FORM_LIST_END  = 2'd1;
  localparam logic [1:0] FORM_PRESENTED = 2'd2;

  // control, with reset
  walk_state_t             state [WALKS];
  walk_state_t             state_next [WALKS];
  logic [WALKS-1:0]        pending;
  logic [WALKS-1:0]        pending_next;
  logic [WALKS-1:0]        outstanding;
  logic [WALKS-1:0]        outstanding_next;
  logic [WALKS-1:0]        line_fetch;
  logic [WALKS-1:0]        line_fetch_next;
  logic [WALKS-1:0]        first_sent;
  logic [WALKS-1:0]        first_sent_next;
  logic [WALKS-1:0]        drained;
  logic [WALKS-1:0]        drained_next;
  logic [WALKS-1:0]        ended;
  logic [WALKS-1:0]        ended_next;
  logic [WALKS-1:0]        mark;
  logic [WALKS-1:0]        mark_next;
  logic [1:0]              form [WALKS];
  logic [1:0]              form_next [WALKS];
  logic [2:0]              depth [WALKS];
  logic [2:0]              depth_next [WALKS];
  logic [STATUS_W-1:0]     emit_status [WALKS];
  logic [STATUS_W-1:0]     emit_status_next [WALKS];

  // gated banks
  request_t                request [WALKS];
  sub_request_t            sub [WALKS];
  list_state_t             list [WALKS];
  list_owner_t             owner [WALKS];
  presented_t              presented [WALKS];

  // ---------------------------------------------------------------------------
  // Pickers
  // ---------------------------------------------------------------------------

  logic [WALKS-1:0]        free_mask;
  logic [WALKS-1:0]        list_mask;
  logic [WALKS-1:0]        lookup_mask;
  logic [WALKS-1:0]        fetch_mask;
  logic [WALKS-1:0]        emit_mask;
  logic [WALKS-1:0]        pop_mask;
  logic [WALKS-1:0]        pop_wait_mask;
  logic [WALKS-1:0]        present_mask;
  logic [WALKS-1:0]        present_wait_mask;
  logic [WALKS-1:0]        line_wanted;
  logic [WALKS-1:0]        emit_mask_late;
  logic [WALKS-1:0]        list_mask_late;
  logic [WALKS-1:0]        lookup_mask_late;
  logic [WALKS-1:0]        fetch_mask_late;
  logic [WALKS-1:0]        pop_mask_late;
  logic [WALKS-1:0]        present_mask_late;

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      free_mask[w]     = (state[w] == W_FREE);
      list_mask[w]     = (state[w] == W_LIST) & ~pending[w];
      lookup_mask[w]   = (state[w] == W_LOOKUP);
      fetch_mask[w]    = ((state[w] == W_FETCH_CONTEXT) | (state[w] == W_FETCH_LINE)) & ~outstanding[w];
      emit_mask[w]     = (state[w] == W_EMIT) & ~pending[w];
      pop_mask[w]      = (state[w] == W_POP);
      pop_wait_mask[w] = (state[w] == W_POP_WAIT);
      present_mask[w]      = (state[w] == W_PRESENT);
      present_wait_mask[w] = (state[w] == W_PRESENT_WAIT);
      line_wanted[w]       = (state[w] == W_FETCH_LINE);
    end
  end

  // Every picker but admission works from a registered copy of the walk
  // states, and its walk is checked against the live state when it is used.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_mask_late    <= '0;
      lookup_mask_late  <= '0;
      fetch_mask_late   <= '0;
      pop_mask_late     <= '0;
      present_mask_late <= '0;
    end else begin
      list_mask_late    <= list_mask;
      lookup_mask_late  <= lookup_mask;
      fetch_mask_late   <= fetch_mask;
      pop_mask_late     <= pop_mask;
      present_mask_late <= present_mask;
    end
  end

  logic              alloc_any;
  logic [WALK_W-1:0] alloc_walk;
  logic              alloc_go;
  logic              acquire_any;
  logic [WALK_W-1:0] acquire_walk;
  logic              acquire_go;
  logic              retry_any;
  logic [WALK_W-1:0] retry_walk;
  logic              retry_go;
  logic              fetch_any;
  logic [WALK_W-1:0] fetch_walk;
  logic              fetch_turn;
  logic              fetch_go;
  logic              emit_any;
  logic [WALK_W-1:0] emit_walk;
  logic              emit_take;
  logic              emit_go;
  logic              pop_any;
  logic [WALK_W-1:0] pop_walk;
  logic              pop_go;
  logic              present_any;
  logic [WALK_W-1:0] present_walk;
  logic              present_go;

  mkr_round_robin #(.N(WALKS)) u_alloc_pick (
    .clk (clk), .rst_n (rst_n), .request (free_mask), .take (alloc_go),
    .any (alloc_any), .index (alloc_walk)
  );

  mkr_round_robin #(.N(WALKS)) u_acquire_pick (
    .clk (clk), .rst_n (rst_n), .request (list_mask_late), .take (acquire_go),
    .any (acquire_any), .index (acquire_walk)
  );

  mkr_round_robin #(.N(WALKS)) u_retry_pick (
    .clk (clk), .rst_n (rst_n), .request (lookup_mask_late), .take (retry_go),
    .any (retry_any), .index (retry_walk)
  );

  mkr_round_robin #(.N(WALKS)) u_fetch_pick (
    .clk (clk), .rst_n (rst_n), .request (fetch_mask_late), .take (fetch_turn),
    .any (fetch_any), .index (fetch_walk)
  );

  mkr_round_robin #(.N(WALKS)) u_emit_pick (
    .clk (clk), .rst_n (rst_n), .request (emit_mask_late), .take (emit_take),
    .any (emit_any), .index (emit_walk)
  );

  mkr_round_robin #(.N(WALKS)) u_pop_pick (
    .clk (clk), .rst_n (rst_n), .request (pop_mask_late), .take (pop_go),
    .any (pop_any), .index (pop_walk)
  );

  mkr_round_robin #(.N(WALKS)) u_present_pick (
    .clk (clk), .rst_n (rst_n), .request (present_mask_late), .take (present_go),
    .any (present_any), .index (present_walk)
  );

  // ---------------------------------------------------------------------------
  // Lookup results
  // ---------------------------------------------------------------------------

  logic              result_walker;
  logic [WALK_W-1:0] result_walk;
  logic              result_miss;
  logic              result_error;
  logic              result_descend;
  logic              result_direct;
  logic              result_emit;
  logic              result_retry;
  logic              result_kill;
  logic              result_last;
  logic              emit_free;

  assign result_walker  = result_valid & result.from_walker;
  assign result_walk    = result.walk;
  assign result_miss    = ~result.hit;
  assign result_error   = result.hit & (result.status != ST_OK);
  assign result_descend = result.descend;
  assign result_direct  = result.hit & (result.status == ST_OK) & ~result.indirect;
  assign emit_free      = ~emit_valid | emit_ready;

  // A segment that finds the egress full is looked up again later, so the
  // lookup pipeline never has to stop.
  assign result_emit    = result_walker & (result_error | result_direct) & emit_free;
  assign result_retry   = result_walker & (result_error | result_direct) & ~emit_free;
  assign result_kill    = result_walker & ~(result_direct & emit_free);
  assign result_last    = result_error | (drained[result_walk] & (depth[result_walk] == 3'd0));

  // ---------------------------------------------------------------------------
  // Slot decision
  // ---------------------------------------------------------------------------

  logic step_killed;
  logic step_live;
  logic step_continue;
  logic slot_free;
  logic push_go;

  assign step_killed   = result_kill & (result_walk == step_walk);
  assign step_live     = step_valid & ~step_miss & ~step_killed;
  assign step_continue = step_live & ~step_list_end & ~step_done;
  assign push_go       = result_walker & result_descend & ~drained[result_walk];

  // A slot emptied by a kill stays empty for one turn, to keep the result
  // decode off the acquisition path. A push borrows the list read port of
  // the walk contexts, so no walk acquires a slot in that cycle.
  // The acquiring walk is picked a cycle ahead and checked again when its
  // slot comes, so the picker stays off the read address.
  logic              acquire_ready;
  logic [WALK_W-1:0] acquire_pick;
  logic              acquire_still;
  logic [5:0]        acquire_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acquire_ready <= 1'b0;
    end else begin
      acquire_ready <= acquire_any & ~acquire_go;
    end
  end

  always_ff @(posedge clk) begin
    acquire_pick <= acquire_walk;
  end

  assign slot_free     = ~step_valid | step_miss | step_list_end | step_done;
  assign acquire_still = acquire_ready & list_mask[acquire_pick];
  assign acquire_go    = slot_free & ~fill_pending & acquire_still & ~push_go;
  assign acquire_index = list[acquire_pick].line[5:0];

  // walk context read port shared by slot acquisition and stack push
  logic [WALK_W-1:0] port_walk;
  list_state_t       port_list;
  list_owner_t       port_owner;

  assign port_walk  = push_go ? result_walk : acquire_pick;
  assign port_list  = list[port_walk];
  assign port_owner = owner[port_walk];

  assign read_valid = step_continue | acquire_go;
  assign read_index = step_continue ? step_next.line[5:0] : acquire_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 1'b0;
    end else begin
      slot_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_walk  <= step_continue ? step_walk : acquire_pick;
    slot_state <= step_continue ? step_next : port_list;
  end

  // ---------------------------------------------------------------------------
  // Service port: retry lookups and error segments
  // ---------------------------------------------------------------------------

  logic [WALK_W-1:0] service_walk;
  sub_request_t      service_sub;
  request_t          service_request;
  list_state_t       service_list;
  list_owner_t       service_owner;
  logic [STATUS_W-1:0] service_status;
  logic [1:0]        service_form;
  presented_t        service_presented;

  // The retry walk is picked a cycle ahead of its grant, and an error
  // segment's walk is held a cycle before it is sent, so no picker lies on
  // the read of the walk contexts.
  logic              retry_ready;
  logic [WALK_W-1:0] retry_pick;
  logic              emit_held;
  logic [WALK_W-1:0] emit_held_walk;
  logic              emit_still;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_mask_late <= '0;
    end else begin
      emit_mask_late <= emit_mask;
    end
  end

  assign emit_still = emit_mask[emit_held_walk];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_ready <= 1'b0;
    end else begin
      retry_ready <= retry_any & ~retry_go;
    end
  end

  // After a walk's own context fill, no other fill or invalidate takes the
  // lookup port until that walk's retry is granted, and its retry goes
  // first. Fills of other keys of the set could otherwise replace the
  // context before the retry reads it, again and again.
  logic              hold_active;
  logic [WALK_W-1:0] hold_walk;
  logic              hold_start;

  assign hold_start   = context_done_valid & (state[context_done_walk] == W_WAIT_FETCH);
  assign context_hold = context_done_valid | hold_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_active <= 1'b0;
    end else if (hold_start) begin
      hold_active <= 1'b1;
    end else if ((retry_go && retry_pick == hold_walk) || !lookup_mask[hold_walk]) begin
      hold_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (hold_start) begin
      hold_walk <= context_done_walk;
    end
  end

  always_ff @(posedge clk) begin
    retry_pick <= hold_active ? hold_walk : retry_walk;
  end

  assign retry_go  = lookup_grant_ahead & retry_ready & lookup_mask[retry_pick] & ~(step_live & step_found);
  assign emit_take = emit_any & ~emit_held;
  assign emit_go   = emit_held & emit_free & ~result_walker & ~retry_go & emit_still;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_held <= 1'b0;
    end else if (emit_take) begin
      emit_held <= 1'b1;
    end else if (emit_go || !emit_still) begin
      emit_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (emit_take) begin
      emit_held_walk <= emit_walk;
    end
  end

  assign service_walk = retry_go ? retry_pick : emit_held_walk;

  assign service_sub     = sub[service_walk];
  assign service_request = request[service_walk];
  assign service_list    = list[service_walk];
  assign service_owner   = owner[service_walk];
  assign service_status  = emit_status[service_walk];
  assign service_form    = form[service_walk];
  assign service_presented = presented[service_walk];

  // ---------------------------------------------------------------------------
  // Lookups: the slot's own cycle, or a granted retry
  // ---------------------------------------------------------------------------

  logic     entry_go;
  lookup_t  entry_lookup;
  lookup_t  retry_lookup;
  request_t step_request;

  assign entry_go     = step_live & step_found;
  assign step_request = request[step_walk];

  always_comb begin
    entry_lookup             = '0;
    entry_lookup.from_walker = 1'b1;
    entry_lookup.walk        = step_walk;
    entry_lookup.level       = owner[step_walk].level + 3'd1;
    entry_lookup.rights      = step_request.rights;
    entry_lookup.pd          = step_request.pd;
    entry_lookup.tag         = step_request.tag;
    entry_lookup.key         = entry_key;
    entry_lookup.offset      = entry_offset;
    entry_lookup.offset_add  = entry_within;
    entry_lookup.length      = entry_take;
    retry_lookup             = '0;
    retry_lookup.from_walker = 1'b1;
    retry_lookup.walk        = retry_pick;
    retry_lookup.level       = service_sub.level;
    retry_lookup.rights      = service_request.rights;
    retry_lookup.pd          = service_request.pd;
    retry_lookup.tag         = service_request.tag;
    retry_lookup.key         = service_sub.key;
    retry_lookup.offset      = service_sub.offset;
    retry_lookup.wrapped     = service_sub.wrapped;
    retry_lookup.length      = service_sub.length;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= entry_go | retry_go;
    end
  end

  always_ff @(posedge clk) begin
    lookup <= entry_go ? entry_lookup : retry_lookup;
  end

  assign lookup_request = retry_any & ~lookup_grant_ahead;

  // ---------------------------------------------------------------------------
  // Segments
  // ---------------------------------------------------------------------------

  segment_t result_segment;
  segment_t state_segment;

  always_comb begin
    result_segment.key    = result.key;
    result_segment.offset = result.offset;
    result_segment.length = result.length;
    result_segment.tag    = result.tag;
    result_segment.pd     = result.pd;
    result_segment.first  = ~first_sent[result_walk];
    result_segment.last   = result_last;
    result_segment.status = result.status;
    state_segment.tag     = service_request.tag;
    state_segment.pd      = service_request.pd;
    state_segment.first   = ~first_sent[emit_held_walk];
    state_segment.last    = 1'b1;
    state_segment.status  = service_status;
    if (service_form == FORM_LIST_END) begin
      state_segment.key    = service_owner.key;
      state_segment.offset = '0;
      state_segment.length = service_list.length;
    end else if (service_form == FORM_PRESENTED) begin
      state_segment.key    = service_owner.key;
      state_segment.offset = service_presented.offset;
      state_segment.length = service_presented.length;
    end else begin
      state_segment.key    = service_sub.key;
      state_segment.offset = service_sub.offset;
      state_segment.length = service_sub.length;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else if (result_emit || emit_go) begin
      emit_valid <= 1'b1;
    end else if (emit_ready) begin
      emit_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (result_emit) begin
      emit_segment <= result_segment;
    end else if (emit_go) begin
      emit_segment <= state_segment;
    end
  end

  // ---------------------------------------------------------------------------
  // Walk stacks
  // ---------------------------------------------------------------------------

  stack_record_t     push_record;
  stack_record_t     pop_record;
  logic [127:0]      stack_write_data;
  logic [5:0]        stack_write_address;
  logic [5:0]        stack_read_address;
  logic              stack_write;
  logic              stack_read;
  logic              stack_busy;
  logic [5:0]        push_address;
  logic [5:0]        pop_address;
  logic              pop_wait_any;
  logic [WALK_W-1:0] pop_wait_walk;
  logic              pop_done;
  logic              present_wait_any;
  logic [WALK_W-1:0] present_wait_walk;
  logic              present_done;
  logic [127:0]      present_word;

  // Each walk has four stack words and at most three parents, so the spare
  // fourth word keeps the request as first presented. It is read back when a
  // walk returns to its first list, for the fields of a later fetch error.
  // One read at a time; its data is held by the register file until the
  // next read, so the restore can wait for a free write port.
  assign pop_wait_any     = (pop_wait_mask != '0);
  assign present_wait_any = (present_wait_mask != '0);
  assign stack_busy       = pop_wait_any | present_wait_any;
  // Both pickers run a cycle ahead of the read, so only registered walk
  // numbers reach the register file pins.
  logic              pop_ready;
  logic [WALK_W-1:0] pop_pick;
  logic              present_ready;
  logic [WALK_W-1:0] present_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_ready     <= 1'b0;
      present_ready <= 1'b0;
    end else begin
      pop_ready     <= pop_any & ~pop_go;
      present_ready <= present_any & ~present_go;
    end
  end

  always_ff @(posedge clk) begin
    pop_pick     <= pop_walk;
    present_pick <= present_walk;
  end

  assign present_go       = present_ready & present_mask[present_pick] & ~stack_busy;
  assign pop_go           = pop_ready & pop_mask[pop_pick] & ~stack_busy & ~present_go;

  always_comb begin
    push_record              = '0;
    push_record.level        = port_owner.level;
    push_record.list_key     = port_owner.key;
    push_record.line         = port_list.line;
    push_record.pos          = port_list.pos;
    push_record.entries_left = port_list.entries_left;
    push_record.length       = port_list.length;
  end

  assign push_address = {result_walk, depth[result_walk][1:0]};
  assign pop_address  = {pop_pick, 2'(depth[pop_pick] - 3'd1)};
  assign present_word = {32'd0, admit_entry.length, admit_entry.offset};

  assign stack_read          = pop_go | present_go;
  assign stack_read_address  = present_go ? {present_pick, 2'b11} : pop_address;
  assign stack_write         = push_go | alloc_go;
  assign stack_write_address = push_go ? push_address : {alloc_walk, 2'b11};
  assign stack_write_data    = push_go ? push_record : present_word;

  mkr_regfile_stack u_stack_low (
    .clk           (clk),
    .read_enable   (stack_read),
    .read_address  (stack_read_address),
    .read_data     (pop_record[63:0]),
    .write_enable  (stack_write),
    .write_address (stack_write_address),
    .write_data    (stack_write_data[63:0])
  );

  mkr_regfile_stack u_stack_high (
    .clk           (clk),
    .read_enable   (stack_read),
    .read_address  (stack_read_address),
    .read_data     (pop_record[127:64]),
    .write_enable  (stack_write),
    .write_address (stack_write_address),
    .write_data    (stack_write_data[127:64])
  );

  always_comb begin
    pop_wait_walk     = '0;
    present_wait_walk = '0;
    for (int w = 0; w < WALKS; w++) begin
      if (pop_wait_mask[w]) begin
        pop_wait_walk = WALK_W'(w);
      end
      if (present_wait_mask[w]) begin
        present_wait_walk = WALK_W'(w);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Write ports of the walk context banks
  // ---------------------------------------------------------------------------

  // The list bank has two ports: the search step of the held slot, and one
  // shared by descent, stack restore and admission, in that order.
  logic         descend_go;
  logic         sub_save;
  logic         other_list_go;
  logic [WALK_W-1:0] other_walk;
  list_state_t  other_list;
  list_owner_t  other_owner;
  sub_request_t sub_value;
  logic [WALK_W-1:0] sub_walk;

  assign descend_go    = result_walker & result_descend;
  assign sub_save      = result_walker & (result_miss | result_retry);
  assign pop_done      = pop_wait_any & ~descend_go;
  assign present_done  = present_wait_any & ~descend_go;
  assign alloc_go      = admit_valid & alloc_any & ~descend_go & ~pop_done & ~sub_save & ~present_done;

  presented_t        presented_value;
  logic [WALK_W-1:0] presented_walk;

  always_comb begin
    if (descend_go) begin
      presented_walk         = result_walk;
      presented_value.offset = result.offset;
      presented_value.length = result.length;
    end else if (present_done) begin
      presented_walk         = present_wait_walk;
      presented_value.offset = pop_record[63:0];
      presented_value.length = pop_record[95:64];
    end else begin
      presented_walk         = alloc_walk;
      presented_value.offset = admit_entry.offset;
      presented_value.length = admit_entry.length;
    end
  end
  assign admit_take    = alloc_go;
  assign other_list_go = descend_go | pop_done | alloc_go;

  always_comb begin
    other_list.pos  = 3'd0;
    other_list.skip = '0;
    if (descend_go) begin
      other_walk              = result_walk;
      other_list.line         = result.list_line;
      other_list.entries_left = result.count;
      other_list.skip         = result.relative;
      other_list.length       = result.length;
      other_owner.key         = result.key;
      other_owner.level       = result.level;
    end else if (pop_done) begin
      other_walk              = pop_wait_walk;
      other_list.line         = pop_record.line;
      other_list.pos          = pop_record.pos;
      other_list.entries_left = pop_record.entries_left;
      other_list.length       = pop_record.length;
      other_owner.key         = pop_record.list_key;
      other_owner.level       = pop_record.level;
    end else begin
      other_walk              = alloc_walk;
      other_list.line         = admit_entry.list_line;
      other_list.entries_left = admit_entry.count;
      other_list.skip         = admit_entry.relative;
      other_list.length       = admit_entry.indirect ? admit_entry.length : '0;
      other_owner.key         = admit_entry.key;
      other_owner.level       = admit_entry.indirect ? 3'd1 : 3'd0;
    end
  end

  always_comb begin
    if (sub_save) begin
      sub_walk         = result_walk;
      sub_value.key    = result.key;
      sub_value.offset  = result.offset;
      sub_value.wrapped = result.wrapped;
      sub_value.length  = result.length;
      sub_value.level   = result.level;
    end else begin
      sub_walk         = alloc_walk;
      sub_value.key    = admit_entry.key;
      sub_value.offset  = admit_entry.offset;
      sub_value.wrapped = 1'b0;
      sub_value.length  = admit_entry.length;
      sub_value.level   = 3'd1;
    end
  end

  logic other_drained;
  logic other_ended;
  logic step_drained;
  logic step_ended;

  assign other_drained = (other_list.length == '0);
  assign other_ended   = (other_list.entries_left == '0);
  assign step_drained  = (step_next.length == '0);
  assign step_ended    = step_list_end;

  for (genvar w = 0; w < WALKS; w++) begin : g_walk
    logic         step_hit;
    logic         other_hit;
    logic         sub_hit;
    logic         present_hit;
    logic [1:0]   deep_hit;
    logic         alloc_hit;
    logic         list_clk;
    logic         owner_clk;
    logic         sub_clk;
    logic         request_clk;
    logic         presented_clk;
    presented_t   presented_store;
    presented_t [1:0] deep_range;
    list_state_t  list_value;
    list_owner_t  owner_value;
    sub_request_t sub_store;
    request_t     request_value;

    assign step_hit  = step_live & (step_walk == WALK_W'(w));
    assign other_hit = other_list_go & (other_walk == WALK_W'(w));
    assign sub_hit   = (sub_save | alloc_go) & (sub_walk == WALK_W'(w));
    assign present_hit = ((descend_go & (result.level == 3'd2)) | present_done | alloc_go) &
                         (presented_walk == WALK_W'(w));
    assign deep_hit[0] = descend_go & (result_walk == WALK_W'(w)) & (result.level == 3'd3);
    assign deep_hit[1] = descend_go & (result_walk == WALK_W'(w)) & (result.level == 3'd4);
    assign alloc_hit = alloc_go & (alloc_walk == WALK_W'(w));

    mkr_clock_gate u_list_gate (
      .clk (clk), .enable (step_hit | other_hit), .test_enable (scan_en), .gated_clk (list_clk)
    );

    mkr_clock_gate u_owner_gate (
      .clk (clk), .enable (other_hit), .test_enable (scan_en), .gated_clk (owner_clk)
    );

    mkr_clock_gate u_sub_gate (
      .clk (clk), .enable (sub_hit), .test_enable (scan_en), .gated_clk (sub_clk)
    );

    mkr_clock_gate u_presented_gate (
      .clk (clk), .enable (present_hit), .test_enable (scan_en), .gated_clk (presented_clk)
    );

    // Lists at levels 3 and 4 keep their presented ranges in banks of their
    // own, and levels 1 and 2 share the first bank, so the range of a pushed
    // parent stays in place while the walk is below it. A descent to level 2
    // overwrites level 1's range, which comes back from the fourth stack word
    // on a return to level 1.
    for (genvar k = 0; k < 2; k++) begin : g_deep
      logic deep_clk;

      mkr_clock_gate u_deep_gate (
        .clk (clk), .enable (deep_hit[k]), .test_enable (scan_en), .gated_clk (deep_clk)
      );

      always_ff @(posedge deep_clk) begin
        deep_range[k].offset <= result.offset;
        deep_range[k].length <= result.length;
      end
    end

    mkr_clock_gate u_request_gate (
      .clk (clk), .enable (alloc_hit), .test_enable (scan_en), .gated_clk (request_clk)
    );

    always_ff @(posedge list_clk) begin
      list_value <= other_hit ? other_list : step_next;
    end

    always_ff @(posedge owner_clk) begin
      owner_value <= other_owner;
    end

    always_ff @(posedge sub_clk) begin
      sub_store <= sub_value;
    end

    always_ff @(posedge presented_clk) begin
      presented_store <= presented_value;
    end

    always_ff @(posedge request_clk) begin
      request_value.tag    <= admit_entry.tag;
      request_value.rights <= admit_entry.rights;
      request_value.pd     <= admit_entry.pd;
    end

    assign list[w]    = list_value;
    assign owner[w]   = owner_value;
    assign sub[w]     = sub_store;
    assign request[w]   = request_value;
    always_comb begin
      case (owner_value.level)
        3'd3:    presented[w] = deep_range[0];
        3'd4:    presented[w] = deep_range[1];
        default: presented[w] = presented_store;
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Fetches
  // ---------------------------------------------------------------------------

  logic              fetch_is_line;
  logic [ADDR_W-1:0] fetch_address;
  logic              fetch_slot_free;
  logic              fetch_merge;
  logic              fetch_held;
  logic [WALK_W-1:0] fetch_held_walk;
  walk_state_t       fetch_state;
  logic              fetch_still;
  logic              fetch_drop;
  logic [LINE_W-1:0] fetch_line;
  logic [KEY_W-1:0]  fetch_key;
  logic              response_line;
  logic              response_error;
  logic              context_take;

  // The picked walk and its address are held for a cycle before it launches,
  // which keeps the picker off the line-index check and the request
  // register. Its state is checked again at launch, since a lookup result may
  // have moved it on.
  // A line fetch that the marks held back is kept, and is offered on every
  // other turn until it starts or joins a fill, so that later misses at its
  // index cannot overtake it again and again.
  logic              fetch_defer;
  logic              kept_valid;
  logic [WALK_W-1:0] kept_walk;
  logic              kept_turn;
  logic              kept_pick;
  logic [WALK_W-1:0] fetch_pick;

  assign kept_pick  = kept_valid & kept_turn & line_wanted[kept_walk] & ~outstanding[kept_walk];
  assign fetch_pick = kept_pick ? kept_walk : fetch_walk;
  assign fetch_turn = (fetch_any | kept_pick) & ~fetch_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      kept_valid <= 1'b0;
      kept_turn  <= 1'b0;
    end else begin
      if (fetch_defer && !kept_valid) begin
        kept_valid <= 1'b1;
      end else if (kept_valid && ((fetch_held_walk == kept_walk && (fetch_go || fetch_merge)) ||
                                  state[kept_walk] != W_FETCH_LINE)) begin
        kept_valid <= 1'b0;
      end
      if (fetch_turn) begin
        kept_turn <= ~kept_turn;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_defer && !kept_valid) begin
      kept_walk <= fetch_held_walk;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fetch_lost) begin
      fetch_held <= 1'b0;
    end else if (fetch_turn) begin
      fetch_held <= 1'b1;
    end else if (fetch_go || fetch_merge || fetch_defer || fetch_drop) begin
      fetch_held <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_turn) begin
      fetch_held_walk <= fetch_pick;
      fetch_is_line   <= line_wanted[fetch_pick];
      fetch_line      <= list[fetch_pick].line;
      fetch_key       <= sub[fetch_pick].key;
    end
  end

  assign fetch_state      = state[fetch_held_walk];
  assign fetch_still      = fetch_held & ~outstanding[fetch_held_walk] &
                            (fetch_state == (fetch_is_line ? W_FETCH_LINE : W_FETCH_CONTEXT));
  // A finished fill marks the walks that it wakes. No fill of that index
  // starts until each marked walk has taken a slot and read the line, since
  // the first beat of the next fill clears the line's valid bit. The fill's
  // completion covers the cycle before the marks are set.
  logic [WALKS-1:0] mark_hit;
  logic             line_held;

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      mark_hit[w] = mark[w] & (state[w] == W_LIST) & (list[w].line[5:0] == fetch_line[5:0]);
    end
  end

  assign line_held        = (mark_hit != '0) | (line_done_valid & (line_done_index == fetch_line[5:0]));
  assign fetch_drop       = fetch_held & ~fetch_still;
  assign line_query_index = fetch_line[5:0];
  assign fetch_slot_free  = ~fetch_req_valid | fetch_req_ready;
  assign fetch_merge      = fetch_still & fetch_is_line & line_query_busy & ~fetch_lost;
  assign fetch_defer      = fetch_still & fetch_is_line & ~line_query_busy & line_held & ~fetch_lost;
  assign fetch_go         = fetch_still & ~(fetch_is_line & (line_query_busy | line_held)) & fetch_slot_free & ~fetch_lost;
  assign fetch_address    = fetch_is_line ? {fetch_line, 7'd0} : context_base + {3'd0, fetch_key, 5'd0};

  always_ff @(posedge clk) begin
    if (!rst_n || fetch_lost) begin
      fetch_req_valid <= 1'b0;
    end else if (fetch_go) begin
      fetch_req_valid <= 1'b1;
    end else if (fetch_req_ready) begin
      fetch_req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_go) begin
      fetch_req_addr <= fetch_address;
      fetch_req_id   <= fetch_held_walk;
      fetch_req_line <= fetch_is_line;
    end
  end

  assign line_launch_valid = fetch_go & fetch_is_line;
  assign line_launch_id    = fetch_held_walk;
  assign line_launch_line  = fetch_line;

  // Line beats go to the list cache, context beats to the key-context cache.
  assign response_line      = line_fetch[fetch_rsp_id];
  assign line_beat_select   = response_line;
  assign response_error     = (fetch_rsp_resp != 2'b00);
  assign fetch_rsp_ready    = response_line ? line_beat_ready : (response_error | context_fill_ready);
  assign context_take       = fetch_rsp_valid & ~response_line & fetch_rsp_ready;
  assign context_fill_valid = fetch_rsp_valid & ~response_line & ~response_error;
  assign context_fill_key   = sub[fetch_rsp_id].key;
  assign context_fill_walk  = fetch_rsp_id;

  // ---------------------------------------------------------------------------
  // Next state of every walk
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int w = 0; w < WALKS; w++) begin
      logic              is_result;
      logic              is_step;
      logic [WALK_W-1:0] walk_id;
      walk_id              = WALK_W'(w);
      is_result            = result_walker & (result_walk == walk_id);
      is_step              = step_live & (step_walk == walk_id);
      state_next[w]        = state[w];
      outstanding_next[w]  = outstanding[w];
      line_fetch_next[w]   = line_fetch[w];
      first_sent_next[w]   = first_sent[w];
      depth_next[w]        = depth[w];
      emit_status_next[w]  = emit_status[w];
      form_next[w]         = form[w];
      drained_next[w]      = drained[w];
      ended_next[w]        = ended[w];
      mark_next[w]         = mark[w] & ~(acquire_go & (acquire_pick == walk_id));

      // lookup in flight; a step may start the next one as a result ends
      pending_next[w] = (pending[w] & ~is_result) | (is_step & step_found) |
                        (retry_go & (retry_pick == walk_id));

      // list position
      if (is_step) begin
        drained_next[w] = step_drained;
        ended_next[w]   = step_ended;
      end
      if (other_list_go && other_walk == walk_id) begin
        drained_next[w] = other_drained;
        ended_next[w]   = other_ended;
      end

      // admission
      // an empty list ends at once, without a read
      if (alloc_go && alloc_walk == walk_id) begin
        if (!admit_entry.indirect) begin
          state_next[w] = W_FETCH_CONTEXT;
        end else if (admit_entry.count == '0) begin
          state_next[w] = W_CONTINUE;
        end else begin
          state_next[w] = W_LIST;
        end
        first_sent_next[w] = 1'b0;
        depth_next[w]      = 3'd0;
      end

      // slot acquired
      if (acquire_go && acquire_pick == walk_id) begin
        state_next[w] = W_SEARCH;
      end

      // search step of the held slot
      if (is_step && (step_list_end || step_done)) begin
        state_next[w] = W_CONTINUE;
      end
      if (step_valid && step_miss && step_walk == walk_id && !step_killed) begin
        state_next[w] = W_FETCH_LINE;
      end

      // retry lookup granted
      if (retry_go && retry_pick == walk_id) begin
        state_next[w] = W_LOOKUP_WAIT;
      end

      // lookup result
      if (is_result) begin
        if (result_emit) begin
          first_sent_next[w] = 1'b1;
        end
        if (result_direct && result_emit) begin
          if (state[w] == W_LOOKUP_WAIT) begin
            state_next[w] = W_CONTINUE;
          end
        end else if (result_error && result_emit) begin
          state_next[w] = W_END;
        end else if (result_descend) begin
          if (push_go) begin
            depth_next[w] = depth[w] + 3'd1;
          end
          state_next[w] = (result.count == '0) ? W_CONTINUE : W_LIST;
        end else begin
          state_next[w] = result_miss ? W_FETCH_CONTEXT : W_LOOKUP;
        end
      end

      // continue the list, return to the parent, or end
      if (state[w] == W_CONTINUE && !pending[w]) begin
        if (drained[w]) begin
          state_next[w] = (depth[w] == 3'd0) ? W_END : W_POP;
        end else if (ended[w]) begin
          emit_status_next[w] = ST_BOUNDS;
          form_next[w]        = FORM_LIST_END;
          state_next[w]       = W_EMIT;
        end else begin
          state_next[w] = W_LIST;
        end
      end

      // stack
      if (pop_go && pop_pick == walk_id) begin
        state_next[w] = W_POP_WAIT;
        depth_next[w] = depth[w] - 3'd1;
      end
      if (pop_done && pop_wait_walk == walk_id) begin
        state_next[w] = (pop_record.level == 3'd1) ? W_PRESENT : W_CONTINUE;
      end
      if (present_go && present_pick == walk_id) begin
        state_next[w] = W_PRESENT_WAIT;
      end
      if (present_done && present_wait_walk == walk_id) begin
        state_next[w] = W_CONTINUE;
      end

      // fetch launch, or wait behind a fill of the same line index
      if (fetch_go && fetch_held_walk == walk_id) begin
        outstanding_next[w] = 1'b1;
        line_fetch_next[w]  = fetch_is_line;
        state_next[w]       = W_WAIT_FETCH;
      end
      if (fetch_merge && fetch_held_walk == walk_id) begin
        state_next[w] = W_WAIT_LINE;
      end

      // context fetch answered
      if (context_take && fetch_rsp_id == walk_id) begin
        outstanding_next[w] = 1'b0;
        if (response_error && state[w] == W_WAIT_FETCH) begin
          emit_status_next[w] = ST_FETCH_ERROR;
          form_next[w]        = FORM_SUB;
          state_next[w]       = W_EMIT;
        end
      end
      if (context_done_valid && context_done_walk == walk_id && state[w] == W_WAIT_FETCH) begin
        state_next[w] = W_LOOKUP;
      end

      // line fill finished
      if (line_done_valid && line_done_id == walk_id) begin
        outstanding_next[w] = 1'b0;
        if (state[w] == W_WAIT_FETCH) begin
          if (line_done_error) begin
            emit_status_next[w] = ST_FETCH_ERROR;
            form_next[w]        = FORM_PRESENTED;
            state_next[w]       = W_EMIT;
          end else begin
            state_next[w] = W_LIST;
            mark_next[w]  = 1'b1;
          end
        end
      end
      if (line_done_valid && state[w] == W_WAIT_LINE && list[w].line[5:0] == line_done_index) begin
        state_next[w] = W_LIST;
        mark_next[w]  = 1'b1;
      end

      // fabric lost: every walk that waits on a read ends
      if (fetch_lost && !is_result) begin
        outstanding_next[w] = 1'b0;
        if (state[w] == W_FETCH_CONTEXT || state[w] == W_FETCH_LINE ||
            state[w] == W_WAIT_FETCH || state[w] == W_WAIT_LINE) begin
          emit_status_next[w] = ST_FETCH_ERROR;
          form_next[w]        = (state[w] == W_FETCH_CONTEXT) |
                                (state[w] == W_WAIT_FETCH && !line_fetch[w]) ? FORM_SUB : FORM_PRESENTED;
          state_next[w]       = W_EMIT;
        end
      end

      // error segment sent
      if (emit_go && emit_held_walk == walk_id) begin
        first_sent_next[w] = 1'b1;
        state_next[w]      = W_END;
      end

      // release once no read of this walk is left in flight
      if (state[w] == W_END && !outstanding[w]) begin
        state_next[w] = W_FREE;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Control registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int w = 0; w < WALKS; w++) begin
        state[w]       <= W_FREE;
        depth[w]       <= 3'd0;
        emit_status[w] <= ST_OK;
        form[w]        <= FORM_SUB;
      end
      pending     <= '0;
      outstanding <= '0;
      line_fetch  <= '0;
      first_sent  <= '0;
      drained     <= '0;
      ended       <= '0;
      mark        <= '0;

    end else begin
      for (int w = 0; w < WALKS; w++) begin
        state[w]       <= state_next[w];
        depth[w]       <= depth_next[w];
        emit_status[w] <= emit_status_next[w];
        form[w]        <= form_next[w];
      end
      pending     <= pending_next;
      outstanding <= outstanding_next;
      line_fetch  <= line_fetch_next;
      first_sent  <= first_sent_next;
      drained     <= drained_next;
      ended       <= ended_next;
      mark        <= mark_next;

    end
  end

  assign idle = (free_mask == {WALKS{1'b1}}) & ~fetch_req_valid & ~emit_valid & ~lookup_valid;

endmodule
