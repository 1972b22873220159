// =============================================================================
// mkr_list_cache.sv  List-segment cache, fill merge and fill writes
// =============================================================================

module mkr_list_cache
  import mkr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // read slot from the walker, decided one cycle before the read
  input  logic                read_valid,
  input  logic [5:0]          read_index,
  output logic                fill_pending,

  // macro outputs, valid in the cycle after the read edge
  output logic [1023:0]       line_data,
  output logic [27:0]         line_tag,

  // line fetches launched by the walker
  input  logic                launch_valid,
  input  logic [WALK_W-1:0]   launch_id,
  input  logic [LINE_W-1:0]   launch_line,
  input  logic [5:0]          query_index,
  output logic                query_busy,

  // fill beats from the fetch engine
  input  logic                beat_valid,
  output logic                beat_ready,
  input  logic [WALK_W-1:0]   beat_id,
  input  logic [255:0]        beat_data,
  input  logic [1:0]          beat_resp,
  input  logic                beat_last,
  input  logic                fetch_lost,

  // fill completion
  output logic                done_valid,
  output logic [WALK_W-1:0]   done_id,
  output logic [5:0]          done_index,
  output logic                done_error,

  // invalidates, applied inside a fence
  input  logic                maint_valid,
  input  logic                maint_all,
  input  logic [ADDR_W-1:0]   maint_start,
  input  logic [LENGTH_W-1:0] maint_length,
  output logic                maint_done,
  output logic                sweeping,
  output logic                fills_idle
);

  // ---------------------------------------------------------------------------
  // Outstanding line fills
  // ---------------------------------------------------------------------------

  logic [WALKS-1:0]        fill_open;
  logic [WALKS-1:0]        fill_failed;
  logic [LINE_W-1:0]       fill_line [WALKS];
  logic [1:0]              fill_beat [WALKS];
  logic [63:0]             index_busy;

  assign query_busy = index_busy[query_index];

  // ---------------------------------------------------------------------------
  // Held fill beat
  // ---------------------------------------------------------------------------

  logic                    held_valid;
  logic [WALK_W-1:0]       held_id;
  logic [255:0]            held_data;
  logic [1:0]              held_beat;
  logic                    held_last;
  logic                    held_error;
  logic [LINE_W-1:0]       held_line;
  logic                    held_write;
  logic                    held_take;

  assign fill_pending = held_valid;
  assign held_write   = held_valid & ~read_valid & ~fetch_lost & ~sweeping;
  // A held beat blocks the next one for a cycle, which keeps the slot
  // decision off the response path.
  assign beat_ready   = ~held_valid;
  assign held_take    = beat_valid & beat_ready & ~fetch_lost;

  always_ff @(posedge clk) begin
    if (!rst_n || fetch_lost) begin
      held_valid <= 1'b0;
    end else if (held_take) begin
      held_valid <= 1'b1;
    end else if (held_write) begin
      held_valid <= 1'b0;
    end
  end

  // The beat data bank loads only when a beat is taken.
  logic held_clk;

  mkr_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_take),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_id    <= beat_id;
    held_data  <= beat_data;
    held_beat  <= fill_beat[beat_id];
    held_last  <= beat_last;
    held_error <= fill_failed[beat_id] | (beat_resp != 2'b00);
    held_line  <= fill_line[beat_id];
  end

  // ---------------------------------------------------------------------------
  // Fill bookkeeping
  // ---------------------------------------------------------------------------

  logic held_done;

  assign held_done = held_write & held_last;

  always_ff @(posedge clk) begin
    if (!rst_n || fetch_lost) begin
      fill_open   <= '0;
      fill_failed <= '0;
      index_busy  <= '0;
      for (int i = 0; i < WALKS; i++) begin
        fill_beat[i] <= 2'd0;
      end
    end else begin
      if (held_take) begin
        fill_beat[beat_id] <= fill_beat[beat_id] + 2'd1;
        if (beat_resp != 2'b00) begin
          fill_failed[beat_id] <= 1'b1;
        end
      end
      if (held_done) begin
        fill_open[held_id]           <= 1'b0;
        fill_failed[held_id]         <= 1'b0;
        fill_beat[held_id]           <= 2'd0;
        index_busy[held_line[5:0]]   <= 1'b0;
      end
      if (launch_valid) begin
        fill_open[launch_id]          <= 1'b1;
        fill_failed[launch_id]        <= 1'b0;
        fill_beat[launch_id]          <= 2'd0;
        index_busy[launch_line[5:0]]  <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (launch_valid) begin
      fill_line[launch_id] <= launch_line;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || fetch_lost) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= held_done;
    end
  end

  always_ff @(posedge clk) begin
    if (held_done) begin
      done_id    <= held_id;
      done_index <= held_line[5:0];
      done_error <= held_error;
    end
  end

  assign fills_idle = (fill_open == '0) & ~held_valid;

  // ---------------------------------------------------------------------------
  // Tag sweeps: reset clear, all lines, address range
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SWEEP_RESET,
    SWEEP_IDLE,
    SWEEP_CLEAR,
    SWEEP_READ,
    SWEEP_WAIT,
    SWEEP_TEST,
    SWEEP_DONE
  } sweep_state_t;

  sweep_state_t       sweep_state;
  logic [5:0]         sweep_index;
  logic [LINE_W:0]    range_first;
  logic [LINE_W:0]    range_last;
  logic               range_empty;
  logic [ADDR_W:0]    range_end;
  logic [LINE_W:0]    tested_line;
  logic               tested_hit;
  logic               sweep_write;
  logic               sweep_read;

  assign range_end = {1'b0, maint_start} + {9'd0, maint_length} - {{ADDR_W{1'b0}}, 1'b1};

  always_ff @(posedge clk) begin
    if (maint_valid && sweep_state == SWEEP_IDLE) begin
      range_first <= {1'b0, maint_start[ADDR_W-1:7]};
      range_last  <= range_end[ADDR_W:7];
      range_empty <= (maint_length == '0);
    end
  end

  assign tested_line = {1'b0, line_tag[26:0], sweep_index};
  assign tested_hit  = line_tag[27] & ~range_empty & (tested_line >= range_first) & (tested_line <= range_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_state <= SWEEP_RESET;
      sweep_index <= 6'd0;
    end else begin
      case (sweep_state)
        SWEEP_RESET: begin
          sweep_index <= sweep_index + 6'd1;
          if (sweep_index == 6'd63) begin
            sweep_state <= SWEEP_IDLE;
          end
        end
        SWEEP_IDLE: begin
          sweep_index <= 6'd0;
          if (maint_valid) begin
            sweep_state <= maint_all ? SWEEP_CLEAR : SWEEP_READ;
          end
        end
        SWEEP_CLEAR: begin
          sweep_index <= sweep_index + 6'd1;
          if (sweep_index == 6'd63) begin
            sweep_state <= SWEEP_DONE;
          end
        end
        SWEEP_READ: begin
          sweep_state <= SWEEP_WAIT;
        end
        SWEEP_WAIT: begin
          sweep_state <= SWEEP_TEST;
        end
        SWEEP_TEST: begin
          sweep_index <= sweep_index + 6'd1;
          sweep_state <= (sweep_index == 6'd63) ? SWEEP_DONE : SWEEP_READ;
        end
        default: begin
          sweep_state <= SWEEP_IDLE;
        end
      endcase
    end
  end

  assign maint_done  = (sweep_state == SWEEP_DONE);
  assign sweeping    = (sweep_state != SWEEP_IDLE);
  assign sweep_read  = (sweep_state == SWEEP_READ);
  assign sweep_write = (sweep_state == SWEEP_RESET) | (sweep_state == SWEEP_CLEAR) |
                       ((sweep_state == SWEEP_TEST) & tested_hit);

  // ---------------------------------------------------------------------------
  // Macro input register
  // ---------------------------------------------------------------------------

  logic               port_tag_enable;
  logic               port_tag_write;
  logic [27:0]        port_tag_data;
  logic [3:0]         port_data_enable;
  logic               port_data_write;
  logic [5:0]         port_index;
  logic [255:0]       port_write_data;
  logic               next_tag_enable;
  logic               next_tag_write;
  logic [27:0]        next_tag_data;
  logic [3:0]         next_data_enable;
  logic [5:0]         next_index;
  logic               held_first;

  assign held_first = (held_beat == 2'd0);

  always_comb begin
    next_tag_enable  = 1'b0;
    next_tag_write   = 1'b0;
    next_tag_data    = '0;
    next_data_enable = 4'b0000;
    next_index       = read_index;
    if (sweep_write) begin
      next_tag_enable = 1'b1;
      next_tag_write  = 1'b1;
      next_index      = sweep_index;
    end else if (sweep_read) begin
      next_tag_enable = 1'b1;
      next_index      = sweep_index;
    end else if (read_valid) begin
      next_tag_enable  = 1'b1;
      next_data_enable = 4'b1111;
    end else if (held_write) begin
      next_index       = held_line[5:0];
      next_data_enable = 4'b0001 << held_beat;
      // first beat drops the old line, last beat validates the new one
      next_tag_enable  = held_first | held_last;
      next_tag_write   = 1'b1;
      next_tag_data    = {held_last & ~held_error, held_line[LINE_W-1:6]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_tag_enable  <= 1'b0;
      port_data_enable <= 4'b0000;
      port_tag_write   <= 1'b0;
      port_data_write  <= 1'b0;
      port_index       <= 6'd0;
      port_tag_data    <= '0;
    end else begin
      port_tag_enable  <= next_tag_enable;
      port_data_enable <= next_data_enable;
      port_tag_write   <= next_tag_write;
      port_data_write  <= held_write;
      port_index       <= next_index;
      port_tag_data    <= next_tag_data;
    end
  end

  logic write_data_clk;

  mkr_clock_gate u_write_data_gate (
    .clk         (clk),
    .enable      (held_write),
    .test_enable (scan_en),
    .gated_clk   (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    port_write_data <= held_data;
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  mkr_sram_list_tag u_tag (
    .clk        (clk),
    .enable     (port_tag_enable),
    .write      (port_tag_write),
    .address    (port_index),
    .write_data (port_tag_data),
    .read_data  (line_tag)
  );

  for (genvar k = 0; k < 4; k++) begin : g_data
    mkr_sram_list_data u_data (
      .clk        (clk),
      .enable     (port_data_enable[k]),
      .write      (port_data_write),
      .address    (port_index),
      .write_data (port_write_data),
      .read_data  (line_data[256*k +: 256])
    );
  end

endmodule
