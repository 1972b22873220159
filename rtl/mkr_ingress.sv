// =============================================================================
// mkr_ingress.sv  Request port, parser, fences and walk admission
// =============================================================================

module mkr_ingress
  import mkr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // transport port
  input  logic                req_valid,
  input  logic [159:0]        req_data,
  input  logic                ready_ahead,
  output logic                open,

  // lookup stage 0
  output logic                lookup_valid,
  output lookup_t             lookup,

  // results of own lookups
  input  logic                result_valid,
  input  result_t             result,
  input  logic [3:0]          lookup_stages,
  output logic                direct_valid,
  output logic                in_flight,

  // walk admission queue
  output logic                admit_valid,
  output admission_t          admit_entry,
  input  logic                admit_take,

  // egress state
  input  logic                stall,
  input  logic                recovering,
  input  logic                gap_request,
  input  logic                block_idle,
  input  logic                egress_empty,
  input  logic                sweeping,

  // configuration answer
  output logic                answer_valid,
  input  logic                answer_ready,
  output segment_t            answer_segment,

  // configuration effects
  output logic                context_valid,
  output logic [1:0]          context_op,
  output logic [KEY_W-1:0]    context_key,
  output logic [255:0]        context_data,
  input  logic                context_done,
  output logic                lines_valid,
  output logic                lines_all,
  output logic [ADDR_W-1:0]   lines_start,
  output logic [LENGTH_W-1:0] lines_length,
  input  logic                lines_done,
  output logic [ADDR_W-1:0]   context_base
);

  localparam int ADMISSION_DEPTH   = 8;
  localparam int ADMISSION_INDEX_W = 3;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  logic          transfer;
  logic          beat_valid;
  logic [159:0]  beat;
  logic [1:0]    beat_kind;

  assign transfer = req_valid & ready_ahead;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= transfer;
    end
  end

  // The port register loads every cycle, and beat_valid marks a transfer.
  always_ff @(posedge clk) begin
    beat <= req_data;
  end

  assign beat_kind = beat[1:0];

  // ---------------------------------------------------------------------------
  // Kind decode and lookup start
  // ---------------------------------------------------------------------------

  logic enabled;
  logic beat_resolve;
  logic beat_reserved;
  logic beat_config;
  logic beat_continue;

  assign beat_resolve  = beat_valid & (beat_kind == KIND_RESOLVE);
  assign beat_reserved = beat_valid & (beat_kind == KIND_RESERVED);
  assign beat_config   = beat_valid & (beat_kind == KIND_CONFIG);
  assign beat_continue = beat_valid & (beat_kind == KIND_CONTINUE);

  always_comb begin
    lookup               = '0;
    lookup.from_walker   = 1'b0;
    lookup.level         = 3'd1;
    lookup.preset        = beat_reserved | ~enabled;
    lookup.preset_status = beat_reserved ? ST_BAD_KIND : ST_DISABLED;
    lookup.tag           = beat[11:2];
    lookup.rights        = beat[15:12];
    lookup.pd            = beat[31:16];
    lookup.key           = beat[63:32];
    lookup.offset        = beat[127:64];
    lookup.length        = beat[159:128];
  end

  assign lookup_valid = beat_resolve | beat_reserved;

  // ---------------------------------------------------------------------------
  // Results: direct answers and walk admission
  // ---------------------------------------------------------------------------

  logic       own_result;
  logic       needs_walk;
  admission_t push_entry;
  logic [ADMISSION_INDEX_W:0] admission_count;
  logic       admission_empty;

  assign own_result   = result_valid & ~result.from_walker;
  assign needs_walk   = ~result.preset & (~result.hit | ((result.status == ST_OK) & result.indirect));
  assign direct_valid = own_result & ~needs_walk;

  always_comb begin
    push_entry.indirect  = result.hit;
    push_entry.tag       = result.tag;
    push_entry.rights    = result.rights;
    push_entry.pd        = result.pd;
    push_entry.key       = result.key;
    push_entry.offset    = result.offset;
    push_entry.length    = result.length;
    push_entry.relative  = result.relative;
    push_entry.list_line = result.list_line;
    push_entry.count     = result.count;
  end

  mkr_queue #(
    .WIDTH   ($bits(admission_t)),
    .DEPTH   (ADMISSION_DEPTH),
    .INDEX_W (ADMISSION_INDEX_W)
  ) u_admission (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (own_result & needs_walk),
    .push_data (push_entry),
    .pop       (admit_take),
    .head      (admit_entry),
    .empty     (admission_empty),
    .count     (admission_count)
  );

  assign admit_valid = ~admission_empty;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // Every request in the lookup pipeline may still need an admission entry.
  logic [3:0] claimed;
  logic       credit;

  assign claimed = 4'(admission_count) + 4'(lookup_stages[0]) + 4'(lookup_stages[1]) +
                   4'(lookup_stages[2]) + 4'(lookup_stages[3]) + 4'(beat_valid) + 4'(transfer);
  assign credit  = (claimed < 4'(ADMISSION_DEPTH));

  assign in_flight = beat_valid | (lookup_stages != 4'b0000);

  // ---------------------------------------------------------------------------
  // Configuration packets
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_FENCE,
    CFG_CONTINUE,
    CFG_APPLY,
    CFG_WAIT,
    CFG_DRAIN
  } config_state_t;

  config_state_t     config_state;
  logic [3:0]        config_op;
  logic [KEY_W-1:0]  config_key;
  logic [TAG_W-1:0]  config_tag;
  logic [95:0]       config_low;
  logic [157:0]      config_high;
  logic              config_bad;
  logic              config_capture;
  logic              continue_open;
  logic              answer_load;
  logic [3:0]        answer_status;
  logic              incoming_config;

  // A first beat that replaces an unfinished context write is captured in the
  // same cycle as the bad answer of the old one.
  assign config_capture = beat_config & ((config_state == CFG_IDLE) | (config_state == CFG_CONTINUE));

  always_ff @(posedge clk) begin
    if (config_capture) begin
      config_op  <= beat[15:12];
      config_key <= beat[63:32];
      config_tag <= beat[11:2];
      config_low <= beat[159:64];
    end
    if (beat_continue && config_state == CFG_CONTINUE) begin
      config_high <= beat[159:2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_state <= CFG_IDLE;
    end else begin
      case (config_state)
        CFG_IDLE: begin
          if (beat_config) begin
            config_state <= CFG_FENCE;
          end
        end
        CFG_FENCE: begin
          if (block_idle) begin
            config_state <= (config_op == OP_CONTEXT_WRITE) ? CFG_CONTINUE : CFG_APPLY;
          end
        end
        CFG_CONTINUE: begin
          if (beat_continue) begin
            config_state <= CFG_APPLY;
          end else if (beat_config) begin
            config_state <= CFG_FENCE;
          end else if (beat_valid) begin
            config_state <= CFG_IDLE;
          end
        end
        CFG_APPLY: begin
          if (config_op == OP_CONTEXT_WRITE || config_op == OP_INVALIDATE_KEY ||
              config_op == OP_INVALIDATE_KEYS || config_op == OP_INVALIDATE_RANGE ||
              config_op == OP_INVALIDATE_LINES) begin
            config_state <= CFG_WAIT;
          end else begin
            config_state <= CFG_DRAIN;
          end
        end
        CFG_WAIT: begin
          if (context_done || lines_done) begin
            config_state <= CFG_DRAIN;
          end
        end
        default: begin
          if (egress_empty && !answer_valid) begin
            config_state <= CFG_IDLE;
          end
        end
      endcase
    end
  end

  assign config_bad = (config_op > OP_ENABLE);

  // ---------------------------------------------------------------------------
  // Configuration effects
  // ---------------------------------------------------------------------------

  logic apply;

  assign apply        = (config_state == CFG_APPLY);
  assign context_valid = apply & ((config_op == OP_CONTEXT_WRITE) | (config_op == OP_INVALIDATE_KEY) |
                                  (config_op == OP_INVALIDATE_KEYS));
  assign context_op    = (config_op == OP_CONTEXT_WRITE)  ? CTX_FILL :
                         (config_op == OP_INVALIDATE_KEY) ? CTX_INVALIDATE_KEY : CTX_INVALIDATE_ALL;
  assign context_key   = config_key;
  assign context_data  = {2'b00, config_high, config_low};
  assign lines_valid   = apply & ((config_op == OP_INVALIDATE_RANGE) | (config_op == OP_INVALIDATE_LINES));
  assign lines_all     = (config_op == OP_INVALIDATE_LINES);
  assign lines_start   = config_low[39:0];
  assign lines_length  = config_low[95:64];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enabled      <= 1'b0;
      context_base <= '0;
    end else if (apply && config_op == OP_ENABLE) begin
      enabled      <= config_low[64];
      context_base <= {config_low[39:5], 5'd0};
    end
  end

  // ---------------------------------------------------------------------------
  // Answer
  // ---------------------------------------------------------------------------

  assign answer_load   = (apply & ((config_op >= OP_ENABLE))) |
                         ((config_state == CFG_WAIT) & (context_done | lines_done)) |
                         ((config_state == CFG_CONTINUE) & beat_valid & ~beat_continue);
  assign answer_status = ((config_state == CFG_CONTINUE) | config_bad) ? ST_BAD_CONFIG : ST_CONFIG_DONE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else if (answer_load) begin
      answer_valid <= 1'b1;
    end else if (answer_ready) begin
      answer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (answer_load) begin
      answer_segment        <= '0;
      answer_segment.key    <= config_key;
      answer_segment.tag    <= config_tag;
      answer_segment.first  <= 1'b1;
      answer_segment.last   <= 1'b1;
      answer_segment.status <= answer_status;
    end
  end

  // ---------------------------------------------------------------------------
  // Port open
  // ---------------------------------------------------------------------------

  // A first beat on the wire closes the port before its fence is known.
  assign incoming_config = (transfer & (req_data[1:0] == KIND_CONFIG)) | beat_config;
  assign continue_open   = (config_state == CFG_CONTINUE) & ~ready_ahead & ~beat_valid;
  assign open            = ~sweeping & ~recovering & ~stall & ~gap_request & credit & ~incoming_config &
                           ((config_state == CFG_IDLE) | continue_open);

endmodule
