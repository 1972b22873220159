// =============================================================================
// mkr_fetch.sv  Fetch engine, AXI4 read master and crossings
// =============================================================================

module mkr_fetch (
  input  logic         clk,
  input  logic         clk_fab,
  input  logic         rst_core_n,
  input  logic         rst_fab_n,
  input  logic         scan_mode,
  input  logic         scan_en,

  // Core requests
  output logic         fetch_req_ready,
  input  logic         fetch_req_valid,
  input  logic [39:0]  fetch_req_addr,
  input  logic [3:0]   fetch_req_id,
  input  logic         fetch_req_line,

  // Core responses
  output logic         fetch_rsp_valid,
  input  logic         fetch_rsp_ready,
  output logic [255:0] fetch_rsp_data,
  output logic [3:0]   fetch_rsp_id,
  output logic [1:0]   fetch_rsp_resp,
  output logic         fetch_rsp_last,
  output logic         fetch_lost,

  // AXI4 read address
  output logic         fab_arvalid,
  input  logic         fab_arready,
  output logic [39:0]  fab_araddr,
  output logic [3:0]   fab_arid,
  output logic [7:0]   fab_arlen,

  // AXI4 read data
  input  logic         fab_rvalid,
  output logic         fab_rready,
  input  logic [255:0] fab_rdata,
  input  logic [3:0]   fab_rid,
  input  logic [1:0]   fab_rresp,
  input  logic         fab_rlast
);

  localparam int REQUEST_WIDTH  = 45;
  localparam int RESPONSE_WIDTH = 263;

  // Fabric reset
  logic rst_fab_sync_n;

  // Core flush state (STOP when run, request and ack are all low)
  logic core_run;
  logic core_request;
  logic core_ack;
  logic core_cleared;
  logic core_lost;
  logic core_reset_flag;
  logic core_space;
  logic core_clear;
  logic core_reopen;
  logic core_run_next;
  logic core_request_next;
  logic core_ack_next;

  // Fabric flush state (FLUSH when open, hold and done are all low)
  logic fabric_open;
  logic fabric_hold;
  logic fabric_done;
  logic fabric_clear;
  logic fabric_reopen;
  logic fabric_drained;
  logic fabric_open_next;
  logic fabric_hold_next;
  logic fabric_done_next;

  // Status crossings
  logic fabric_open_sync;
  logic fabric_done_sync;
  logic fabric_hold_sync;
  logic core_request_sync;
  logic core_reset_sync;

  // Request FIFO
  logic                     request_push;
  logic [REQUEST_WIDTH-1:0] request_word;
  logic [3:0]               request_count;
  logic                     request_write_remote_zero;
  logic                     request_pop;
  logic                     request_empty;
  logic [REQUEST_WIDTH-1:0] request_head;
  logic                     request_read_remote_zero;
  logic [39:0]              head_addr;
  logic [3:0]               head_id;
  logic                     head_line;

  // Response FIFO
  logic                      response_write;
  logic [RESPONSE_WIDTH-1:0] response_word;
  logic [3:0]                response_count;
  logic                      response_write_remote_zero;
  logic                      response_pop;
  logic                      response_empty;
  logic [RESPONSE_WIDTH-1:0] response_head;
  logic                      response_read_remote_zero;

  // AXI port registers
  logic         arvalid_q;
  logic [39:0]  araddr_q;
  logic [3:0]   arid_q;
  logic         arline_q;
  logic         rready_q;
  logic         r_accept;
  logic         r_valid_q;
  logic [255:0] r_data_q;
  logic [3:0]   r_id_q;
  logic [1:0]   r_resp_q;
  logic         r_last_q;
  logic         r_data_clk;
  logic [4:0]   r_pending;
  logic [15:0]  busy;

  mkr_reset_sync u_fabric_reset_sync (
    .clk      (clk_fab),
    .rst_in_n (rst_fab_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_fab_sync_n)
  );

  // ===========================================================================
  // Status synchronizers
  // ===========================================================================

  mkr_sync u_fabric_open_sync (
    .clk(clk),
    .d  (fabric_open),
    .q  (fabric_open_sync)
  );

  mkr_sync u_fabric_done_sync (
    .clk(clk),
    .d  (fabric_done),
    .q  (fabric_done_sync)
  );

  mkr_sync u_fabric_hold_sync (
    .clk(clk),
    .d  (fabric_hold),
    .q  (fabric_hold_sync)
  );

  mkr_sync u_core_request_sync (
    .clk(clk_fab),
    .d  (core_request),
    .q  (core_request_sync)
  );

  mkr_sync u_core_reset_sync (
    .clk(clk_fab),
    .d  (core_reset_flag),
    .q  (core_reset_sync)
  );

  // ===========================================================================
  // Core side
  // ===========================================================================

  // Flush state
  assign core_reopen = fabric_open_sync && !fabric_done_sync && request_write_remote_zero && response_read_remote_zero;

  always_comb begin
    core_run_next     = core_run;
    core_request_next = core_request;
    core_ack_next     = core_ack;
    if (core_run) begin
      core_run_next = fabric_open_sync && !fabric_hold_sync;
    end else if (core_request) begin
      if (fabric_done_sync && core_cleared) begin
        core_request_next = 1'b0;
        core_ack_next     = 1'b1;
      end
    end else if (core_ack) begin
      if (fabric_hold_sync) begin
        core_ack_next = 1'b0;
      end else if (core_reopen) begin
        core_ack_next = 1'b0;
        core_run_next = 1'b1;
      end
    end else begin
      core_request_next = !fabric_done_sync;
    end
  end

  // A request stays up through a core reset. Dropping it would let the done
  // flag of the abandoned round answer the next one.
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      core_run     <= 1'b0;
      core_request <= !fabric_done_sync || core_request;
      core_ack     <= 1'b0;
    end else begin
      core_run     <= core_run_next;
      core_request <= core_request_next;
      core_ack     <= core_ack_next;
    end
  end

  // The core pointers are held until the fabric side has left its open state,
  // in reset or not. A pointer only leaves zero while its own side is open.
  assign core_clear = !core_run && !fabric_open_sync;

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      core_cleared <= 1'b0;
    end else if (core_run_next) begin
      core_cleared <= 1'b0;
    end else if (core_clear) begin
      core_cleared <= 1'b1;
    end
  end

  // Reads lost to a fabric reset
  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      core_lost <= 1'b0;
    end else if (core_run_next && !core_run) begin
      core_lost <= 1'b0;
    end else if ((core_run && !core_run_next) || fabric_hold_sync) begin
      core_lost <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      core_reset_flag <= 1'b1;
    end else begin
      core_reset_flag <= 1'b0;
    end
  end

  // Request FIFO write, enabled from registers alone as on the fabric side
  assign fetch_req_ready = core_run && core_space;
  assign request_push    = fetch_req_valid && fetch_req_ready;
  assign request_word    = {fetch_req_line, fetch_req_id, fetch_req_addr};

  always_ff @(posedge clk) begin
    if (!rst_core_n) begin
      core_space <= 1'b0;
    end else if (request_push) begin
      core_space <= (request_count <= 4'd6);
    end else begin
      core_space <= (request_count <= 4'd7);
    end
  end

  // Response FIFO read
  assign fetch_rsp_valid = core_run && !response_empty;
  assign response_pop    = fetch_rsp_valid && fetch_rsp_ready;
  assign fetch_rsp_data  = response_head[262:7];
  assign fetch_rsp_id    = response_head[6:3];
  assign fetch_rsp_resp  = response_head[2:1];
  assign fetch_rsp_last  = response_head[0];
  assign fetch_lost      = core_lost;

  // ===========================================================================
  // Crossing FIFOs
  // ===========================================================================

  mkr_async_fifo #(.WIDTH(REQUEST_WIDTH)) u_request_fifo (
    .test_enable      (scan_en),
    .write_clk        (clk),
    .write_clear      (core_clear),
    .write_enable     (request_push),
    .write_data       (request_word),
    .write_count      (request_count),
    .write_remote_zero(request_write_remote_zero),
    .read_clk         (clk_fab),
    .read_clear       (fabric_clear),
    .read_enable      (request_pop),
    .read_empty       (request_empty),
    .read_data        (request_head),
    .read_remote_zero (request_read_remote_zero)
  );

  mkr_async_fifo #(.WIDTH(RESPONSE_WIDTH)) u_response_fifo (
    .test_enable      (scan_en),
    .write_clk        (clk_fab),
    .write_clear      (fabric_clear),
    .write_enable     (response_write),
    .write_data       (response_word),
    .write_count      (response_count),
    .write_remote_zero(response_write_remote_zero),
    .read_clk         (clk),
    .read_clear       (core_clear),
    .read_enable      (response_pop),
    .read_empty       (response_empty),
    .read_data        (response_head),
    .read_remote_zero (response_read_remote_zero)
  );

  // ===========================================================================
  // Fabric side
  // ===========================================================================

  // Flush state
  assign fabric_drained = (busy == 16'd0);
  assign fabric_reopen  = !core_request_sync && !core_reset_sync && request_read_remote_zero && response_write_remote_zero;

  always_comb begin
    fabric_open_next = fabric_open;
    fabric_hold_next = fabric_hold;
    fabric_done_next = fabric_done;
    if (fabric_open) begin
      fabric_open_next = !core_request_sync && !core_reset_sync;
    end else if (fabric_hold) begin
      fabric_hold_next = !core_request_sync;
    end else if (fabric_done) begin
      if (fabric_reopen) begin
        fabric_done_next = 1'b0;
        fabric_open_next = 1'b1;
      end
    end else begin
      fabric_done_next = fabric_drained && core_request_sync;
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_sync_n) begin
      fabric_open <= 1'b0;
      fabric_hold <= 1'b1;
      fabric_done <= 1'b0;
    end else begin
      fabric_open <= fabric_open_next;
      fabric_hold <= fabric_hold_next;
      fabric_done <= fabric_done_next;
    end
  end

  // Pointers held in reset and cleared in the flush. No reset clears the FIFO
  // pointers and entries, so their enables come from registers alone: a term
  // of the asynchronously asserted reset would reach a pointer and the entry
  // clock gates at different times.
  assign fabric_clear = !fabric_open && !fabric_hold;

  // Read address register
  assign head_addr   = request_head[39:0];
  assign head_id     = request_head[43:40];
  assign head_line   = request_head[44];
  assign request_pop = fabric_open && !core_request_sync && !core_reset_sync && !request_empty && !busy[head_id] && (!arvalid_q || fab_arready);

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_sync_n) begin
      arvalid_q <= 1'b0;
      araddr_q  <= '0;
      arid_q    <= '0;
      arline_q  <= 1'b0;
    end else if (request_pop) begin
      arvalid_q <= 1'b1;
      araddr_q  <= head_addr;
      arid_q    <= head_id;
      arline_q  <= head_line;
    end else if (fab_arready) begin
      arvalid_q <= 1'b0;
    end
  end

  // IDs in use, from the address load to the last beat
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_sync_n) begin
      busy <= '0;
    end else begin
      if (request_pop) begin
        busy[head_id] <= 1'b1;
      end
      if (r_valid_q && r_last_q) begin
        busy[r_id_q] <= 1'b0;
      end
    end
  end

  // Read data register
  assign r_accept = fab_rvalid && rready_q;

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_sync_n) begin
      r_valid_q <= 1'b0;
      r_id_q    <= '0;
      r_resp_q  <= '0;
      r_last_q  <= 1'b0;
    end else begin
      r_valid_q <= r_accept;
      r_id_q    <= fab_rid;
      r_resp_q  <= fab_rresp;
      r_last_q  <= fab_rlast;
    end
  end

  mkr_clock_gate u_rdata_clock_gate (
    .clk        (clk_fab),
    .enable     (r_accept),
    .test_enable(scan_en),
    .gated_clk  (r_data_clk)
  );

  always_ff @(posedge r_data_clk) begin
    r_data_q <= fab_rdata;
  end

  // Beats are written only while open, and dropped during a flush
  assign response_write = r_valid_q && fabric_open;
  assign response_word  = {r_data_q, r_id_q, r_resp_q, r_last_q};

  // Credit for ready: the beat in the register, the beat accepted now and the
  // one that the new ready can accept must all fit behind the counted entries.
  assign r_pending = {1'b0, response_count} + {4'd0, r_valid_q};

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_sync_n) begin
      rready_q <= 1'b0;
    end else if (!fabric_open) begin
      rready_q <= 1'b1;
    end else if (r_accept) begin
      rready_q <= (r_pending <= 5'd6);
    end else begin
      rready_q <= (r_pending <= 5'd7);
    end
  end

  // ===========================================================================
  // Ports
  // ===========================================================================

  assign fab_arvalid = arvalid_q && rst_fab_n;
  assign fab_araddr  = araddr_q;
  assign fab_arid    = arid_q;
  assign fab_arlen   = {6'd0, arline_q, arline_q};
  assign fab_rready  = rready_q && rst_fab_n;

endmodule
