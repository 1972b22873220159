// =============================================================================
// mkr_ctx_cache.sv  Key-context cache, lookup pipeline and checks
// =============================================================================

module mkr_ctx_cache
  import mkr_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // port owner of this cycle
  input  logic                owner_fill_first,
  input  logic                owner_fill_second,

  // lookups
  input  logic                ingress_valid,
  input  lookup_t             ingress_lookup,
  input  logic                walker_valid,
  input  lookup_t             walker_lookup,

  // fills from fetched contexts
  input  logic                walker_fill_valid,
  output logic                walker_fill_ready,
  input  logic [KEY_W-1:0]    walker_fill_key,
  input  logic [WALK_W-1:0]   walker_fill_walk,
  input  logic [255:0]        walker_fill_data,
  output logic                fill_done_valid,
  output logic [WALK_W-1:0]   fill_done_walk,

  // configuration writes and invalidates
  input  logic                config_valid,
  input  logic [1:0]          config_op,
  input  logic [KEY_W-1:0]    config_key,
  input  logic [255:0]        config_data,
  output logic                config_done,

  output logic                fill_request,
  output logic                sweeping,

  // results after the checks
  output logic                result_valid,
  output result_t             result,
  output logic [3:0]          ingress_stages,
  output logic                pipeline_empty
);

  // ---------------------------------------------------------------------------
  // Held fill or invalidate
  // ---------------------------------------------------------------------------

  logic               fill_valid;
  logic               fill_from_walker;
  logic [1:0]         fill_op;
  logic [KEY_W-1:0]   fill_key;
  logic [WALK_W-1:0]  fill_walk;
  logic [255:0]       fill_data;
  logic               fill_started;
  logic               fill_finish;
  logic               fill_load;
  logic               sweep_active;
  logic [6:0]         sweep_index;
  logic               sweep_last;

  assign walker_fill_ready = ~fill_valid & ~config_valid;
  assign fill_load         = ~fill_valid & (config_valid | walker_fill_valid);
  assign fill_finish       = owner_fill_second & fill_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_valid   <= 1'b0;
      fill_started <= 1'b0;
    end else begin
      if (fill_load) begin
        fill_valid <= 1'b1;
      end else if (fill_finish || (sweep_last && fill_valid)) begin
        fill_valid <= 1'b0;
      end
      if (owner_fill_first) begin
        fill_started <= 1'b1;
      end else if (fill_finish) begin
        fill_started <= 1'b0;
      end
    end
  end

  logic fill_clk;

  mkr_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_load),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk) begin
    fill_from_walker <= ~config_valid;
    fill_op          <= config_valid ? config_op : CTX_FILL;
    fill_key         <= config_valid ? config_key : walker_fill_key;
    fill_walk        <= walker_fill_walk;
    fill_data        <= config_valid ? config_data : walker_fill_data;
  end

  assign fill_request = fill_valid & ~fill_started & (fill_op != CTX_INVALIDATE_ALL);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_done_valid <= 1'b0;
      config_done     <= 1'b0;
    end else begin
      fill_done_valid <= fill_finish & fill_from_walker;
      config_done     <= (fill_finish & ~fill_from_walker) | (sweep_last & fill_valid);
    end
  end

  always_ff @(posedge clk) begin
    fill_done_walk <= fill_walk;
  end

  // ---------------------------------------------------------------------------
  // Tag sweep after reset and for invalidate-all
  // ---------------------------------------------------------------------------

  logic sweep_start;

  assign sweep_start = fill_valid & (fill_op == CTX_INVALIDATE_ALL) & ~sweep_active & ~sweep_last;
  assign sweep_last  = sweep_active & (sweep_index == 7'd127);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_index  <= 7'd0;
    end else if (sweep_active) begin
      sweep_index <= sweep_index + 7'd1;
      if (sweep_last) begin
        sweep_active <= 1'b0;
      end
    end else if (sweep_start) begin
      sweep_active <= 1'b1;
      sweep_index  <= 7'd0;
    end
  end

  assign sweeping = sweep_active | sweep_start;

  // ---------------------------------------------------------------------------
  // Lookup stage 0: tag read
  // ---------------------------------------------------------------------------

  logic               stage0_valid;
  lookup_t            stage0;
  logic               stage0_read;
  logic [63:0]        tag_word;
  logic [6:0]         tag_address;
  logic               tag_enable;
  logic               tag_write;
  logic [63:0]        tag_write_data;

  assign stage0_valid = walker_valid | ingress_valid;
  assign stage0       = walker_valid ? walker_lookup : ingress_lookup;
  assign stage0_read  = stage0_valid & ~stage0.preset;

  // ---------------------------------------------------------------------------
  // Fill stage 1: way choice and writes
  // ---------------------------------------------------------------------------

  logic               fill_match0;
  logic               fill_match1;
  logic               fill_way;
  logic [63:0]        fill_word;

  assign fill_match0 = tag_word[25] & (tag_word[24:0] == fill_key[KEY_W-1:7]);
  assign fill_match1 = tag_word[57] & (tag_word[56:32] == fill_key[KEY_W-1:7]);

  always_comb begin
    if (fill_match0) begin
      fill_way = 1'b0;
    end else if (fill_match1) begin
      fill_way = 1'b1;
    end else if (!tag_word[25]) begin
      fill_way = 1'b0;
    end else if (!tag_word[57]) begin
      fill_way = 1'b1;
    end else begin
      fill_way = tag_word[26];
    end
    fill_word = tag_word;
    if (fill_op == CTX_INVALIDATE_KEY) begin
      if (fill_match0) begin
        fill_word[25] = 1'b0;
      end
      if (fill_match1) begin
        fill_word[57] = 1'b0;
      end
    end else if (fill_way) begin
      fill_word[57:32] = {1'b1, fill_key[KEY_W-1:7]};
      fill_word[26]    = 1'b0;
    end else begin
      fill_word[25:0]  = {1'b1, fill_key[KEY_W-1:7]};
      fill_word[26]    = 1'b1;
    end
  end

  always_comb begin
    tag_enable     = 1'b0;
    tag_write      = 1'b0;
    tag_address    = stage0.key[6:0];
    tag_write_data = fill_word;
    if (sweep_active) begin
      tag_enable     = 1'b1;
      tag_write      = 1'b1;
      tag_address    = sweep_index;
      tag_write_data = '0;
    end else if (owner_fill_second) begin
      tag_enable  = fill_valid;
      tag_write   = 1'b1;
      tag_address = fill_key[6:0];
    end else if (owner_fill_first) begin
      tag_enable  = fill_valid;
      tag_address = fill_key[6:0];
    end else begin
      tag_enable  = stage0_read;
    end
  end

  mkr_sram_ctx_tag u_tag (
    .clk        (clk),
    .enable     (tag_enable),
    .write      (tag_write),
    .address    (tag_address),
    .write_data (tag_write_data),
    .read_data  (tag_word)
  );

  // ---------------------------------------------------------------------------
  // Lookup stage 1: tag compare, data read
  // ---------------------------------------------------------------------------

  logic               stage1_valid;
  lookup_t            stage1;
  logic               stage1_read;
  logic               hit0;
  logic               hit1;
  logic               stage1_hit;
  logic [7:0]         data_address;
  logic               data_enable;
  logic               data_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= stage0_valid;
    end
  end

  logic [OFFSET_W:0] stage0_sum;

  assign stage0_sum = {1'b0, stage0.offset} + {33'd0, stage0.offset_add};

  always_ff @(posedge clk) begin
    stage1            <= stage0;
    stage1.offset     <= stage0_sum[OFFSET_W-1:0];
    stage1.offset_add <= '0;
    stage1.wrapped    <= stage0.wrapped | stage0_sum[OFFSET_W];
    stage1_read       <= stage0_read;
  end

  assign hit0       = tag_word[25] & (tag_word[24:0] == stage1.key[KEY_W-1:7]);
  assign hit1       = tag_word[57] & (tag_word[56:32] == stage1.key[KEY_W-1:7]);
  assign stage1_hit = stage1_read & (hit0 | hit1);

  always_comb begin
    data_enable  = stage1_valid & stage1_hit;
    data_write   = 1'b0;
    data_address = {stage1.key[6:0], hit1};
    if (owner_fill_second) begin
      data_enable  = fill_valid & (fill_op != CTX_INVALIDATE_KEY);
      data_write   = 1'b1;
      data_address = {fill_key[6:0], fill_way};
    end
  end

  logic [255:0] context_word;

  for (genvar k = 0; k < 4; k++) begin : g_data
    mkr_sram_ctx_data u_data (
      .clk        (clk),
      .enable     (data_enable),
      .write      (data_write),
      .address    (data_address),
      .write_data (fill_data[64*k +: 64]),
      .read_data  (context_word[64*k +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Lookup stage 2: data out
  // ---------------------------------------------------------------------------

  logic               stage2_valid;
  lookup_t            stage2;
  logic               stage2_hit;
  logic [OFFSET_W:0]  stage2_end;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2        <= stage1;
    stage2_hit    <= stage1_hit;
    stage2_end    <= {1'b0, stage1.offset} + {33'd0, stage1.length};
  end

  // ---------------------------------------------------------------------------
  // Lookup stage 3: context capture
  // ---------------------------------------------------------------------------

  logic               stage3_valid;
  lookup_t            stage3;
  logic               stage3_hit;
  logic [OFFSET_W:0]  stage3_end;
  logic               context_valid;
  logic               context_indirect;
  logic [RIGHTS_W-1:0] context_rights;
  logic [PD_W-1:0]    context_pd;
  logic [OFFSET_W-1:0] context_base;
  logic [OFFSET_W-1:0] context_length;
  logic [LINE_W-1:0]  context_line;
  logic [COUNT_W-1:0] context_count;
  logic               capture_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3     <= stage2;
    stage3_hit <= stage2_hit;
    stage3_end <= stage2_end;
  end

  mkr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (stage2_valid & stage2_hit),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    context_valid    <= context_word[0];
    context_indirect <= context_word[1];
    context_rights   <= context_word[5:2];
    context_pd       <= context_word[23:8];
    context_base     <= context_word[95:32];
    context_length   <= context_word[159:96];
    context_line     <= context_word[192:160];
    context_count    <= context_word[223:208];
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  logic [OFFSET_W:0]   relative;
  logic                below_base;
  logic [OFFSET_W+1:0] limit_a;
  logic [OFFSET_W+1:0] limit_b;
  logic [OFFSET_W+1:0] limit_c;
  logic [OFFSET_W+1:0] limit_sum;
  logic [OFFSET_W+1:0] limit_carry;
  logic [OFFSET_W+1:0] limit_difference;
  logic                beyond_limit;
  logic [STATUS_W-1:0] check_status;

  assign relative   = {1'b0, stage3.offset} - {1'b0, context_base};
  assign below_base = relative[OFFSET_W];

  // base + length - end, carry-saved so the 65-bit compare costs one adder
  assign limit_a          = {2'b00, context_base};
  assign limit_b          = {2'b00, context_length};
  assign limit_c          = ~{1'b0, stage3_end};
  assign limit_sum        = limit_a ^ limit_b ^ limit_c;
  assign limit_carry      = {(limit_a[OFFSET_W:0] & limit_b[OFFSET_W:0]) |
                             (limit_a[OFFSET_W:0] & limit_c[OFFSET_W:0]) |
                             (limit_b[OFFSET_W:0] & limit_c[OFFSET_W:0]), 1'b1};
  assign limit_difference = limit_sum + limit_carry;
  assign beyond_limit     = limit_difference[OFFSET_W+1];

  always_comb begin
    if (stage3.preset) begin
      check_status = stage3.preset_status;
    end else if (!context_valid) begin
      check_status = ST_KEY_INVALID;
    end else if (stage3.pd != context_pd) begin
      check_status = ST_PD;
    end else if ((stage3.rights & ~context_rights) != '0) begin
      check_status = ST_RIGHTS;
    end else if (stage3.length == '0 || stage3.wrapped || below_base || beyond_limit) begin
      check_status = ST_BOUNDS;
    end else if (context_indirect && stage3.level > 3'(MAX_LEVEL)) begin
      check_status = ST_DEPTH;
    end else begin
      check_status = ST_OK;
    end
  end

  // ---------------------------------------------------------------------------
  // Lookup stage 4: result
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage3_valid;
    end
  end

  always_ff @(posedge clk) begin
    result.from_walker <= stage3.from_walker;
    result.walk        <= stage3.walk;
    result.level       <= stage3.level;
    result.preset      <= stage3.preset;
    result.hit         <= stage3_hit;
    result.indirect    <= context_indirect;
    result.descend     <= stage3_hit & context_indirect & (check_status == ST_OK);
    result.status      <= check_status;
    result.tag         <= stage3.tag;
    result.rights      <= stage3.rights;
    result.pd          <= stage3.pd;
    result.key         <= stage3.key;
    result.offset      <= stage3.offset;
    result.wrapped     <= stage3.wrapped;
    result.length      <= stage3.length;
    result.relative    <= relative[OFFSET_W-1:0];
    result.list_line   <= context_line;
    result.count       <= context_count;
  end

  assign ingress_stages = {stage1_valid & ~stage1.from_walker,
                           stage2_valid & ~stage2.from_walker,
                           stage3_valid & ~stage3.from_walker,
                           result_valid & ~result.from_walker};
  assign pipeline_empty = ~stage1_valid & ~stage2_valid & ~stage3_valid & ~result_valid & ~fill_valid;

endmodule
