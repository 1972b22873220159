// =============================================================================
// mkr.sv  Indirect memory key resolver, top level
// =============================================================================

module mkr
  import mkr_pkg::*;
#(
  parameter int ENTRIES_PER_STEP = 8
) (
  input  logic         clk,
  input  logic         clk_fab,
  input  logic         rst_n,
  input  logic         rst_fab_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         req_valid,
  output logic         req_ready,
  input  logic [159:0] req_data,

  output logic         seg_valid,
  input  logic         seg_ready,
  output logic [159:0] seg_data,

  output logic         fab_arvalid,
  input  logic         fab_arready,
  output logic [39:0]  fab_araddr,
  output logic [3:0]   fab_arid,
  output logic [7:0]   fab_arlen,
  input  logic         fab_rvalid,
  output logic         fab_rready,
  input  logic [255:0] fab_rdata,
  input  logic [3:0]   fab_rid,
  input  logic [1:0]   fab_rresp,
  input  logic         fab_rlast
);

  // ---------------------------------------------------------------------------
  // Reset and scan
  // ---------------------------------------------------------------------------

  logic rst_core_n;

  mkr_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (rst_core_n)
  );

  // Chains are stitched after synthesis, so the scan inputs have no RTL load.
  assign scan_out = 8'h00;

  logic scan_unused;
  assign scan_unused = ^scan_in;

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------

  logic                ingress_ahead;
  logic                walker_ahead;
  logic                fill_first;
  logic                fill_second;
  logic                ingress_open;
  logic                ingress_lookup_valid;
  lookup_t             ingress_lookup;
  logic                walker_lookup_valid;
  lookup_t             walker_lookup;
  logic                walker_request;
  logic                context_fill_request;
  logic                context_sweeping;
  logic                lines_sweeping;
  logic                result_valid;
  result_t             result;
  logic [3:0]          ingress_stages;
  logic                lookup_empty;
  logic                direct_valid;
  logic                ingress_in_flight;

  logic                admit_valid;
  admission_t          admit_entry;
  logic                admit_take;

  logic                read_valid;
  logic [5:0]          read_index;
  logic                fill_pending;
  logic                slot_valid;
  logic [WALK_W-1:0]   slot_walk;
  list_state_t         slot_state;
  logic [1023:0]       line_data;
  logic [27:0]         line_tag;
  logic                reserve_next;
  logic                reserve_later;
  logic                step_valid;
  logic [WALK_W-1:0]   step_walk;
  logic                step_miss;
  logic                step_found;
  logic                step_done;
  logic                step_list_end;
  list_state_t         step_next;
  logic [KEY_W-1:0]    entry_key;
  logic [OFFSET_W-1:0] entry_offset;
  logic [LENGTH_W-1:0] entry_within;
  logic [LENGTH_W-1:0] entry_take;

  logic                emit_valid;
  logic                emit_ready;
  segment_t            emit_segment;
  logic                answer_valid;
  logic                answer_ready;
  segment_t            answer_segment;
  logic                egress_stall;
  logic                egress_recovering;
  logic                egress_gap;
  logic                egress_empty;
  logic                seg_valid_core;
  segment_t            seg_data_core;

  logic                config_context_valid;
  logic [1:0]          config_context_op;
  logic [KEY_W-1:0]    config_context_key;
  logic [255:0]        config_context_data;
  logic                config_context_done;
  logic                config_lines_valid;
  logic                config_lines_all;
  logic [ADDR_W-1:0]   config_lines_start;
  logic [LENGTH_W-1:0] config_lines_length;
  logic                config_lines_done;
  logic [ADDR_W-1:0]   context_base;

  logic                fetch_req_ready;
  logic                fetch_req_valid;
  logic [ADDR_W-1:0]   fetch_req_addr;
  logic [WALK_W-1:0]   fetch_req_id;
  logic                fetch_req_line;
  logic                fetch_rsp_valid;
  logic                fetch_rsp_ready;
  logic [255:0]        fetch_rsp_data;
  logic [WALK_W-1:0]   fetch_rsp_id;
  logic [1:0]          fetch_rsp_resp;
  logic                fetch_rsp_last;
  logic                fetch_lost;

  logic                line_beat_ready;
  logic                line_beat_select;
  logic [WALK_W-1:0]   line_launch_id;
  logic                line_launch_valid;
  logic [LINE_W-1:0]   line_launch_line;
  logic [5:0]          line_query_index;
  logic                line_query_busy;
  logic                line_done_valid;
  logic [WALK_W-1:0]   line_done_id;
  logic [5:0]          line_done_index;
  logic                line_done_error;
  logic                lines_idle;
  logic                context_fill_valid;
  logic                context_fill_ready;
  logic [KEY_W-1:0]    context_fill_key;
  logic [WALK_W-1:0]   context_fill_walk;
  logic                context_done_valid;
  logic [WALK_W-1:0]   context_done_walk;
  logic                context_hold;
  logic                walker_idle;
  logic                block_idle;
  logic                sweeping;

  assign sweeping   = context_sweeping | lines_sweeping;
  assign block_idle = walker_idle & ~admit_valid & lookup_empty & ~ingress_in_flight &
                      egress_empty & lines_idle & ~answer_valid;

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------

  mkr_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .scan_en         (scan_en),
    .req_valid       (req_valid),
    .req_data        (req_data),
    .ready_ahead     (ingress_ahead),
    .open            (ingress_open),
    .lookup_valid    (ingress_lookup_valid),
    .lookup          (ingress_lookup),
    .result_valid    (result_valid),
    .result          (result),
    .lookup_stages   (ingress_stages),
    .direct_valid    (direct_valid),
    .in_flight       (ingress_in_flight),
    .admit_valid     (admit_valid),
    .admit_entry     (admit_entry),
    .admit_take      (admit_take),
    .stall           (egress_stall),
    .recovering      (egress_recovering),
    .gap_request     (egress_gap),
    .block_idle      (block_idle),
    .egress_empty    (egress_empty),
    .sweeping        (sweeping),
    .answer_valid    (answer_valid),
    .answer_ready    (answer_ready),
    .answer_segment  (answer_segment),
    .context_valid   (config_context_valid),
    .context_op      (config_context_op),
    .context_key     (config_context_key),
    .context_data    (config_context_data),
    .context_done    (config_context_done),
    .lines_valid     (config_lines_valid),
    .lines_all       (config_lines_all),
    .lines_start     (config_lines_start),
    .lines_length    (config_lines_length),
    .lines_done      (config_lines_done),
    .context_base    (context_base)
  );

  mkr_lookup_arbiter u_lookup_arbiter (
    .clk             (clk),
    .rst_n           (rst_core_n),
    .reserve_next    (reserve_next),
    .reserve_later   (reserve_later),
    .fill_request    (context_fill_request & ~context_hold),
    .walker_request  (walker_request),
    .ingress_open    (ingress_open),
    .sweeping        (sweeping),
    .ingress_ahead   (ingress_ahead),
    .walker_ahead    (walker_ahead),
    .fill_first      (fill_first),
    .fill_second     (fill_second)
  );

  mkr_ctx_cache u_ctx_cache (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .owner_fill_first  (fill_first),
    .owner_fill_second (fill_second),
    .ingress_valid     (ingress_lookup_valid),
    .ingress_lookup    (ingress_lookup),
    .walker_valid      (walker_lookup_valid),
    .walker_lookup     (walker_lookup),
    .walker_fill_valid (context_fill_valid),
    .walker_fill_ready (context_fill_ready),
    .walker_fill_key   (context_fill_key),
    .walker_fill_walk  (context_fill_walk),
    .walker_fill_data  (fetch_rsp_data),
    .fill_done_valid   (context_done_valid),
    .fill_done_walk    (context_done_walk),
    .config_valid      (config_context_valid),
    .config_op         (config_context_op),
    .config_key        (config_context_key),
    .config_data       (config_context_data),
    .config_done       (config_context_done),
    .fill_request      (context_fill_request),
    .sweeping          (context_sweeping),
    .result_valid      (result_valid),
    .result            (result),
    .ingress_stages    (ingress_stages),
    .pipeline_empty    (lookup_empty)
  );

  mkr_list_cache u_list_cache (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .read_valid    (read_valid),
    .read_index    (read_index),
    .fill_pending  (fill_pending),
    .line_data     (line_data),
    .line_tag      (line_tag),
    .launch_valid   (line_launch_valid),
    .launch_id      (line_launch_id),
    .launch_line    (line_launch_line),
    .query_index   (line_query_index),
    .query_busy    (line_query_busy),
    .beat_valid    (fetch_rsp_valid & line_beat_select),
    .beat_ready    (line_beat_ready),
    .beat_id       (fetch_rsp_id),
    .beat_data     (fetch_rsp_data),
    .beat_resp     (fetch_rsp_resp),
    .beat_last     (fetch_rsp_last),
    .fetch_lost    (fetch_lost),
    .done_valid    (line_done_valid),
    .done_id       (line_done_id),
    .done_index    (line_done_index),
    .done_error    (line_done_error),
    .maint_valid   (config_lines_valid),
    .maint_all     (config_lines_all),
    .maint_start   (config_lines_start),
    .maint_length  (config_lines_length),
    .maint_done    (config_lines_done),
    .sweeping      (lines_sweeping),
    .fills_idle    (lines_idle)
  );

  mkr_search #(
    .ENTRIES_PER_STEP (ENTRIES_PER_STEP)
  ) u_search (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .slot_valid    (slot_valid),
    .slot_walk     (slot_walk),
    .slot_state    (slot_state),
    .line_data     (line_data),
    .line_tag      (line_tag),
    .reserve_next  (reserve_next),
    .reserve_later (reserve_later),
    .step_valid    (step_valid),
    .step_walk     (step_walk),
    .step_miss     (step_miss),
    .step_found    (step_found),
    .step_done     (step_done),
    .step_list_end (step_list_end),
    .step_next     (step_next),
    .entry_key     (entry_key),
    .entry_offset  (entry_offset),
    .entry_within  (entry_within),
    .entry_take    (entry_take)
  );

  mkr_walker u_walker (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .admit_valid        (admit_valid),
    .admit_entry        (admit_entry),
    .admit_take         (admit_take),
    .read_valid         (read_valid),
    .read_index         (read_index),
    .fill_pending       (fill_pending),
    .slot_valid         (slot_valid),
    .slot_walk          (slot_walk),
    .slot_state         (slot_state),
    .step_valid         (step_valid),
    .step_walk          (step_walk),
    .step_miss          (step_miss),
    .step_found         (step_found),
    .step_done          (step_done),
    .step_list_end      (step_list_end),
    .step_next          (step_next),
    .entry_key          (entry_key),
    .entry_offset       (entry_offset),
    .entry_within       (entry_within),
    .entry_take         (entry_take),
    .lookup_request     (walker_request),
    .lookup_grant_ahead (walker_ahead),
    .lookup_valid       (walker_lookup_valid),
    .lookup             (walker_lookup),
    .result_valid       (result_valid),
    .result             (result),
    .emit_valid         (emit_valid),
    .emit_ready         (emit_ready),
    .emit_segment       (emit_segment),
    .context_base       (context_base),
    .fetch_req_valid    (fetch_req_valid),
    .fetch_req_ready    (fetch_req_ready),
    .fetch_req_addr     (fetch_req_addr),
    .fetch_req_id       (fetch_req_id),
    .fetch_req_line     (fetch_req_line),
    .fetch_rsp_valid    (fetch_rsp_valid),
    .fetch_rsp_ready    (fetch_rsp_ready),
    .fetch_rsp_id       (fetch_rsp_id),
    .fetch_rsp_resp     (fetch_rsp_resp),
    .fetch_lost         (fetch_lost),
    .line_beat_ready    (line_beat_ready),
    .line_beat_select   (line_beat_select),
    .line_launch_valid   (line_launch_valid),
    .line_launch_id      (line_launch_id),
    .line_launch_line    (line_launch_line),
    .line_query_index   (line_query_index),
    .line_query_busy    (line_query_busy),
    .line_done_valid    (line_done_valid),
    .line_done_id       (line_done_id),
    .line_done_index    (line_done_index),
    .line_done_error    (line_done_error),
    .context_fill_valid (context_fill_valid),
    .context_fill_ready (context_fill_ready),
    .context_fill_key   (context_fill_key),
    .context_fill_walk  (context_fill_walk),
    .context_done_valid (context_done_valid),
    .context_done_walk  (context_done_walk),
    .context_hold       (context_hold),
    .idle               (walker_idle)
  );

  mkr_egress u_egress (
    .clk               (clk),
    .rst_n             (rst_core_n),
    .scan_en           (scan_en),
    .direct_valid      (direct_valid),
    .direct            (result),
    .ingress_in_flight (ingress_in_flight),
    .walker_valid      (emit_valid),
    .walker_ready      (emit_ready),
    .walker_segment    (emit_segment),
    .answer_valid      (answer_valid),
    .answer_ready      (answer_ready),
    .answer_segment    (answer_segment),
    .seg_valid         (seg_valid_core),
    .seg_ready         (seg_ready),
    .seg_data          (seg_data_core),
    .stall             (egress_stall),
    .recovering        (egress_recovering),
    .gap_request       (egress_gap),
    .empty             (egress_empty)
  );

  mkr_fetch u_fetch (
    .clk             (clk),
    .clk_fab         (clk_fab),
    .rst_core_n      (rst_core_n),
    .rst_fab_n       (rst_fab_n),
    .scan_mode       (scan_mode),
    .scan_en         (scan_en),
    .fetch_req_ready (fetch_req_ready),
    .fetch_req_valid (fetch_req_valid),
    .fetch_req_addr  (fetch_req_addr),
    .fetch_req_id    (fetch_req_id),
    .fetch_req_line  (fetch_req_line),
    .fetch_rsp_valid (fetch_rsp_valid),
    .fetch_rsp_ready (fetch_rsp_ready),
    .fetch_rsp_data  (fetch_rsp_data),
    .fetch_rsp_id    (fetch_rsp_id),
    .fetch_rsp_resp  (fetch_rsp_resp),
    .fetch_rsp_last  (fetch_rsp_last),
    .fetch_lost      (fetch_lost),
    .fab_arvalid     (fab_arvalid),
    .fab_arready     (fab_arready),
    .fab_araddr      (fab_araddr),
    .fab_arid        (fab_arid),
    .fab_arlen       (fab_arlen),
    .fab_rvalid      (fab_rvalid),
    .fab_rready      (fab_rready),
    .fab_rdata       (fab_rdata),
    .fab_rid         (fab_rid),
    .fab_rresp       (fab_rresp),
    .fab_rlast       (fab_rlast)
  );

  // ---------------------------------------------------------------------------
  // Port gating by the raw resets
  // ---------------------------------------------------------------------------

  assign req_ready = ingress_ahead & rst_n;
  assign seg_valid = seg_valid_core & rst_n;
  assign seg_data  = seg_data_core;

endmodule
